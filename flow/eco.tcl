# ECO stage on a routed database, for either level (LEVEL in the environment)
#
# It mends the last timing misses on the extracted routes, in two steps, and touches nothing else:
#  1. setup at SS: cells on failing paths move to a faster Vt flavour. ASAP7's flavours share
#     footprint and pins, so no wire changes.
#  2. hold at FF: cells on failing paths move to a slower flavour, again with no wire change.
#  3. what the swaps leave: hold misses at FF get buffers, pins over the slew limit get faster or
#     larger drivers, and clock nets over the clock slew limit a faster driver or a copy of it
#     beside their far registers. Only those cells move, and only the nets whose pins change are
#     routed again.
# Each swap is checked against the other corner first. With nothing to mend, the routed database
# is written on unchanged, and the report says so.
source flow/lib/flow.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
# A second pass reads the first one's database (ECO_IN). ECO_STEPS=all runs every step;
# ECO_STEPS=hold runs the swaps and then hold buffers alone, with eco_pass_hold_margin_ps; and
# ECO_STEPS=swaps runs the swaps alone.
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_3_eco"}]
set eco_steps [expr {[info exists ::env(ECO_STEPS)] ? $::env(ECO_STEPS) : "all"}]
set reroute_trunks [expr {[info exists ::env(ECO_REROUTE_TRUNKS)] && $::env(ECO_REROUTE_TRUNKS) eq "1"}]
if {$eco_steps ni {all hold swaps}} {
    error "ECO_STEPS is all, hold or swaps, not $eco_steps"
}
source build/rules/rules.tcl

# settings
# Setup: endpoints under eco_setup_margin_ps at SS move cells to a faster flavour, for at most
# eco_setup_rounds rounds, and a swap needs min_hold_guard_ps of hold at FF through the cell.
# Hold: endpoints under eco_hold_margin_ps at FF move cells to a slower flavour, and a swap needs
# eco_setup_guard_ps of setup at SS through the cell.
set eco_setup_margin_ps 3
set eco_setup_rounds 10
set min_hold_guard_ps 20
set eco_hold_margin_ps 3
set eco_setup_guard_ps 30
# Step 3: hold buffers aim at eco_buffer_hold_margin_ps at FF and keep eco_buffer_setup_margin_ps of
# setup; slew is repaired with eco_slew_margin_pct below the limit; a clock net whose worst
# register pin is over eco_clock_slew_ss_ps at SS has its driver swapped or sized up (sign-off
# allows 60 ps at TT, and top-13's worst pin read 70.9 ps at SS here and 60.5 ps at TT there).
# On top-14's first pass, a 6 ps hold margin read 4.0 ps after the step, on estimates for the new
# wires, and sign-off -0.04 ps on one endpoint; the margin is therefore 10 ps. A level's setup can
# set its own.
if {![info exists eco_buffer_hold_margin_ps]} {
    set eco_buffer_hold_margin_ps 10
}
# A hold pass (ECO_STEPS=hold) reads the first pass's extracted routes, its new clock wires
# included, so its own margin covers only the estimates for the few wires it adds. On top-14 the
# swaps-only second pass read -3.0 ps at FF and sign-off -2.5 ps on the same database.
set eco_pass_hold_margin_ps 4
# A later hold pass may set its own (ECO_PASS_HOLD_MARGIN_PS): on top-24 the second pass's 4 ps
# read +4.1 ps on its estimates and -3.8 ps once extracted, at merge buffer entries whose new hold
# buffers' wires the estimates had not foreseen.
if {[info exists ::env(ECO_PASS_HOLD_MARGIN_PS)]} {
    set eco_pass_hold_margin_ps $::env(ECO_PASS_HOLD_MARGIN_PS)
}
set eco_buffer_setup_margin_ps 5
set eco_slew_margin_pct 8
set eco_clock_slew_ss_ps 64

set_thread_count $thread_count
set report_dir build/$design/reports
set eco_dir build/$design/eco
file mkdir $report_dir $eco_dir
set report [open $report_dir/$eco_out.txt w]
proc note {text} {
    global report
    puts "eco: $text"
    puts $report $text
    flush $report
}

