include = "signoff/dvu_lane.limits.toml"
design = "designs/dvu_lane.json"

[files]
synth = "build/dvu_lane/1_synth.v"
odb = "build/dvu_lane/6_final.odb"
gds = "build/dvu_lane/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/dvu_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dvu_lane/shift.sdc"]

# Every lane port is registered inside the lane and again at the top, so the top's side of the
# boundary takes 40% of the period, the same in both directions.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in by the flow and stitched after placement; the RTL ties scan_out low"

# k is at most 2N = 12 at REF_CELLS = 6 (the top's ring stop clamps it), so the fifth bit of the
# k field never reaches the rank table. The port keeps the width that N = 12 would need.
[[allow]]
what = "unread_input"
names = ["cell_cfg[10]"]
reason = "k[4] of the settings word is always 0 at REF_CELLS = 6"

# status counts, core to ring: four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_status.u_counts_crossing.acknowledge", "u_status.u_counts_crossing.request"]
reason = "request and acknowledge of the status crossing, each through a dvu_sync pair"

[[crossing]]
scheme = "qualified"
from = ["u_status.u_counts_crossing.held_bank"]
to = ["u_status.ring_counts"]
reason = "held counts, still while the request is high; the ring side takes them on its synchronized request"
