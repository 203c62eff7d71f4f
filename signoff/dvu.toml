include = ["signoff/dvu.limits.toml", "signoff/dvu.power.toml"]
design = "designs/dvu.json"
patience = 4

[files]
synth = "build/dvu/1_synth.v"
odb = "build/dvu/6_final.odb"
gds = "build/dvu/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dvu_lane"
lef = "build/dvu_lane/views/dvu_lane.lef"
gds = "build/dvu_lane/6_final.gds"
lib = { slow = "build/dvu_lane/views/dvu_lane_SS.lib", typical = "build/dvu_lane/views/dvu_lane_TT.lib", fast = "build/dvu_lane/views/dvu_lane_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dvu/func.sdc"]

# The stream neighbours' clock, a virtual clock at their register arrival, with the core clock's
# period and uncertainties (see the plan's timing budgets).
[[timing.clock]]
name = "neighbour_clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "neighbour_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[mode]]
name = "shift"
sdc = ["constraints/dvu/shift.sdc"]

# Every other port, and every port in shift mode: scan and test pins, clocks and resets come from
# the same neighbours as the streams, so they get the streams' budgets, driver and load.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow; the RTL ties the top's own scan outputs low"

# Bits 39:38 are 0 in both the detection record and the summary record.
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[38]", "m_axis_tdata[39]"]
reason = "bits 39:38 are 0 in every record format of the detection stream"

# settings (ring to core) and status counts (core to ring): four-phase handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.u_settings_crossing.acknowledge", "u_ring_stop.u_settings_crossing.request", "u_ring_stop.u_status_crossing.acknowledge", "u_ring_stop.u_status_crossing.request"]
reason = "request and acknowledge of the two bank crossings, each through a dvu_sync pair"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.u_status_crossing.held_bank"]
to = ["u_ring_stop.error_copy", "u_ring_stop.flags_copy", "u_ring_stop.record_copy", "u_ring_stop.stall_copy", "u_ring_stop.status_bank"]
reason = "held status counts and error flags, still while the request is high; the ring side takes them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.u_settings_crossing.held_bank"]
to = ["cfg_bank"]
reason = "held settings, still while the request is high; the core takes them on its synchronized request"

# reset pins, asynchronous at the top
# The functional SDC drops the setup check from the core's scan inputs, which makes them
# asynchronous here. With scan_en held at 0 no scan flop samples SI (scripts/scan_false_path.py).
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan inputs into the lanes' chains: with scan_en at 0 every scan flop takes D, and scripts/scan_false_path.py proves from the kit's scan flop views that SI never reaches the state"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_tree.u_ring_sync.stage1", "u_reset_tree.u_ring_sync.stage2"]
modes = ["func"]
reason = "ring reset through dvu_reset_sync: asserted at once, released through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_tree.u_core_sync.stage1", "u_reset_tree.u_core_sync.stage2"]
modes = ["func"]
reason = "core reset through dvu_reset_sync: asserted at once, released through two flops"