# Pins without an access point
# The incremental detailed route can stop at its start with DRT-1231, a pin without an access
# point, on a net that this stage did not touch (record_count[6]/SE and then
# u_output_fifo.entries[896]/D on top-23, a packer entry's D pin on lane-19). A route run again in
# the same session after that error kept the closed layers open to its new nets and stood at 175
# markers on top-23. So the stage records the pin in ${eco_out}_no_access.txt and stops, and
# flow/lib/eco_retry.sh runs it again in a new session, which first takes the wires off the net
# of every pin recorded so far; the detailed route then routes those nets on their guides.
set access_file $eco_dir/${eco_out}_no_access.txt
proc eco_detailed_route {drc_report iterations} {
    global eco_dir eco_out access_file
    set log $eco_dir/${eco_out}_detailed_route.log
    set command [list detailed_route -output_drc $drc_report {*}$iterations -verbose 1]
    if {![catch {tee -file $log $command} message]} {
        return
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text match pin_name]} {
        error "eco: detailed route failed without a DRT-1231 pin in $log: $message"
    }
    set channel [open $access_file a]
    puts $channel $pin_name
    close $channel
    note "step 3: DRT-1231 at $pin_name, recorded for the next session"
    error "eco: DRT-1231 at $pin_name (ECO_ACCESS_RETRY)"
}

read_db build/$design/$eco_in.odb
set access_nets 0
if {[file exists $access_file]} {
    set channel [open $access_file]
    set access_pins [split [string trim [read $channel]] "\n"]
    close $channel
    foreach pin_name $access_pins {
        set iterm [[ord::get_db_block] findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: $access_file names $pin_name, which is no connected pin of the block"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr access_nets
        }
        note "$pin_name had no access point in an earlier session: net [$net getName] loses its wires"
    }
}
read_libraries {SS FF}
if {$level eq "dvu"} {
    foreach corner {SS FF} {
        read_liberty -corner $corner $lane_view_dir/${lane_master}_$corner.lib
    }
}
apply_rules $design $signal_layers

# timing on the extracted routes (flow/eco_extract.tcl)
read_spef $eco_dir/$eco_in.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
if {[file exists flow/$design/flow.sdc]} {
    source flow/$design/flow.sdc
}

# The neighbours' clock has one latency a corner. The SDC gives SS as -max and FF as -min when
# both are loaded, and the timer then captures the stream outputs at the FF figure for setup and
# launches the stream inputs at it for hold at SS, which read -115.7 and -133.6 ps on top-11's
# routed database. So setup is judged at SS with the SS figure alone, and hold at FF with the FF
# one.
proc scene {kind} {
    return [expr {$kind eq "max" ? "SS" : "FF"}]
}

proc judge {kind} {
    if {[info exists ::neighbour_latency] && [llength [get_clocks -quiet neighbour_clk]]} {
        set corner [expr {$kind eq "max" ? "SS" : "FF"}]
        set_clock_latency [dict get $::neighbour_latency $corner] [get_clocks neighbour_clk]
    }
}

