# dvu detailed routing
source flow/lib/flow.tcl
source flow/dvu/setup.tcl
source build/rules/rules.tcl

set_thread_count [route_threads]
open_stage $design 5_1_global_route SS
read_liberty $lane_view_dir/${lane_master}_SS.lib
apply_rules $design $signal_layers
set report_dir build/$design/reports

detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# The kit's technology LEF has no antenna rules, so this only confirms that nothing is found.
check_antennas -report_file $report_dir/5_route_antennas.txt

set violations [detailed_route_num_drvs]
set channel [open $report_dir/5_route_drc_count.txt w]
puts $channel "router violations $violations"
close $channel

save_stage $design 5_route
