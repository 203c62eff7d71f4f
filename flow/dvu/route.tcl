# dvu detailed routing
source flow/lib/flow.tcl
source flow/dvu/setup.tcl
source build/rules/rules.tcl

set_thread_count [route_threads]
open_stage $design 5_1_global_route SS
read_liberty $lane_view_dir/${lane_master}_SS.lib
apply_rules $design $signal_layers
set report_dir build/$design/reports

# With TRUNK_GAPS=1 the gaps between neighbouring pins of each trunk net are closed on M2 to M5 for
# the whole route, so that no trunk net joins two pins below the clock layers.
set trunk_gaps [expr {[info exists ::env(TRUNK_GAPS)] && $::env(TRUNK_GAPS) eq "1"}]
set obstructions {}
if {$trunk_gaps} {
    source flow/trunks.tcl
    set obstructions [close_level_trunk_gaps $design]
}
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
if {$trunk_gaps} {
    set real_markers [open_trunk_gaps $obstructions $report_dir/5_route_drc.rpt]
}

# The kit's technology LEF has no antenna rules, so this only confirms that nothing is found.
check_antennas -report_file $report_dir/5_route_antennas.txt

# Markers against the closed gaps went with them and are not counted.
set violations [expr {$trunk_gaps ? $real_markers : [detailed_route_num_drvs]}]
set channel [open $report_dir/5_route_drc_count.txt w]
puts $channel "router violations $violations"
close $channel

save_stage $design 5_route