proc worst {kind} {
    judge $kind
    set paths [find_timing_paths -path_delay $kind -scenes [scene $kind] -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc failing_endpoints {kind margin} {
    judge $kind
    return [find_timing_paths -path_delay $kind -scenes [scene $kind] -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
}

# Callers set the latency first.
proc pin_slack {pin_name kind} {
    set paths [find_timing_paths -through [get_pins $pin_name] -path_delay $kind -scenes [scene $kind] \
        -group_path_count 1]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# A search frees the path ends of the one before it, so each copies what it needs first: the
# output pin of each stage and the delay up to it.
proc failing_paths {kind margin} {
    set paths {}
    foreach path_end [failing_endpoints $kind $margin] {
        set stages {}
        set arrival_before 0
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                lappend stages [list [get_full_name $pin] [expr {$arrival - $arrival_before}]]
            }
            set arrival_before $arrival
        }
        lappend paths $stages
    }
    return $paths
}

proc pin_inst {pin_name} {
    return [[sta::sta_to_db_pin [get_pins $pin_name]] getInst]
}

proc swap_flavour {master order} {
    foreach {from to} $order {
        if {[string match *$from $master]} {
            set name [string range $master 0 end-[string length $from]]$to
            if {[[ord::get_db] findMaster $name] ne "NULL"} {
                return $name
            }
        }
    }
    return ""
}
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

note "ECO on build/$design/$eco_in.odb"
note "before: setup [worst max] ps, hold [worst min] ps"
note "before: [llength [failing_endpoints max 0]] setup and [llength [failing_endpoints min 0]] hold endpoints below 0"

# step 1: setup by Vt swap
# On each failing path the slowest stage that can still go faster moves one flavour up, once a
# round; clock gates are left alone, and a cell is tried once.
set swaps 0
set refused 0
set tried [dict create]
for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
    set paths [failing_paths max $eco_setup_margin_ps]
    if {[llength $paths] == 0} {
        break
    }
    set candidates {}
    foreach stages $paths {
        set best ""
        set best_delay -1
        foreach stage $stages {
            lassign $stage pin_name delay
            set inst [pin_inst $pin_name]
            set master [[$inst getMaster] getName]
            if {![dict exists $tried [$inst getName]] && [swap_flavour $master $faster] ne "" \
                    && ![string match {*ICG*} $master] && $delay > $best_delay} {
                set best $pin_name
                set best_delay $delay
            }
        }
        if {$best ne ""} {
            dict set tried [[pin_inst $best] getName] 1
            lappend candidates $best
        }
    }
    judge min
    set moved 0
    foreach pin_name $candidates {
        if {[pin_slack $pin_name min] < $min_hold_guard_ps} {
            incr refused
            continue
        }
        set inst [pin_inst $pin_name]
        replace_cell [get_cells [$inst getName]] [swap_flavour [[$inst getMaster] getName] $faster]
        incr swaps
        incr moved
    }
    note "round $round: [llength $paths] setup endpoints under $eco_setup_margin_ps ps, $moved cells to a faster flavour"
    if {$moved == 0 && [llength $candidates] == 0} {
        break
    }
}
note "step 1: $swaps cells to a faster Vt flavour, $refused refused for hold; setup [worst max] ps"

# step 2: hold by Vt swap
# The reverse of step 1: on each failing path the stage with the most setup to give moves one
# flavour down, if that leaves it eco_setup_guard_ps. What is left goes to step 3.
set slowed 0
set hold_refused 0
for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
    set paths [failing_paths min $eco_hold_margin_ps]
    if {[llength $paths] == 0} {
        break
    }
    judge max
    set moved 0
    set offered 0
    foreach stages $paths {
        set best ""
        set best_setup -1e9
        foreach stage $stages {
            set pin_name [lindex $stage 0]
            set inst [pin_inst $pin_name]
            set master [[$inst getMaster] getName]
            if {[dict exists $tried [$inst getName]] || [swap_flavour $master $slower] eq "" \
                    || [string match {*ICG*} $master]} {
                continue
            }
            set setup [pin_slack $pin_name max]
            if {$setup > $best_setup} {
                set best $inst
                set best_setup $setup
            }
        }
        if {$best eq ""} {
            continue
        }
        incr offered
        dict set tried [$best getName] 1
        if {$best_setup < $eco_setup_guard_ps} {
            incr hold_refused
            continue
        }
        replace_cell [get_cells [$best getName]] [swap_flavour [[$best getMaster] getName] $slower]
        incr slowed
        incr moved
    }
    note "round $round: [llength $paths] hold endpoints under $eco_hold_margin_ps ps, $moved cells to a slower flavour"
    if {$offered == 0} {
        break
    }
}
note "step 2: $slowed cells to a slower Vt flavour, $hold_refused refused for setup; hold [worst min] ps"

# step 3: buffers and sizes, with new wires
# Top-13's ECO ended at -17.8 ps of hold at FF on 36 endpoints with no slower flavour left, and
# sign-off found one pin at 0.370 ns of slew at SS and one clock pin at 60.5 ps at TT. Such misses
# need cells that the routes do not have yet. Every cell in place is held, so that only the cells
# added or resized here are legalized; the nets whose pins change then lose their wires, the
# global route takes them incrementally, and the detailed route adds their wires to the routes
# that stand (the router leaves routed nets alone in its first passes). Earlier trials without the
# incremental global route, on lane-15 and top-8, had the router take every net as its own again
# (473,376 and 671,904 markers in the first iteration). On top-13's routes this step added 110
# hold buffers and sized 3 drivers, and the detailed route went from 151 markers to 0 in five
# iterations (about 28 minutes on 8 threads, runs/eco.rst).
# The global route reads its capacities as the global route stage set them, and may report
# congestion over the whole die's guides (GRT-0115 on top-13), which the detailed route then
# settles; its marker count is what this step reports.

