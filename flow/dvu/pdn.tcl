# dvu power grid: rails and M5 straps in the strips and channels, an M8 and M9 mesh, and landings on the lanes' M6 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set lane_master_db [[ord::get_db] findMaster $lane_master]

# lane pins
# A lane's supply pins are minimum-width M6 wires, VDD and VSS alternating. The M8 straps repeat at
# the pins' pitch and lie centred over them, so every lane pin has a strap of its own net above it.
# The straps carry on at that pitch over the strips.
set pin_centres {}
foreach net_name {VDD VSS} {
    foreach mpin [[$lane_master_db findMTerm $net_name] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne "M6"} {
                error "pdn: $lane_master $net_name has a pin shape on [[$geometry getTechLayer] getName]"
            }
            lappend pin_centres [list [expr {([$geometry yMin] + [$geometry yMax]) / 2}] $net_name]
        }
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
set m8_pitch [expr {2 * $half_pitch}]
set m8_width_dbu [ord::microns_to_dbu $m8_width]
# pdngen's offset places a strap's centre.
set m8_start [expr {$lane_y + $first_centre - $core_y}]
set m8_offset [expr {$m8_start % $half_pitch}]
set m8_first_net [expr {$m8_start / $half_pitch % 2 ? "GROUND" : "POWER"}]
set m8_other_net [expr {$m8_first_net eq "POWER" ? "VSS" : "VDD"}]

# bump columns
# VDD and VSS columns alternate on the bump pitch, centred on the die, and each carries one M9 strap.
# The outer columns stay a whole pitch from the die's edges.
set die_width [[$block getDieArea] dx]
set bump_pitch_dbu [ord::microns_to_dbu $bump_pitch]
set bump_columns [expr {$die_width / $bump_pitch_dbu - 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch_dbu) / 2}]
set core_x [[$block getCoreArea] xMin]
# pdngen placed this pattern's first strap half a bump pitch beyond the offset, so the offset is
# that much short.
set m9_offset [expr {$bump_x0 - $core_x - $bump_pitch_dbu / 2}]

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
add_pdn_stripe -grid core -layer M8 -width $m8_width \
    -spacing [ord::dbu_to_microns [expr {$half_pitch - $m8_width_dbu}]] \
    -pitch [ord::dbu_to_microns $m8_pitch] -offset [ord::dbu_to_microns $m8_offset] \
    -starts_with $m8_first_net -extend_to_boundary
# The pattern leaves the south strip one strap short, so one of the other net goes between the
# core's edge and the lowest strap.
add_pdn_stripe -grid core -layer M8 -width $m8_width -nets $m8_other_net -number_of_straps 1 \
    -pitch [ord::dbu_to_microns $m8_pitch] -extend_to_boundary \
    -offset [ord::dbu_to_microns [expr {($m8_offset - $m8_width_dbu / 2) / 2}]]
# Strips' VDD. The south strip's logic lay between the lowest VDD strap, at the die's edge, and the
# next, over the lane 21.5 um up, and its VDD came through the M5 straps: 2.60% of drop at (434.1,
# 11.6) um, under the VSS strap between them, in the whole sign-off run of top-6. Each strip gets
# one more VDD strap, up to half a pitch beyond its outermost strap where that fits inside the
# core, else midway between its two outermost straps.
set core_height [[$block getCoreArea] dy]
set m8_last [expr {($core_height - $m8_offset - $m8_width_dbu / 2) / $half_pitch}]
set positions {}
foreach {outer inward} [list $m8_offset $half_pitch [expr {$m8_offset + $m8_last * $half_pitch}] -$half_pitch] {
    # pdngen wants a whole strap width between the offset and the core's edge
    set beyond [expr {min($outer - $inward / 2, $core_height - $m8_width_dbu)}]
    if {$beyond - $m8_width_dbu / 2 >= 0 && abs($beyond - $outer) >= 2 * $m8_width_dbu} {
        lappend positions $beyond
    } else {
        lappend positions [expr {$outer + $inward / 2}]
    }
}
foreach position $positions {
    add_pdn_stripe -grid core -layer M8 -width $m8_width -nets VDD -number_of_straps 1 \
        -pitch [ord::dbu_to_microns $m8_pitch] -extend_to_boundary -offset [ord::dbu_to_microns $position]
}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch - $m9_width}] \
    -pitch [expr {2 * $bump_pitch}] -offset [ord::dbu_to_microns $m9_offset] -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks' V6 cuts keep the deck's 45 nm spacing only at this pitch. Six rows at most: a stack
# as tall as the 1.6 um M8 strap left M6 pads 1.536 um tall, over the deck's 0.64 um (M6.W.2, 280
# markers), and its V7 array one row longer than the M7 of the V6 array below (V7.M7.EN.1, 15
# markers), in the whole sign-off run of top-6.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
pdngen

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
if {$landing_tracks % $reserved_period != 0 || $landing_first % $reserved_period == 0} {
    error "pdn: landings every $landing_tracks M7 tracks from $landing_first would meet reserved ones"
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
        foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set y [expr {$lane_y + ([$geometry yMin] + [$geometry yMax]) / 2}]
                set x_low [expr {$lane_x + [$geometry xMin] + $m7_step}]
                set x_high [expr {$lane_x + [$geometry xMax] - $m7_step}]
                set covered 0
                foreach strap $m8_straps {
                    lassign $strap left bottom right top
                    if {$y - $bar_half < $bottom || $y + $bar_half > $top} continue
                    set covered 1
                    set track [expr {($x_low - $reserved_origin + $m7_step - 1) / $m7_step}]
                    incr track [expr {(($landing_first - $track) % $landing_tracks + $landing_tracks) % $landing_tracks}]
                    for {set x [expr {$reserved_origin + $track * $m7_step}]} {$x <= $x_high} {incr x [expr {$landing_tracks * $m7_step}]} {
                        if {$x < $left || $x > $right} continue
                        odb::dbSBox_create $swire $via67 $x $y STRIPE
                        odb::dbSBox_create $swire $m7 [expr {$x - $m7_half}] [expr {$y - $bar_half}] \
                            [expr {$x + $m7_half}] [expr {$y + $bar_half}] STRIPE
                        odb::dbSBox_create $swire $via78 $x $y STRIPE
                        incr landings
                    }
                }
                if {!$covered} {
                    error "pdn: no $net_name M8 strap over [$inst getName] pin at y [ord::dbu_to_microns $y]"
                }
            }
        }
    }
}
puts "floorplan: $landings landings on the lanes' M6 pins"
