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
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
if {$trunks_first} {
    restore_guides $kept
}

save_stage $design 5_route