# Each clock net whose worst register clock pin is over limit_ps (at the worst scene, SS), with its
# driver. Sign-off judges the clock slew at the registers' clock pins alone.
proc clock_slew_drivers {limit_ps} {
    set drivers [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set worst 0
        set worst_pin ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "" || ![get_property $pin is_register_clock]} continue
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        if {$driver ne "" && $worst > $limit_ps} {
            dict set drivers [$driver getName] [list $worst $worst_pin]
        }
    }
    return $drivers
}

# A cell's master without its Vt flavour: ASAP7's flavours share footprint and pins, so a swap
# keeps the cell's wires.
proc footprint {inst} {
    return [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
}

# a key for each net from its pins, their cells, footprints and places
proc net_key {net} {
    set key {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend key [list [$inst getName] [[$iterm getMTerm] getName] [footprint $inst] \
            [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend key [$bterm getName]
    }
    return [lsort $key]
}

# the next drive strength of the same kind and flavour
proc larger_master {master} {
    set ladders {
        {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
        {BUFx4f BUFx6f}
        {BUFx12 BUFx16f}
        {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
        {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    }
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base flavour]} {
        return ""
    }
    foreach ladder $ladders {
        set index [lsearch -exact $ladder $base]
        if {$index >= 0 && $index + 1 < [llength $ladder]} {
            set name [lindex $ladder [expr {$index + 1}]]$flavour
            if {[[ord::get_db] findMaster $name] ne "NULL"} {
                return $name
            }
        }
    }
    return ""
}

# the routing layers where one of the block's non-default rules widens the wire
proc widened_layers {} {
    set layers {}
    foreach rule [[ord::get_db_block] getNonDefaultRules] {
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] ne "ROUTING"} continue
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]
                    && [lsearch -exact $layers [$layer getName]] < 0} {
                lappend layers [$layer getName]
            }
        }
    }
    return $layers
}

# whether a routed wire has a segment (not only a via landing) on the named layer
proc wire_on_layer {wire layer_name} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set have_point 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set have_point 0
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            if {$have_point && $layer eq $layer_name} {
                return 1
            }
            set have_point 1
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getLayer] getName]
            set have_point 1
        }
    }
    return 0
}

