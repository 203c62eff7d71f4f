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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow; the RTL ties scan_out low"
