# dvu power grid: rails and M5 straps in the strips and channels, an M8 and M9 mesh, and stacks to the lanes

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# top cells and mesh
# The lanes close M1 to M5 to the top, so the rails and M5 straps stand only in the strips and
# channels. Each M5 strap is centred between two reserved M7 tracks, which keeps the M7 landings
# of its stacks to M8 off them.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
set gap_centre [expr {$rule_reserved_first($design) + $rule_reserved_pitch($design) / 2}]
add_pdn_stripe -grid core -layer M5 -width $strap_width \
    -spacing [expr {$rule_reserved_pitch($design) - $strap_width}] \
    -pitch [expr {$strap_gaps * $rule_reserved_pitch($design)}] \
    -offset [expr {$gap_centre - $strap_width / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $m9_spacing -pitch $m9_pitch \
    -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
pdngen

# lane supply stacks
# A lane's supply pins are its M5 straps. Where an M8 strap of the same net crosses one, we join
# them on each of the lane's reserved M6 tracks under the M8 strap: V5 sits on the lane's strap, a
# minimum-width M6 bar runs along the reserved track to the nearest free M7 track, and V6 and V7
# rise there. pdngen would fill the whole crossing, M6 tracks that belong to the lane included.
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set m6 [$tech findLayer M6]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m6_half [expr {[$m6 getWidth] / 2}]
set bar_end [ord::microns_to_dbu 0.027]
set m7_grid [$block findTrackGrid [$tech findLayer M7]]
lassign [$m7_grid getGridPatternX 0] m7_origin m7_count m7_step
set reserved_period [expr {round($rule_reserved_pitch($design) / [ord::dbu_to_microns $m7_step])}]
set reserved_origin [ord::microns_to_dbu $rule_reserved_first($design)]
set lane_first [ord::microns_to_dbu $rule_reserved_first($lane_master)]
set lane_pitch [ord::microns_to_dbu $rule_reserved_pitch($lane_master)]
set via_margin [ord::microns_to_dbu 0.05]

set stacks 0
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
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $lane_master} continue
        lassign [$inst getLocation] lane_x lane_y
        set mterm [[$inst getMaster] findMTerm $net_name]
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set x_centre [expr {$lane_x + ([$geometry xMin] + [$geometry xMax]) / 2}]
                set strap_bottom [expr {$lane_y + [$geometry yMin]}]
                set strap_top [expr {$lane_y + [$geometry yMax]}]
                set track [expr {($x_centre - $m7_origin + $m7_step / 2) / $m7_step}]
                if {($track * $m7_step + $m7_origin - $reserved_origin) / $m7_step % $reserved_period == 0} {
                    incr track
                }
                set x_m7 [expr {$m7_origin + $track * $m7_step}]
                foreach strap $m8_straps {
                    lassign $strap m8_left m8_bottom m8_right m8_top
                    set low [expr {max($m8_bottom, $strap_bottom) + $via_margin}]
                    set high [expr {min($m8_top, $strap_top) - $via_margin}]
                    if {$high <= $low || $x_m7 < $m8_left || $x_m7 > $m8_right} continue
                    set k [expr {int(ceil(double($low - $lane_y - $lane_first) / $lane_pitch))}]
                    for {set y [expr {$lane_y + $lane_first + $k * $lane_pitch}]} {$y <= $high} {incr y $lane_pitch} {
                        odb::dbSBox_create $swire $via56 $x_centre $y STRIPE
                        odb::dbSBox_create $swire $m6 [expr {min($x_centre, $x_m7) - $bar_end}] \
                            [expr {$y - $m6_half}] [expr {max($x_centre, $x_m7) + $bar_end}] \
                            [expr {$y + $m6_half}] STRIPE
                        odb::dbSBox_create $swire $via67 $x_m7 $y STRIPE
                        odb::dbSBox_create $swire $via78 $x_m7 $y STRIPE
                        incr stacks
                    }
                }
            }
        }
    }
}
puts "floorplan: $stacks supply stacks into the lanes"
