# dvu power grid: rails and M5 straps in the strips and channels, an M8 and M9 mesh, and landings on the lanes' M6 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set lane_master_db [[ord::get_db] findMaster $lane_master]

# lane pins
# A lane's supply pins are minimum-width M6 wires on one pitch, VDD and VSS alternating from VDD at
# the bottom. The abstract gives each wire as abutting pieces, which are joined again here.
proc lane_pin_rows {master net_name} {
    set rows [dict create]
    foreach mpin [[$master findMTerm $net_name] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne "M6"} {
                error "pdn: [$master getName] $net_name has a pin shape on [[$geometry getTechLayer] getName]"
            }
            set y [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
            set low [$geometry xMin]
            set high [$geometry xMax]
            if {[dict exists $rows $y]} {
                lassign [dict get $rows $y] other_low other_high
                set low [expr {min($low, $other_low)}]
                set high [expr {max($high, $other_high)}]
            }
            dict set rows $y [list $low $high]
        }
    }
    return $rows
}

set pin_centres {}
foreach net_name {VDD VSS} {
    foreach y [dict keys [lane_pin_rows $lane_master_db $net_name]] {
        lappend pin_centres [list $y $net_name]
    }
}
set pin_centres [lsort -integer -index 0 $pin_centres]
lassign [lindex $pin_centres 0] first_centre first_net
lassign [lindex $pin_centres 1] second_centre
set half_pitch [expr {$second_centre - $first_centre}]
if {$first_net ne "VDD"} {
    error "pdn: the lowest lane pin is $first_net, and the mesh starts with VDD"
}
set lane_y [lindex [[lindex $lanes 0] getLocation] 1]
set core_y [[$block getCoreArea] yMin]

# M8 rows
# The M8 straps stand on rows that split the pin pitch into equal steps of at least a strap and a
# gap. A row over a lane pin takes the pin's net, and each row between two pins the net opposite
# the row below it, so with pins every 10.752 um the rows read VDD, VSS, VDD, VSS, VSS, VDD, VSS,
# VDD and repeat, over the strips too. Only the straps over pins land on the lanes. The others
# carry the current along the block, which M8 alone can do, and hand it on through M9.
set m8_width_dbu [ord::microns_to_dbu $m8_width]
set rows_per_pin [expr {max(1, $half_pitch / [ord::microns_to_dbu [expr {$m8_width + $m8_gap}]])}]
while {$half_pitch % $rows_per_pin} {
    incr rows_per_pin -1
}
set m8_step [expr {$half_pitch / $rows_per_pin}]
# pdngen's offset places a strap's centre.
set m8_start [expr {$lane_y + $first_centre - $core_y}]
set period [expr {2 * $rows_per_pin}]
set period_nets {}
for {set row 0} {$row < $period} {incr row} {
    if {$row % $rows_per_pin == 0} {
        lappend period_nets [lindex [lindex $pin_centres [expr {$row / $rows_per_pin}]] 1]
    } else {
        lappend period_nets [expr {[lindex $period_nets end] eq "VDD" ? "VSS" : "VDD"}]
    }
}
# One pattern for all rows: pdngen cut away every strap that it had added alone next to a strap
# of the other net 1.088 um away (PDN-0179 on the strips' M5 straps, left without a strap above).
set row_first [expr {-(($m8_start - $m8_width_dbu / 2) / $m8_step)}]
set period_index [expr {($row_first % $period + $period) % $period}]
set m8_nets [concat [lrange $period_nets $period_index end] [lrange $period_nets 0 [expr {$period_index - 1}]]]
set m8_offset [expr {$m8_start + $row_first * $m8_step}]

