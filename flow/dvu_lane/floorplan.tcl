# dvu_lane floorplan: scan flops, outline, macros, pins, taps, reserved tracks and power grid
source flow/lib/flow.tcl
source flow/dvu_lane/setup.tcl
source build/rules/rules.tcl
source scripts/scan.tcl

set_thread_count $thread_count
read_views SS
read_verilog build/$design/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# scan flops
set swapped [swap_scan_flops scan_en]
puts "floorplan: $swapped flops swapped for scan flops"

# outline
# The SRAM stacks fix the height: the smallest even row count that holds four macros. The width
# then gives the target utilization over the core less the stacks and their halos. Should the lane
# come out squatter than about 2:1, we add rows until it is not.
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * \
        [ord::dbu_to_microns [$master getHeight]]}]
}

set macro [$db findMaster $macro_master]
set macro_width [ord::dbu_to_microns [$macro getWidth]]
set macro_height [ord::dbu_to_microns [$macro getHeight]]
set stack_height [expr {$macros_per_stack * $macro_height}]
set band_width [expr {$macro_width + $macro_halo}]

set rows [expr {int(ceil($stack_height / $row_height))}]
set rows [expr {$rows + $rows % 2}]
while {1} {
    set core_height [expr {$rows * $row_height}]
    set blocked [expr {2 * $band_width * min($core_height, $stack_height + $macro_halo)}]
    set needed [expr {($cell_area / $target_utilization + $blocked) / $core_height}]
    set sites [expr {int(ceil($needed / $site_width))}]
    set core_width [expr {$sites * $site_width}]
    if {$core_height / $core_width >= $target_aspect - $aspect_tolerance} break
    incr rows 2
}
# The east stack stands unmirrored, so its pins face west at the core's east edge less a macro
# width, and that place moves with the site count. Where an M5 track crossed those pins, detailed
# routing took some of them from M5, through the macro's M4 obstruction, and failed (DRT-0255 on
# run lane-5). No M5 track crosses the west stack's pins, which are all reached along M4, so we add
# sites until none crosses the east stack's either.
set channel [open $tracks_tcl]
set tracks [read $channel]
close $channel
if {![regexp {make_tracks M5 -x_offset (\S+) -x_pitch (\S+)} $tracks -> m5_offset m5_pitch]} {
    error "floorplan: no M5 track grid in $tracks_tcl"
}
set pin_width 0.0
foreach mpin [[$macro findMTerm clk] getMPins] {
    foreach box [$mpin getGeometry] {
        set pin_width [expr {max($pin_width, [ord::dbu_to_microns [$box xMax]])}]
    }
}
proc crosses_m5 {pin_x} {
    upvar m5_offset offset m5_pitch pitch pin_width width
    set track [expr {ceil(($pin_x - $offset) / $pitch - 1e-6)}]
    return [expr {$offset + $track * $pitch <= $pin_x + $width + 1e-6}]
}
if {[crosses_m5 [expr {$core_margin + $macro_width - $pin_width}]]} {
    error "floorplan: an M5 track crosses the west stack's pins"
}
while {[crosses_m5 [expr {$core_margin + $sites * $site_width - $macro_width}]]} {
    incr sites
}
set core_width [expr {$sites * $site_width}]

puts [format "floorplan: cell area %.1f um2, core %d sites x %d rows (%.2f x %.2f um)" \
    $cell_area $sites $rows $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] \
        [expr {$core_margin + $core_height}]]
source $tracks_tcl

# SRAM stacks
# Buffer 0 (the first four macros by name) stands on the west edge, buffer 1 on the east, bank 0 at
# the bottom. The west stack is mirrored so that the pins on the macros' left edges face the centre.
if {[llength $macros] != 2 * $macros_per_stack} {
    error "floorplan: expected [expr {2 * $macros_per_stack}] $macro_master instances, found [llength $macros]"
}
set named {}
foreach inst $macros {
    lappend named [list [$inst getName] $inst]
}
set macros {}
foreach entry [lsort -dictionary -index 0 $named] {
    lappend macros [lindex $entry 1]
}

