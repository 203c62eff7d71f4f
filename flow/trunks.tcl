# Clock trunk nets routed ahead of the other nets, on their own layers (runs/trunk-pieces.rst)

proc trunk_nets {} {
    set block [ord::get_db_block]
    set frontier {}
    foreach port {clk ring_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend frontier [$bterm getNet]
        }
    }
    set seen [dict create]
    set trunks {}
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set tree 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} continue
            set tree 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend frontier [$output getNet]
                }
            }
        }
        if {$tree} {
            lappend trunks $net
        }
    }
    return $trunks
}

# The trunk pins' outlines, widened by margin (dbu) on every side
proc trunk_windows {nets margin} {
    set windows {}
    foreach net $nets {
        set boxes {}
        foreach iterm [$net getITerms] {
            lappend boxes [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                lappend boxes {*}[$bpin getBoxes]
            }
        }
        foreach box $boxes {
            lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    return $windows
}

# The router routes no net without guides, so taking a net's guides aside keeps it out of a
# detailed route.
proc guides_aside {nets} {
    set kept {}
    foreach net $nets {
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        lappend kept [list $net $guides]
        $net clearGuides
    }
    return $kept
}

proc restore_guides {kept} {
    foreach entry $kept {
        lassign $entry net guides
        foreach guide $guides {
            lassign $guide layer via_layer box congested jumper on_term
            set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $restored setIsJumper $jumper
            $restored setIsConnectedToTerm $on_term
        }
    }
}

# The trunk nets that the trunk route stage routed are held out of the detailed route, and those
# without a wire are routed with the rest.
proc hold_trunk_routes {} {
    set routed [lmap net [trunk_nets] {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]
    puts "trunks: [llength $routed] trunk nets stand as routed alone"
    return [guides_aside $routed]
}

# The gaps between neighbouring pins of one trunk net, where the router would join them below the
# clock layers: the box over each pair of its pins within reach (dbu), widened by side (dbu)
# across, less every window.
proc trunk_gaps {nets windows reach side} {
    set gaps {}
    foreach net $nets {
        set boxes {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set count [llength $boxes]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $boxes $i] ax1 ay1 ax2 ay2
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $boxes $j] bx1 by1 bx2 by2
                set dx [expr {max($ax1, $bx1) - min($ax2, $bx2)}]
                set dy [expr {max($ay1, $by1) - min($ay2, $by2)}]
                if {max($dx, 0) + max($dy, 0) > $reach} continue
                lappend gaps [list [expr {min($ax1, $bx1) - $side}] [expr {min($ay1, $by1) - $side}] \
                    [expr {max($ax2, $bx2) + $side}] [expr {max($ay2, $by2) + $side}]]
            }
        }
    }
    set pieces {}
    foreach gap $gaps {
        lappend pieces {*}[box_less_holes $gap $windows]
    }
    return $pieces
}

# A box less the holes, as vertical slabs.
proc box_less_holes {box holes} {
    lassign $box x_min y_min x_max y_max
    set cuts {}
    set xs [list $x_min $x_max]
    foreach hole $holes {
        lassign $hole x1 y1 x2 y2
        if {$x1 < $x_max && $x2 > $x_min && $y1 < $y_max && $y2 > $y_min} {
            lappend cuts $hole
            lappend xs [expr {min(max($x1, $x_min), $x_max)}] [expr {min(max($x2, $x_min), $x_max)}]
        }
    }
    set pieces {}
    set xs [lsort -integer -unique $xs]
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans [lsort -integer -index 0 [lmap hole $cuts {
            expr {[lindex $hole 0] <= $left && [lindex $hole 2] >= $right ? [list [lindex $hole 1] [lindex $hole 3]] : [continue]}
        }]]
        set bottom $y_min
        foreach span $spans {
            lassign $span low high
            if {$low > $bottom} {
                lappend pieces [list $left $bottom $right [expr {min($low, $y_max)}]]
            }
            set bottom [expr {max($bottom, $high)}]
        }
        if {$bottom < $y_max} {
            lappend pieces [list $left $bottom $right $y_max]
        }
    }
    return $pieces
}

# The signal pins of every placed instance, bucketed by bin (dbu): {box trunk} in each bin that the
# box touches
proc pin_bins {trunk_ids bin} {
    set bins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set trunk [expr {$net ne "NULL" && [dict exists $trunk_ids [$net getId]]}]
            set box [$iterm getBBox]
            set entry [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $trunk]
            for {set bx [expr {[$box xMin] / $bin - 1}]} {$bx <= [$box xMax] / $bin + 1} {incr bx} {
                for {set by [expr {[$box yMin] / $bin - 1}]} {$by <= [$box yMax] / $bin + 1} {incr by} {
                    dict lappend bins "$bx,$by" $entry
                }
            }
        }
    }
    return $bins
}

