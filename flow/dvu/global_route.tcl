# dvu global routing and repair on its parasitics, judged on overflow and setup before the detailed route
source flow/lib/flow.tcl
source flow/dvu/setup.tcl
source build/rules/rules.tcl

set_thread_count $thread_count
open_stage $design 4_cts {SS FF}
foreach corner {SS FF} {
    read_liberty -corner $corner $lane_view_dir/${lane_master}_$corner.lib
}
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
source $rc_tcl
set_wire_rc -clock -layers $rule_clock_layers($design)
set_dont_use $dont_use_cells
apply_rules $design $signal_layers
set report_dir build/$design/reports

# global route
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# repair
# Slew and setup are repaired on the route's parasitics, and the nets they touch are routed again
# incrementally. A second plain global_route does not route again: it kept the first guides, and
# pins that legalization had moved were left without a route (EST-0026). Hold repair here had not
# finished its first pass after five minutes, twice, so hold stands as the tree stage repaired it.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repaired.rpt

# reports
estimate_parasitics -global_routing
report_stage_timing $design 5_1_global_route
report_worst_paths $report_dir/5_1_global_route_paths.txt 20

save_stage $design 5_1_global_route