# bump columns and M9
# The bump columns stand on the bump pitch, centred on the die, their number rounded to the nearest,
# which keeps the outer ones at least a quarter pitch inside the die. The M9 straps alternate VSS
# and VDD every m9_pitch, and each column lies midway between a VSS and a VDD strap, so that the
# pad of a bump of either net covers a strap of its own.
set die_width [[$block getDieArea] dx]
set bump_pitch_dbu [ord::microns_to_dbu $bump_pitch]
set bump_columns [expr {round(double($die_width) / $bump_pitch_dbu)}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch_dbu) / 2}]
set core_x [[$block getCoreArea] xMin]
# The straps start as far west as the core allows, with whichever net falls there.
set m9_pitch_dbu [ord::microns_to_dbu $m9_pitch]
set m9_offset [expr {$bump_x0 - $m9_pitch_dbu / 2 - $core_x}]
set m9_shift [expr {($m9_offset - [ord::microns_to_dbu $m9_width] / 2) / $m9_pitch_dbu}]
set m9_offset [expr {$m9_offset - $m9_shift * $m9_pitch_dbu}]
set m9_first_net [expr {$m9_shift % 2 ? "POWER" : "GROUND"}]

# top cells and mesh
# The lanes close M1 to M5 to the top, so the rails and M5 straps stand only in the strips and
# channels. Each M5 strap is centred between two reserved M7 tracks, which keeps the M7 landings
# of its stacks to M8 off them.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
set reserved_pitch_dbu [ord::microns_to_dbu $rule_reserved_pitch($design)]
set gap_centre [expr {[ord::microns_to_dbu $rule_reserved_first($design)] + $reserved_pitch_dbu / 2 - $core_x}]
add_pdn_stripe -grid core -layer M5 -width $strap_width \
    -spacing [expr {$rule_reserved_pitch($design) - $strap_width}] \
    -pitch [expr {$strap_gaps * $rule_reserved_pitch($design)}] \
    -offset [ord::dbu_to_microns [expr {($gap_centre % $reserved_pitch_dbu + $reserved_pitch_dbu) % $reserved_pitch_dbu}]]
add_pdn_stripe -grid core -layer M8 -width $m8_width -nets $m8_nets \
    -spacing [ord::dbu_to_microns [expr {$m8_step - $m8_width_dbu}]] \
    -pitch [ord::dbu_to_microns [expr {$period * $m8_step}]] -offset [ord::dbu_to_microns $m8_offset] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch - $m9_width}] \
    -pitch [expr {2 * $m9_pitch}] -offset [ord::dbu_to_microns $m9_offset] -starts_with $m9_first_net
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks' V6 cuts keep the deck's 45 nm spacing only at this pitch. Six rows at most: a stack
# as tall as the 1.6 um M8 strap left M6 pads 1.536 um tall, over the deck's 0.64 um (M6.W.2, 280
# markers), and its V7 array one row longer than the M7 of the V6 array below (V7.M7.EN.1, 15
# markers), in the whole sign-off run of top-6.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
pdngen

# keep-out at the lanes' pin edges
# The lanes' signal pins are on M5 along their north and south edges. pdngen ends the strips' M5
# straps 96 nm from those edges and stacks them to the M8 row that crosses each edge, and on run
# top-10 the detailed route kept about 105 M5 spacing, short and end-of-line markers there against
# VDD and VSS for 22 iterations. The straps therefore stop pin_edge_keep short of each lane edge,
# and no via from M2 to M8, and no M3, M4, M6 or M7 piece of a stack, stands in between. The rails
# (M1, M2) and the M8 and M9 straps are kept whole.
proc pin_edge_zones {lanes keep} {
    set zones {}
    foreach inst $lanes {
        set box [$inst getBBox]
        lappend zones [list [$box xMin] [expr {[$box yMin] - $keep}] [$box xMax] [$box yMin]]
        lappend zones [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keep}]]
    }
    return $zones
}

