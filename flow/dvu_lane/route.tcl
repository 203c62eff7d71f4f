# dvu_lane detailed route
source flow/lib/flow.tcl
source flow/dvu_lane/setup.tcl
source build/rules/rules.tcl

set_thread_count [route_threads]
read_db build/$design/5_1_grt.odb
apply_rules $design $signal_layers
set report_dir build/$design/reports

detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1

save_stage $design 5_route
