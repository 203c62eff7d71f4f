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