# The stacks stand just above the core's lower edge, so that every macro pin lies on an M4 track.
# The pins are 24 nm squares inside the macro's own M4 obstruction, and off the track grid the
# router finds no planar access to them. It then reaches them by a VIA45 whose centre can lie
# outside the pin, and its own connectivity check loses such a pin (DRT-0206, runs lane-7 to
# lane-11). The pins stand 0.288 um apart and the macro is 42 um high, both whole M4 pitches.
if {![regexp {make_tracks M4 -x_offset \S+ -x_pitch \S+ -y_offset (\S+) -y_pitch (\S+)} $tracks -> \
        m4_offset m4_pitch]} {
    error "floorplan: no M4 track grid in $tracks_tcl"
}
set m4_offset [ord::microns_to_dbu $m4_offset]
set m4_pitch [ord::microns_to_dbu $m4_pitch]
set pin_box [lindex [[lindex [[$macro findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

#
# The macros of a stack stand a gap apart. Abutted, the wire into an upper macro's rd_out[0], 48
# nm above its lower edge, came too close to the M4 obstruction of the macro below, and detailed
# routing ended with 6 M4 spacing markers there (run lane-13). The gap is the smallest whole
# number of M4 pitches that is at least one row, so that the pins stay on the tracks.
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]
set lift [expr {($m4_offset - [$core yMin] - $pin_centre) % $m4_pitch}]
if {$lift < 0} {
    incr lift $m4_pitch
}
set gap [expr {int(ceil(double([$site getHeight]) / $m4_pitch)) * $m4_pitch}]
set stack_pitch [expr {[$macro getHeight] + $gap}]
if {[$core yMin] + $lift + ($macros_per_stack - 1) * $stack_pitch + [$macro getHeight] > [$core yMax]} {
    error "floorplan: the stacks do not fit in the core once lifted onto the M4 tracks and gapped"
}
puts "floorplan: stacks lifted [ord::dbu_to_microns $lift] um onto the M4 tracks, macros\
    [ord::dbu_to_microns $gap] um apart"
for {set i 0} {$i < [llength $macros]} {incr i} {
    set inst [lindex $macros $i]
    set level [expr {$i % $macros_per_stack}]
    set y [expr {[$core yMin] + $lift + $level * $stack_pitch}]
    if {$i < $macros_per_stack} {
        $inst setOrient MY
        $inst setLocation [$core xMin] $y
    } else {
        $inst setOrient R0
        $inst setLocation [expr {[$core xMax] - [$macro getWidth]}] $y
    }
    $inst setHalo $halo $halo $halo $halo 0
    $inst setPlacementStatus FIRM
}

# taps and rows beside the stacks
# Endcaps are taps too, so the short rows cut by a halo still get one at each end.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
place_pins_by_edge [dict create bottom $south_pins top $north_pins] M4 $pin_layer_north_south

# reserved tracks
# Each reserved track gets a routing obstruction of one minimum wire along the whole die, which
# keeps every lane wire off it and leaves the tracks beside it free.
set reserved_layer [$tech findLayer $rule_reserved_layer($design)]
set half [ord::microns_to_dbu [expr {$rule_reserved_width($design) / 2}]]
set pitch [ord::microns_to_dbu $rule_reserved_pitch($design)]
set die [$block getDieArea]
set reserved 0
for {set y [ord::microns_to_dbu $rule_reserved_first($design)]} {$y < [$die yMax]} {incr y $pitch} {
    odb::dbObstruction_create $block $reserved_layer [$die xMin] [expr {$y - $half}] \
        [$die xMax] [expr {$y + $half}]
    incr reserved
}
puts "floorplan: $reserved $rule_reserved_layer($design) tracks reserved"

# power grid
source flow/$design/pdn.tcl

save_stage $design 2_floorplan