proc sbox_layers {box} {
    if {![$box isVia]} {
        return [list [[$box getTechLayer] getName]]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# On top-13 the keep-out reached 9 nm past the first rail above each lane, so that VSS rail lost
# every stack over the lanes and was fed along M1 and M2 from the channels: the whole sign-off
# read VSS 7.07% (44.5 mV) on that one row, at 926 nodes from x 208.8 to 579.3 um, and no other
# row over 0.8%.
set keep_zones [pin_edge_zones $lanes [ord::microns_to_dbu [expr {$pin_edge_keep - $pin_edge_rail_stack}]]]
set trimmed 0
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set edits {}
        foreach box [$swire getWires] {
            foreach zone $keep_zones {
                lassign $zone zx1 zy1 zx2 zy2
                if {[$box xMax] <= $zx1 || [$box xMin] >= $zx2 || [$box yMax] <= $zy1 || [$box yMin] >= $zy2} {
                    continue
                }
                set layers [sbox_layers $box]
                if {[$box isVia]} {
                    if {[lindex $layers 1] in {M3 M4 M5 M6 M7 M8}} {
                        lappend edits [list remove $box]
                    }
                } elseif {$layers eq "M5" && ([$box yMin] < $zy1 || [$box yMax] > $zy2)} {
                    if {[$box yMin] < $zy1 && [$box yMax] > $zy2} {
                        error "pdn: an M5 strap crosses the pin edge keep-out at x [ord::dbu_to_microns [$box xMin]]"
                    }
                    if {[$box yMin] < $zy1} {
                        lappend edits [list trim $box [$box yMin] $zy1]
                    } else {
                        lappend edits [list trim $box $zy2 [$box yMax]]
                    }
                } elseif {$layers in {M3 M4 M5 M6 M7}} {
                    lappend edits [list remove $box]
                }
                break
            }
        }
        foreach edit $edits {
            lassign $edit action box low high
            if {$action eq "trim"} {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $low [$box xMax] $high \
                    [$box getWireShapeType]
                incr trimmed
            } else {
                incr removed
            }
            odb::dbSBox_destroy $box
        }
    }
}
puts "floorplan: $trimmed M5 straps trimmed and $removed stack shapes removed at the lanes' pin edges"

# landings on the lane pins
# Each landing is V6 on the lane's pin, a short M7 bar on a free top M7 track, and V7 into the M8
# strap above. The landings stand on every landing_tracks-th M7 track, a multiple of the reserved
# period, starting landing_first tracks after a reserved one, so none lands on a reserved track.
# pdngen would fill the whole crossing instead, M6 tracks that belong to the lane included.
set m7 [$tech findLayer M7]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m7_half [expr {[$m7 getWidth] / 2}]
set bar_half [ord::microns_to_dbu $landing_bar_half]
set m7_step [$m7 getPitch]
set reserved_period [expr {round($rule_reserved_pitch($design) / [ord::dbu_to_microns $m7_step])}]
set reserved_origin [ord::microns_to_dbu $rule_reserved_first($design)]
foreach first $landing_first {
    if {$landing_tracks % $reserved_period != 0 || $first % $reserved_period == 0} {
        error "pdn: landings every $landing_tracks M7 tracks from $first would meet reserved ones"
    }
}

set landings 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set m8_straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                lappend m8_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach inst $lanes {
        lassign [$inst getLocation] lane_x lane_y
        dict for {pin_y extent} [lane_pin_rows [$inst getMaster] $net_name] {
            lassign $extent pin_low pin_high
            set y [expr {$lane_y + $pin_y}]
            set x_low [expr {$lane_x + $pin_low + $m7_step}]
            set x_high [expr {$lane_x + $pin_high - $m7_step}]
            set covered 0
            foreach strap $m8_straps {
                lassign $strap left bottom right top
                if {$y - $bar_half < $bottom || $y + $bar_half > $top} continue
                set covered 1
                foreach first $landing_first {
                    set track [expr {($x_low - $reserved_origin + $m7_step - 1) / $m7_step}]
                    incr track [expr {(($first - $track) % $landing_tracks + $landing_tracks) % $landing_tracks}]
                    for {set x [expr {$reserved_origin + $track * $m7_step}]} {$x <= $x_high} {incr x [expr {$landing_tracks * $m7_step}]} {
                        if {$x < $left || $x > $right} continue
                        odb::dbSBox_create $swire $via67 $x $y STRIPE
                        odb::dbSBox_create $swire $m7 [expr {$x - $m7_half}] [expr {$y - $bar_half}] \
                            [expr {$x + $m7_half}] [expr {$y + $bar_half}] STRIPE
                        odb::dbSBox_create $swire $via78 $x $y STRIPE
                        incr landings
                    }
                }
            }
            if {!$covered} {
                error "pdn: no $net_name M8 strap over [$inst getName] pin at y [ord::dbu_to_microns $y]"
            }
        }
    }
}
puts "floorplan: $landings landings on the lanes' M6 pins"