proc pins_near {bins box bin} {
    lassign $box x1 y1 x2 y2
    set near [dict create]
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            if {[dict exists $bins "$bx,$by"]} {
                foreach entry [dict get $bins "$bx,$by"] {
                    dict set near $entry 1
                }
            }
        }
    }
    return [dict keys $near]
}

proc grown {box margin} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# Gaps closed for the whole detailed route, so that no trunk net joins two of its pins below the
# clock layers: the box over each pair of pins of one trunk net within reach_um, side_um to either
# side, is closed on the layers from M2 to the one below the clock layers, with these holes:
#   - about every trunk pin, window_um on every closed layer, where the pin climbs to the clock
#     layers;
#   - about every other pin, pin_um on the first closed layer (M2), and a slot pin_um to either
#     side of it across the whole box on the second (M3), so that the pin leaves the gap upright
#     and never along it.
# Returns the obstructions, to be destroyed once the route has run.
# With only_unrouted, only the trunk nets without a wire get their gaps closed (an ECO's route).
proc close_trunk_gaps {layer_names window_um pin_um reach_um side_um {only_unrouted 0}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {2 * $dbu}]
    set window [expr {round($window_um * $dbu)}]
    set margin [expr {round($pin_um * $dbu)}]
    set trunks [trunk_nets]
    set trunk_ids [dict create]
    foreach net $trunks {
        dict set trunk_ids [$net getId] 1
    }
    set bins [pin_bins $trunk_ids $bin]
    set closing $trunks
    if {$only_unrouted} {
        set closing [lmap net $trunks {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]
    }
    set gaps [trunk_gaps $closing {} [expr {round($reach_um * $dbu)}] [expr {round($side_um * $dbu)}]]
    set layers [lmap name $layer_names {$tech findLayer $name}]
    set obstructions {}
    set pieces 0
    foreach gap $gaps {
        lassign $gap gx1 gy1 gx2 gy2
        set trunk_holes {}
        set pin_holes {}
        set slots {}
        foreach entry [pins_near $bins $gap $bin] {
            lassign $entry box trunk
            if {$trunk} {
                lappend trunk_holes [grown $box $window]
            } else {
                lassign [grown $box $margin] x1 y1 x2 y2
                lappend pin_holes [list $x1 $y1 $x2 $y2]
                lappend slots [list $x1 $gy1 $x2 $gy2]
            }
        }
        set index 0
        foreach layer $layers {
            set holes $trunk_holes
            switch $index {
                0 {lappend holes {*}$pin_holes}
                1 {lappend holes {*}$slots}
            }
            incr index
            foreach piece [box_less_holes $gap $holes] {
                incr pieces
                lassign $piece x1 y1 x2 y2
                lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
            }
        }
    }
    puts "trunks: [llength $gaps] gaps between pins of [llength $closing] trunk nets closed on\
        [join $layer_names {, }] in $pieces pieces"
    return $obstructions
}
# The route's markers, split into those against the obstructions, which go with them, and the rest.
proc markers_besides_obstructions {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set total 0
    set real 0
    foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        incr total
        if {![string match *obstruction* $entry]} {
            incr real
        }
    }
    return [list $total $real]
}

# The layers that close_trunk_gaps closes on a level: M2 up to the one below its clock layers
proc trunk_gap_layers {design} {
    set tech [ord::get_db_tech]
    set lowest [[$tech findLayer [lindex $::rule_clock_layers($design) 0]] getRoutingLevel]
    set names {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] < $lowest} {
            lappend names [$layer getName]
        }
    }
    return $names
}

# the settings of every route that closes the gaps: windows of 0.25 um about the trunk pins and
# 0.1 um about the others, between pins up to 3 um apart and 0.3 um to either side
proc close_level_trunk_gaps {design {only_unrouted 0}} {
    return [close_trunk_gaps [trunk_gap_layers $design] 0.25 0.1 3.0 0.3 $only_unrouted]
}

proc open_trunk_gaps {obstructions report} {
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    lassign [markers_besides_obstructions $report] total real
    puts "trunks: $total router markers, $real of them not against the closed gaps"
    return $real
}
