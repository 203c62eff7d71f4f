# Clock trunk nets routed alone, ahead of the detailed route (LEVEL in the environment)
#
# Left to itself the router joins a trunk net's neighbouring pins below the clock layers, where one
# short wire costs less than climbing twice. Here the trunk nets are routed before any other net,
# with the layers below the clock layers closed between neighbouring pins of each trunk net, except
# trunk_window_um about every trunk pin, so that the pins climb where they stand
# (runs/trunk-pieces.rst). The other nets keep their guides aside and stay unrouted, and the
# detailed route stage routes them among the trunk wires.
source flow/lib/flow.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
source build/rules/rules.tcl
source flow/trunks.tcl

set_thread_count [route_threads]
read_db build/$design/[expr {$design eq "dvu" ? "5_1_global_route" : "5_1_grt"}].odb
apply_rules $design $signal_layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report_dir build/$design/reports

# settings
# A window reaches 0.15 um beyond a pin's outline, which leaves room for the access via stack and
# keeps any wire inside it shorter than the rule script's 1 um stub. The gaps are closed between
# pins of one net up to 3 um apart, and 0.3 um to either side. Closing the whole die instead left
# 982 violations after the first iteration on lane-16's global route, against 941 here.
set trunk_window_um 0.15
set trunk_gap_um 3.0
set trunk_side_um 0.3
set trunk_iterations 4

# closed layers
set trunks [trunk_nets]
set trunk_ids [dict create]
foreach net $trunks {
    dict set trunk_ids [$net getId] 1
}
set lowest [[$tech findLayer [lindex $rule_clock_layers($design) 0]] getRoutingLevel]
set closed_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest} {
        lappend closed_layers $layer
    }
}
set dbu [$block getDbUnitsPerMicron]
set windows [trunk_windows $trunks [expr {round($trunk_window_um * $dbu)}]]
set obstructions {}
foreach piece [trunk_gaps $trunks $windows [expr {round($trunk_gap_um * $dbu)}] \
        [expr {round($trunk_side_um * $dbu)}]] {
    lassign $piece x1 y1 x2 y2
    foreach layer $closed_layers {
        lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    }
}

# other nets aside
set others {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $trunk_ids [$net getId]]} {
        lappend others $net
    }
}
set kept [guides_aside $others]

detailed_route -output_drc $report_dir/5_route_trunks_drc.rpt -droute_end_iter $trunk_iterations -verbose 1
set violations [detailed_route_num_drvs]

# Markers against the closed layers go with them. A trunk net in any other marker loses its wire,
# and the detailed route stage routes it with the rest.
set channel [open $report_dir/5_route_trunks_drc.rpt]
set text [read $channel]
close $channel
set real 0
set rerouted [dict create]
foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {[string match *obstruction* $entry]} continue
    incr real
    foreach {-> name} [regexp -all -inline {net:(\S+)} $entry] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [dict exists $trunk_ids [$net getId]]} {
            dict set rerouted $name 1
        }
    }
}

foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
restore_guides $kept
foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set unrouted [llength [lmap net $trunks {expr {[$net getWire] eq "NULL" ? 1 : [continue]}}]]

set channel [open $report_dir/5_route_trunks.txt w]
puts $channel "[llength $trunks] clock trunk nets routed alone on [join $rule_clock_layers($design) -]"
puts $channel "[llength $obstructions] obstructions on [join [lmap layer $closed_layers {$layer getName}] {, }]\
    with $trunk_window_um um windows over [llength $windows] pins"
puts $channel "router violations $violations, $real of them not against the closed layers"
puts $channel "trunk nets in those, routed again with the rest: [dict size $rerouted]"
puts $channel "trunk nets without a wire $unrouted"
close $channel
puts "route_trunks: $violations violations ($real not against the closed layers), $unrouted trunk nets without a wire"

save_stage $design 5_route_trunks
