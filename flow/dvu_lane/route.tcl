# dvu_lane detailed route
source flow/lib/flow.tcl
source flow/dvu_lane/setup.tcl
source build/rules/rules.tcl

set_thread_count [route_threads]
set trunks_first [expr {[info exists ::env(TRUNKS_FIRST)] && $::env(TRUNKS_FIRST) eq "1"}]
read_db build/$design/[expr {$trunks_first ? "5_route_trunks" : "5_1_grt"}].odb
apply_rules $design $signal_layers
set report_dir build/$design/reports

# With TRUNKS_FIRST=1 the trunk nets that the trunk route stage routed keep their guides aside, so
# the router leaves their wires as they stand.
set kept {}
if {$trunks_first} {
    source flow/trunks.tcl
    set kept [hold_trunk_routes]
}
# With TRUNK_GAPS=1 the gaps between neighbouring pins of each trunk net are closed on M2 to M4
# for the whole route, so that no trunk net joins two pins below the clock layers.
set trunk_gaps [expr {[info exists ::env(TRUNK_GAPS)] && $::env(TRUNK_GAPS) eq "1"}]
set obstructions {}
if {$trunk_gaps} {
    source flow/trunks.tcl
    set obstructions [close_level_trunk_gaps $design]
}
# With the gaps closed, lane-18 stood at 15 markers from its sixth iteration to its ninth, where the
# router would go on to its 64th, so such a route stops after eight.
set iterations [expr {$trunk_gaps ? {-droute_end_iter 8} : {}}]
detailed_route -output_drc $report_dir/5_route_drc.rpt {*}$iterations -verbose 1
if {$trunks_first} {
    restore_guides $kept
}
if {$trunk_gaps} {
    set real_markers [open_trunk_gaps $obstructions $report_dir/5_route_drc.rpt]
}

save_stage $design 5_route