set block [ord::get_db_block]
if {$eco_steps eq "hold"} {
    set eco_buffer_hold_margin_ps $eco_pass_hold_margin_ps
}
judge min
set hold_left [llength [failing_endpoints min $eco_buffer_hold_margin_ps]]
# The pins over the slew limit less eco_slew_margin_pct at SS, from the timer's report; the limit
# is the library's 320 ps, which the SDC leaves as it is.
proc slew_pins {limit_ps} {
    global eco_dir
    set_max_transition $limit_ps [current_design]
    report_check_types -max_slew -violators -scenes SS > $eco_dir/slew_violators.txt
    set pins {}
    set channel [open $eco_dir/slew_violators.txt]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
            # A lane's pins have no slew limit in its timing view, and sign-off judges none there.
            set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
            if {[[$inst getMaster] getType] ne "BLOCK"} {
                lappend pins $pin
            }
        }
    }
    close $channel
    return $pins
}
set slew_limit_ps [expr {320.0 * (1 - $eco_slew_margin_pct / 100.0)}]
if {$eco_steps eq "all"} {
    set slew_over [slew_pins $slew_limit_ps]
    set clock_slow [clock_slew_drivers $eco_clock_slew_ss_ps]
} else {
    # a hold or swaps pass leaves drivers and clock nets as the first pass made them
    set slew_over {}
    set clock_slow [dict create]
}
set slew_left [llength $slew_over]
note "step 3: [llength [failing_endpoints min 0]] hold endpoints below 0 and $hold_left under $eco_buffer_hold_margin_ps ps at FF, $slew_left pins over [format %.0f $slew_limit_ps] ps of slew at SS, [dict size $clock_slow] clock nets over $eco_clock_slew_ss_ps ps at SS"
dict for {name entry} $clock_slow {
    note "  clock net driven by $name: [format %.1f [lindex $entry 0]] ps at [lindex $entry 1]"
}
set step3 [expr {$eco_steps ne "swaps" && ($hold_left > 0 || $slew_left > 0 || [dict size $clock_slow] > 0)}]
if {$eco_steps eq "swaps"} {
    note "step 3: not run in this pass (swaps only)"
} elseif {$eco_steps eq "hold"} {
    note "step 3: hold buffers alone in this pass, at a margin of $eco_buffer_hold_margin_ps ps"
}
if {$step3} {
    source $rc_tcl
    set_dont_use $dont_use_cells
    set keys [dict create]
    set held {}
    foreach net [$block getNets] {
        dict set keys [$net getName] [net_key $net]
    }
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [footprint $inst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    # the global route stage's capacities
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    if {[info exists rule_clock_layers($design)]} {
        set_global_routing_layer_adjustment [join $rule_clock_layers($design) -] 0
    }
    # The layers where a non-default rule widens the trunk wires get no new routes from the
    # global route here: it gives those layers no capacity for the nets it takes, so that their
    # guides stay below the trunk wires. The detailed route may still climb to them near a pin
    # (seven nets of top-25's fourth pass did), and is held to the LEF's spacing beside the
    # standing trunk wires by the rectangles further down.
    set closed_layers [widened_layers]
    foreach layer $closed_layers {
        set_global_routing_layer_adjustment $layer 1.0
    }
    note "step 3: no new routes on [expr {[llength $closed_layers] ? [join $closed_layers {, }] : {any layer}}] (layers where a non-default rule widens the wire)"
    global_route -start_incremental

    # clock pins: the driver to a faster flavour, which keeps its wires. If that is not enough,
    # the net's registers beyond the median distance from the driver move to a copy of the driver
    # beside them, on the driver's own input, as the tree stage does for far groups. Sizing the
    # driver up did not serve: on top-14's first pass the worst pin still read 64.1 ps at TT after
    # one size up, since the slew is in the leaf's wire.
    set sized 0
    set clock_swapped 0
    dict for {name entry} $clock_slow {
        set inst [$block findInst $name]
        set pin [get_pins [lindex $entry 1]]
        set faster_master [swap_flavour [[$inst getMaster] getName] $faster]
        if {$faster_master ne ""} {
            replace_cell [get_cells $name] $faster_master
            incr clock_swapped
        }
        # A pin's slew reads stale right after a swap (top-14: 64 ps or less, then 68.8 ps once
        # paths were searched), so the timing is brought up to date first.
        worst max
        set slew [get_property $pin slew_max]
        if {$slew > $eco_clock_slew_ss_ps} {
            set output [$inst findITerm Y]
            set input [$inst findITerm A]
            if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || $input eq "NULL"} {
                note "  $name ([[$inst getMaster] getName]) is not a buffer, and keeps its [format %.1f $slew] ps"
                continue
            }
            lassign [$output getAvgXY] found driver_x driver_y
            set sinks {}
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
            }
            set sinks [lsort -integer -index 0 $sinks]
            set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
            set sum_x 0
            set sum_y 0
            foreach entry_far $far {
                incr sum_x [lindex $entry_far 2]
                incr sum_y [lindex $entry_far 3]
            }
            set copy [odb::dbInst_create $block [$inst getMaster] ${name}_eco_far]
            $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
            $copy setPlacementStatus PLACED
            set copy_net [odb::dbNet_create $block ${name}_eco_far_clock]
            $copy_net setSigType CLOCK
            [$copy findITerm Y] connect $copy_net
            [$copy findITerm A] connect [$input getNet]
            foreach entry_far $far {
                set iterm [lindex $entry_far 1]
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr sized
            note "  $name: [llength $far] of [llength $sinks] registers to a copy beside them"
        }
        note "  $name now [[$inst getMaster] getName]: [format %.1f [get_property $pin slew_max]] ps at [lindex $entry 1]"
    }

    # hold: buffers in front of the endpoints, with the neighbours' FF latency and without them,
    # as in the global route stage (the FF latency would launch the stream inputs early at SS too)
    # The lane has no neighbour_clk, and unset_path_exceptions fails on an empty list.
    judge min
    set neighbour [get_clocks -quiet neighbour_clk]
    if {[llength $neighbour]} {
        set_false_path -hold -from $neighbour
        set_false_path -hold -to $neighbour
    }
    repair_timing -hold -hold_margin $eco_buffer_hold_margin_ps -setup_margin $eco_buffer_setup_margin_ps \
        -max_buffer_percent 2
    if {[llength $neighbour]} {
        unset_path_exceptions -hold -from $neighbour
        unset_path_exceptions -hold -to $neighbour
    }
    # slew: the driver of each pin over the limit, one size up at a time, at most three
    set slew_sized 0
    set slew_swapped 0
    foreach pin_name $slew_over {
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
        }
        if {$driver eq ""} {
            note "  $pin_name: no driving cell (a port)"
            continue
        }
        set faster_master [swap_flavour [[$driver getMaster] getName] $faster]
        if {$faster_master ne ""} {
            replace_cell [get_cells [$driver getName]] $faster_master
            incr slew_swapped
        }
        worst max
        for {set step 0} {$step < 3 && [get_property [get_pins $pin_name] slew_max] > $slew_limit_ps} {incr step} {
            set bigger [larger_master [[$driver getMaster] getName]]
            if {$bigger eq ""} break
            replace_cell [get_cells [$driver getName]] $bigger
            incr slew_sized
            worst max
        }
        note "  $pin_name: [format %.1f [get_property [get_pins $pin_name] slew_max]] ps at SS, driver [$driver getName] now [[$driver getMaster] getName]"
    }

    # Only new and resized cells are legalized.
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            incr added
        } elseif {[dict get $masters $name] ne [footprint $inst]} {
            incr resized
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst $held {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    # Each layer of a rule gets at least the LEF's spacing for its width (the level's setup gives
    # the trunk rule 72 nm on M6 already, and this only guards a rule that asks less).
    foreach rule [$block getNonDefaultRules] {
        foreach layer [[ord::get_db_tech] getLayers] {
            set layer_rule [$rule getLayerRule $layer]
            # only the layers where the rule widens the wire
            if {$layer_rule eq "NULL" || [$layer getType] ne "ROUTING" \
                    || [$layer_rule getWidth] <= [$layer getWidth]} continue
            set needed [$layer getSpacing [$layer_rule getWidth]]
            if {[$layer_rule getSpacing] < $needed} {
                note "  rule [$rule getName] on [$layer getName]: spacing [ord::dbu_to_microns [$layer_rule getSpacing]] to [ord::dbu_to_microns $needed] um, as the LEF asks beside its width"
                $layer_rule setSpacing $needed
            }
        }
    }

    # the nets whose pins changed lose their wires
    set rewired 0
    set new_nets 0
    set routed_here {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $keys $name]} {
            incr new_nets
        } elseif {[dict get $keys $name] eq [net_key $net]} {
            continue
        }
        lappend routed_here $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $eco_dir/congestion.rpt
    # With ECO_REROUTE_TRUNKS=1 the trunk nets on a wide rule lose their wires too, and the
    # detailed route takes them again on their own guides, beside the new wires. The clock
    # moves with the rerouted trunks, so only the top's first pass sets it (flow/dvu/flow.mk): its
    # second pass repairs hold on the extracted trunk wires and leaves them standing. On top-16,
    # which rerouted them in both passes, the second pass's reroute came after its hold repair and
    # left -8.8 ps of hold at FF on 53 endpoints; top-17, first pass only, read +5.6 ps.
    if {$reroute_trunks} {
        set trunk_rewired 0
        set trunk_unguided {}
        foreach net [$block getNets] {
            if {[$net getNonDefaultRule] eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            if {[llength [$net getGuides]] == 0} {
                lappend trunk_unguided [$net getName]
                continue
            }
            odb::dbWire_destroy $wire
            incr trunk_rewired
        }
        set kept [expr {[llength $trunk_unguided] ? "; kept for want of guides: [join $trunk_unguided {, }]" : ""}]
        note "step 3: $trunk_rewired trunk nets on a wide rule lose their wires, to be routed again on their guides$kept"
    }
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    note "step 3: $added cells added, $resized resized ($clock_swapped clock drivers to a faster flavour and $sized copied beside their far registers; $slew_swapped slew drivers to a faster flavour and $slew_sized size steps), $new_nets new nets, $rewired nets lose their wires here, $unrouted nets without wires go to the detailed route"
    global_connect

    set report_dir build/$design/reports
    set iterations [expr {[info exists route_iterations] ? [list -droute_end_iter $route_iterations] : {}}]
    set_thread_count [route_threads]
    # With TRUNK_GAPS=1 the trunk nets routed here keep off the layers below the clock layers
    # between their neighbouring pins, as in the detailed route stage (flow/trunks.tcl).
    set gap_obstructions {}
    set trunk_gaps [expr {[info exists ::env(TRUNK_GAPS)] && $::env(TRUNK_GAPS) eq "1"}]
    if {$trunk_gaps} {
        source flow/trunks.tcl
        set gap_obstructions [close_level_trunk_gaps $design 1]
    }
    # Standing trunk wires at their drawn width. The router reads a wire of a net on a
    # non-default rule as a path of the rule's width, and held this step's new wires 64 nm from the
    # 96 nm trunk wires on M6 where the LEF asks 72 nm (three markers of sign-off's routing check on
    # top-25, nets of the fourth pass); the same wires with a rectangle of their drawn extent beside
    # each wide segment are judged at their width. So those rectangles go in for the route and come
    # out after it (flow/lib/trunk_rects.py), and each trunk net keeps its wires as they stood
    # unless the router took them again. A pass that routes the trunks again routes both wires
    # and needs none of this.
    set trunk_rects [expr {!$reroute_trunks && [llength $closed_layers] > 0}]
    if {$trunk_rects} {
        set widths {}
        foreach rule [$block getNonDefaultRules] {
            foreach layer_name $closed_layers {
                set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer $layer_name]]
                if {$layer_rule ne "NULL"} {
                    lappend widths $layer_name:[$layer_rule getWidth]
                }
            }
        }
        write_def $eco_dir/${eco_out}_before_route.def
        note "step 3: [exec python3 flow/lib/trunk_rects.py add $eco_dir/${eco_out}_before_route.def \
            $eco_dir/${eco_out}_trunk_rects.def $eco_dir/${eco_out}_trunk_rects.txt {*}$widths]"
        foreach net [$block getNets] {
            if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        read_def -floorplan_initialize $eco_dir/${eco_out}_trunk_rects.def
    }
    # A pin without an access point stops the route for a new session (see eco_detailed_route).
    eco_detailed_route $report_dir/${eco_out}_drc.rpt $iterations
    if {$trunk_rects} {
        write_def $eco_dir/${eco_out}_after_route.def
        note "step 3: [exec python3 flow/lib/trunk_rects.py strip $eco_dir/${eco_out}_after_route.def \
            $eco_dir/${eco_out}_trunk_rects.txt $eco_dir/${eco_out}_before_route.def \
            $eco_dir/${eco_out}_trunk_wires.def]"
        foreach net [$block getNets] {
            if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        read_def -floorplan_initialize $eco_dir/${eco_out}_trunk_wires.def
    }
    note "step 3: $access_nets nets routed again for a pin without an access point in an earlier session"
    set_thread_count $thread_count
    if {$trunk_gaps} {
        set real_markers [open_trunk_gaps $gap_obstructions $report_dir/${eco_out}_drc.rpt]
        note "step 3: detailed route [detailed_route_num_drvs] violations, $real_markers of them not against the closed gaps"
    } else {
        note "step 3: detailed route [detailed_route_num_drvs] violations"
    }
    # which of the nets routed here have wires on the closed layers (a count, not a rule check)
    set on_closed 0
    foreach name $routed_here {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        foreach layer $closed_layers {
            if {[wire_on_layer [$net getWire] $layer]} {
                incr on_closed
                note "  $name has wires on $layer"
                break
            }
        }
    }
    note "step 3: $on_closed of [llength $routed_here] nets routed here have wires on [join $closed_layers {, }]"
    judge min
    note "step 3: hold [worst min] ps, setup [worst max] ps on the old routes and estimates for the new nets"
}

if {$swaps == 0 && $slowed == 0 && !$step3} {
    note "nothing to mend: the routed database is written on unchanged"
}
note "after: setup [worst max] ps, hold [worst min] ps"
close $report
save_stage $design $eco_out
