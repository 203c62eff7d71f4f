# dvu clock trees: H-trees to the lanes' clk and ring_clk pins, the top's trees below them, scan order and repair
source flow/lib/flow.tcl
source flow/dvu/setup.tcl
source build/rules/rules.tcl

set_thread_count $thread_count
open_stage $design 3_place {SS FF}
foreach corner {SS FF} {
    read_liberty -corner $corner $lane_view_dir/${lane_master}_$corner.lib
}
read_sdc constraints/$design/func.sdc
source $rc_tcl
set_wire_rc -clock -layers $rule_clock_layers($design)
set_dont_use $dont_use_cells
apply_rules $design $signal_layers
set report_dir build/$design/reports

# M6 keep-out around each lane clock pin, and the sideways step between delay buffers, in um
set lane_pin_keepout 0.5
set delay_buffer_step 5.0
set late_derate 1.05

set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc place_buffer {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# A new clock net driven by a new buffer, with the given loads moved onto it.
proc clock_branch {name master x y loads} {
    set block [ord::get_db_block]
    set buffer [place_buffer $name $master $x $y]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $buffer
}

proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found px py
        incr x $px
        incr y $py
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# The late arrival carries the SDC's 5% late derate. Sign-off and the lane views count a clock's
# latency without it, midway between early and late, so the late figure is scaled back.
proc clock_arrival {pin_name} {
    global late_derate
    return [expr {[get_property [get_pins $pin_name] arrival_max_rise] / $late_derate}]
}

proc average {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers on a gate's output, before the tree is built.
proc gated_registers {gate} {
    set found {}
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

# Gates below a clock net, through buffers.
proc gated_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
            lappend found $inst
        } elseif {![[$inst getMaster] isSequential] && [$inst findITerm Y] ne "NULL"} {
            lappend found {*}[gated_below [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# port registers
# Sign-off holds every register on a path from or to a stream port within 5% of the period of the
# top's mean clock arrival, however deep the logic between them, so the set comes from the timer's
# fan-in and fan-out of the ports (624 registers, where sign-off counted 626 on top-8 and a search
# six cells deep found 620). They are clocked with the rest of the top, and the neighbours' later
# clock is met by hold buffers on the outputs.
set port_registers {}
set stream_inputs [get_ports $stream_input_ports]
set stream_outputs [get_ports $stream_output_ports]
set port_pins [concat [get_fanout -from $stream_inputs -endpoints_only -flat] \
    [get_fanin -to $stream_outputs -startpoints_only -flat]]
foreach pin $port_pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isSequential] && ![is_gate $inst] && [[$inst getMaster] getType] ne "BLOCK"} {
        lappend port_registers $inst
    }
}
set port_registers [lsort -unique $port_registers]
puts "clock: [llength $port_registers] registers on stream port paths"

# clk sinks
set clock_net [[$block findBTerm clk] getNet]
set lane_pins {}
set sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend lane_pins $iterm
    } else {
        lappend sinks $iterm
    }
}
set lane_pins [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
}}} $lane_pins]

# H-tree
# The lanes' clock pins stand in one row along the lanes' south edge, so the H-tree is a binary tree
# along x in the south strip: one node at the centre of the pins, then the centres of each half,
# down to one tap under each lane pin. Every node holds one buffer for each child, and each buffer
# drives one wire to its child alone. A node buffer that drove both halves from the middle of one
# long wire read 66 ps to its west child and 40 ps to its east one on top-8's extracted routes,
# because the drop to the driver landed inside a straight segment. At each tap one buffer drives
# the lane pin and another the top's own roots, so the lane pins see the same load whatever hangs
# on the tap. The lane buffer is needed anyway, because the timer takes the lane pin for a
# register's clock pin, and a tap net that fed it would route as a leaf below M6.
proc build_node {name pins parent_net from_x y taps_name} {
    upvar #0 $taps_name taps
    global clock_trunk_buffer
    set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set buffer [place_buffer $name $clock_trunk_buffer $from_x $y]
    [$buffer findITerm A] connect $parent_net
    set net [odb::dbNet_create [ord::get_db_block] ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    if {[llength $pins] == 1} {
        set pin [lindex $pins 0]
        lassign [$pin getAvgXY] found pin_x pin_y
        set driver [clock_branch ${name}_lane $clock_trunk_buffer $pin_x [expr {($y + $pin_y) / 2}] [list $pin]]
        [$driver findITerm A] connect $net
        set tap [clock_branch ${name}_top $clock_trunk_buffer $pin_x $y {}]
        [$tap findITerm A] connect $net
        lappend taps $tap
        return
    }
    set half [expr {[llength $pins] / 2}]
    build_node ${name}0 [lrange $pins 0 [expr {$half - 1}]] $net $x $y $taps_name
    build_node ${name}1 [lrange $pins $half end] $net $x $y $taps_name
}

proc pin_centre {pins} {
    set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
    return [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
}

set trunk_y [ord::microns_to_dbu $clock_trunk_y]
set taps {}
build_node clock_tree $lane_pins $clock_net [pin_centre $lane_pins] $trunk_y taps
puts "clock: H-tree with [llength $taps] taps"

# groups of the top's registers
# Each register and gate goes to the tap of the nearest lane, and to the south or the north strip,
# whichever is nearer. Registers and gates get separate roots, so that no clock net feeds both a
# gate and a register: the gates' nets then stay clock trunks on M6 and M7, and the registers'
# nets are leaves. Port registers, and the gates that clock them, get roots of their own.
set tap_x [lmap tap $taps {lindex [$tap getLocation] 0}]
set lane_box [[[lindex $lane_pins 0] getInst] getBBox]
set lane_middle [expr {([$lane_box yMin] + [$lane_box yMax]) / 2}]
set groups [dict create]
# A gate is placed by its registers: the tree builder moves every gate to the middle of them, and
# the sequencer's tile gate, grouped where it had been placed, ended in the north strip on a
# south strip root, 190 um of clock wire away.
foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {[is_gate $inst] && [llength [gated_registers $inst]]} {
        lassign [centroid [lmap register [gated_registers $inst] {$register findITerm CLK}]] x y
    }
    set nearest 0
    for {set i 1} {$i < [llength $taps]} {incr i} {
        if {abs($x - [lindex $tap_x $i]) < abs($x - [lindex $tap_x $nearest])} {
            set nearest $i
        }
    }
    if {[is_gate $inst]} {
        set kind gate
        set late 0
        foreach register [gated_registers $inst] {
            if {$register in $port_registers} {
                set late 1
            }
        }
    } else {
        set kind register
        set late [expr {$inst in $port_registers}]
    }
    set strip [expr {$y < $lane_middle ? "south" : "north"}]
    dict lappend groups [list $nearest $strip $kind $late] $iterm
}

# The north strip's roots hang from one buffer of their tap in the north strip, reached by a
# single wire from the tap. Each of them straight from the tap would put a 190 um wire of its own
# on the tap net, and with several of them the tap net took 140 ps, for its lane pin too.
# The wire runs straight up the channel nearest the tap, from a feed buffer in the south strip.
# The router takes no clock wire over a lane: drawn from the tap, or from a feed under the lane's
# middle, it turned into a channel anyway, on M5 as often as on M7, and the detour put 55 to 120 ps
# on the north strip's registers after global routing, beyond what the tree had been built for.
set channels {}
for {set i 1} {$i < [llength $lane_pins]} {incr i} {
    set west [[[lindex $lane_pins [expr {$i - 1}]] getInst] getBBox]
    set east [[[lindex $lane_pins $i] getInst] getBBox]
    lappend channels [expr {([$west xMax] + [$east xMin]) / 2}]
}
set north_y [expr {([$lane_box yMax] + [[$block getDieArea] yMax]) / 2}]
set hubs [dict create]
set roots {}
set group_nets {}
dict for {key loads} $groups {
    lassign $key tap_index strip kind late
    set tap [lindex $taps $tap_index]
    lassign [$tap getLocation] x y
    set source $tap
    if {$strip eq "north"} {
        set x [lindex [lsort -command [list apply {{x a b} {expr {abs($a - $x) - abs($b - $x)}}} $x] \
            $channels] 0]
        if {![dict exists $hubs $tap_index]} {
            set feed [clock_branch clock_north_feed_$tap_index $clock_trunk_buffer $x $y {}]
            [$feed findITerm A] connect [[$tap findITerm Y] getNet]
            set hub [clock_branch clock_north_hub_$tap_index $clock_trunk_buffer $x $north_y {}]
            [$hub findITerm A] connect [[$feed findITerm Y] getNet]
            dict set hubs $tap_index $hub
        }
        set source [dict get $hubs $tap_index]
        set y $north_y
    }
    set name clock_${strip}_[lindex {normal port} $late]_${kind}_$tap_index
    set root [clock_branch $name $clock_trunk_buffer $x $y $loads]
    [$root findITerm A] connect [[$source findITerm Y] getNet]
    lappend roots [list $root $source $late $kind]
    lappend group_nets [[$root findITerm Y] getNet]
    lassign [centroid $loads] x y
    puts [format "clock: %-32s %5d loads about (%.1f, %.1f)" $name [llength $loads] [microns $x] [microns $y]]
}

# gated nets
set gated_nets {}
foreach inst [$block getInsts] {
    if {[is_gate $inst] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend gated_nets [[$inst findITerm GCLK] getNet]
    }
}

# taps that no group uses
foreach tap $taps {
    set net [[$tap findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $net
    }
}

# ring_clk
# Every ring hop is a register to register path on ring_clk: from the top's stop into lane 0, from
# each lane into the next, and from the reset copies into every lane. At 20 ns only hold matters,
# so the lanes' ring_clk pins get an H-tree of their own along the north strip, built like clk's,
# and the top's ring registers and gate hang from a buffer beside its root. The stock tree from a
# root at the ring_clk pin reached lane 0 through the middle of the row, 526 ps after the pin and
# 150 ps or more after the top's ring registers, and hold into lane 0 missed by 88 ps at FF on
# top-8.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_pins {}
set ring_groups [dict create]
foreach iterm [$ring_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend ring_pins $iterm
    } elseif {[is_gate $inst]} {
        dict lappend ring_groups gate $iterm
    } else {
        dict lappend ring_groups register $iterm
    }
}
set ring_pins [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
}}} $ring_pins]

# The pin drives one buffer beside it, which takes the 400 um to the root and gets repeaters below.
set ring_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_entry [clock_branch ring_clock_entry $clock_trunk_buffer \
    [expr {[$ring_box xMax] + [ord::microns_to_dbu 2]}] [$ring_box yMin] {}]
[$ring_entry findITerm A] connect $ring_net
set ring_y [expr {[[$block getDieArea] yMax] - $trunk_y}]
set ring_x [pin_centre $ring_pins]
set ring_taps {}
build_node ring_tree $ring_pins [[$ring_entry findITerm Y] getNet] $ring_x $ring_y ring_taps
foreach tap $ring_taps {
    set net [[$tap findITerm Y] getNet]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
}
set ring_top [clock_branch ring_tree_top $clock_trunk_buffer $ring_x $ring_y {}]
[$ring_top findITerm A] connect [[[$block findInst ring_tree] findITerm Y] getNet]
dict for {kind loads} $ring_groups {
    set root [clock_branch ring_clock_$kind $clock_trunk_buffer $ring_x $ring_y $loads]
    [$root findITerm A] connect [[$ring_top findITerm Y] getNet]
    lappend group_nets [[$root findITerm Y] getNet]
    puts [format "clock: %-28s %5d loads" ring_clock_$kind [llength $loads]]
}

# wide trunk wires
# The H-tree's nets run 50 to 200 um along the strips, among the buses on M6. Top-11's
# clock_tree1_clock, a single 200 um M6 wire of minimum width, came out of the route 28 ps slower
# than the global route's estimate, which the tree had been balanced on, and that put the spine's
# centre registers 48 ps late (runs/top-11.rst). The hand-built trunk nets (H-trees, the north
# feeds, the ring's entry and the two ring roots beside the ring tree) therefore get a rule of
# three times the width, the narrowest wide wire that the deck allows on M6 and M7 (an even
# multiple of the minimum width breaks M6.W.3 and M7.W.3), and a wider spacing
# (flow/dvu/setup.tcl), so that their resistance and coupling follow the estimate more closely
# than the routed delay did. The ring register root's net crosses 220 um of the north strip to its
# first tree buffer by the top's ring registers; at minimum width it gave that buffer's input
# 354 ps of slew (runs/top-25.rst).
create_ndr -name $trunk_ndr -width $trunk_ndr_width -spacing $trunk_ndr_spacing
set wide_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK" && ([string match clock_tree* $name] || [string match ring_tree* $name]
            || [string match clock_north_* $name] || [string match ring_clock_* $name])} {
        assign_ndr -ndr $trunk_ndr -net $name
        incr wide_nets
    }
}
puts "clock: $wide_nets hand-built trunk nets on the wide rule $trunk_ndr"

# The lanes' clock pins are short M5 shapes on their south and north edges, across the lanes' first
# reserved M6 track. The router reached some of them through a via from M6, whose metal lay on
# that track, so M6 is closed over each pin and the lane buffer's wire comes in on M5.
set pin_keepout [ord::microns_to_dbu $lane_pin_keepout]
foreach pin [concat $lane_pins $ring_pins] {
    set box [$pin getBBox]
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M6] \
        [expr {[$box xMin] - $pin_keepout}] [expr {[$box yMin] - $pin_keepout}] \
        [expr {[$box xMax] + $pin_keepout}] [expr {[$box yMax] + $pin_keepout}]
}

# trees below the roots
# The tree builder also clones the driver of a root net whose registers lie far apart, unless that
# driver is fixed. A copy of a root buffer hangs on the root's input, outside the delay chain that
# is grown in front of the root later, and its net gets no tree: the ring registers' root was
# split that way, with 275 of its 277 registers on an unbuffered copy. The roots are therefore held
# in place while the trees are built.
detailed_placement
set root_buffers [concat [lmap entry $roots {lindex $entry 0}] \
    [lmap kind [dict keys $ring_groups] {$block findInst ring_clock_$kind}]]
foreach buffer $root_buffers {
    $buffer setPlacementStatus FIRM
}
# Escaped names must reach the tree builder as they stand, so the list is joined, not quoted.
clock_tree_synthesis -clk_nets [join [lmap net [concat $group_nets $gated_nets] {$net getName}]] \
    -buf_list $cts_buffers -root_buf $clock_trunk_buffer -sink_clustering_enable -balance_levels \
    -apply_ndr none \
    -dont_use_dummy_load

# The tree builder clones a gate whose registers lie far apart, and leaves the copy's clock and
# supply pins open when the gate's own clock net is one of the roots. Each copy is put on its
# original's clock net here.
foreach inst [$block getInsts] {
    if {![is_gate $inst] || [[$inst findITerm CLK] getNet] ne "NULL"} continue
    if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original]} {
        error "clock: gate [$inst getName] has no clock"
    }
    [$inst findITerm CLK] connect [[[$block findInst $original] findITerm CLK] getNet]
    puts "clock: cloned gate [$inst getName] joined to its original's clock"
}
foreach inst [$block getInsts] {
    if {[string match clone_* [$inst getName]] && ![is_gate $inst]} {
        error "clock: the tree builder copied [$inst getName]"
    }
}
foreach buffer $root_buffers {
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# far sinks
# A few of the tree builder's nets reach sinks hundreds of microns apart (the ring's reset
# synchronizer beside the ring stop, the lanes' ring_clk pins four to a net), at up to 230 ps of
# clock slew. A group of sinks that stands more than 40 um from the rest gets a copy of the
# net's buffer beside it, on the buffer's own input.
set far_gap [ord::microns_to_dbu 40]
set copies 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set leaves 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend sinks [list [lindex [$iterm getAvgXY] 1] $iterm]
            set master [[$iterm getInst] getMaster]
            if {[$master getType] eq "BLOCK" || ([$master isSequential] && ![is_gate [$iterm getInst]])} {
                incr leaves
            }
        }
    }
    if {$driver eq "" || !$leaves || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set groups_far {}
    set group {}
    set last ""
    foreach entry [lsort -integer -index 0 $sinks] {
        lassign $entry x iterm
        if {$last ne "" && $x - $last > $far_gap} {
            lappend groups_far $group
            set group {}
        }
        lappend group $iterm
        set last $x
    }
    lappend groups_far $group
    if {[llength $groups_far] < 2} continue
    set driver_x [lindex [$driver getAvgXY] 1]
    set nearest [lindex [lsort -command [list apply {{x a b} {
        expr {abs([lindex [centroid $a] 0] - $x) - abs([lindex [centroid $b] 0] - $x)}
    }} $driver_x] $groups_far] 0]
    set buffer [$driver getInst]
    foreach group $groups_far {
        if {$group eq $nearest} continue
        lassign [centroid $group] x y
        set copy [clock_branch [$buffer getName]_far$copies [[$buffer getMaster] getName] $x $y $group]
        [$copy findITerm A] connect [[$buffer findITerm A] getNet]
        incr copies
    }
}
puts "clock: $copies copies of tree buffers beside far sinks"

# long wires
# The ring's lane root stands by the ring_clk pin, and the tree builder put the first buffer under
# it among the lanes' ring_clk pins, 400 um east, at 460 ps of slew on the routes. A clock net
# whose one load stands more than 250 um from its driver gets a repeater every 200 um.
set long_wire [ord::microns_to_dbu 250]
set repeater_step [ord::microns_to_dbu 200]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] != 1} continue
    lassign [$driver getAvgXY] found x1 y1
    lassign [[lindex $loads 0] getAvgXY] found x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$length <= $long_wire} continue
    set count [expr {$length / $repeater_step}]
    set load [lindex $loads 0]
    for {set i $count} {$i >= 1} {incr i -1} {
        set repeater [clock_branch [[$driver getInst] getName]_repeater$i $clock_trunk_buffer \
            [expr {$x1 + ($x2 - $x1) * $i / ($count + 1)}] [expr {$y1 + ($y2 - $y1) * $i / ($count + 1)}] \
            [list $load]]
        set load [$repeater findITerm A]
        $load connect $net
    }
    puts "clock: $count repeaters on [$net getName]"
}
detailed_placement

set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
estimate_parasitics -placement

# arrivals
# The lanes' own spread comes from the shortest and longest clock paths of their views.
proc report_arrivals {report} {
    global lane_pins lane_latency lane_shortest lane_longest port_registers clock_net
    set top [clock_pin_arrivals $clock_net 0]
    set ports {}
    foreach inst $port_registers {
        if {![is_gate $inst]} {
            lappend ports [clock_arrival [$inst getName]/CLK]
        }
    }
    set pins [lmap pin $lane_pins {clock_arrival [[$pin getInst] getName]/clk}]
    set lanes [lmap arrival $pins {expr {$arrival + $lane_latency}}]
    set lane_ends [list [expr {[tcl::mathfunc::min {*}$pins] + $lane_shortest}] \
        [expr {[tcl::mathfunc::max {*}$pins] + $lane_longest}]]
    set channel [open $report w]
    puts $channel [format "%-28s %8s %8s %8s %6s" clk min_ps mean_ps max_ps count]
    foreach {name values} [list "top registers" $top "port registers" $ports "lane registers" $lanes \
        "all" [concat $top $lanes] "lane registers, own spread" $lane_ends "all, lanes' own spread" \
        [concat $top $lane_ends]] {
        puts $channel [format "%-28s %8.1f %8.1f %8.1f %6d" $name [tcl::mathfunc::min {*}$values] \
            [average $values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
    puts $channel [format "lane insertion taken as %.1f ps (%.1f to %.1f ps)" $lane_latency $lane_shortest \
        $lane_longest]
    close $channel
}

proc report_ring_arrivals {report} {
    global ring_pins ring_latency ring_top
    set top [clock_pin_arrivals [[$ring_top findITerm Y] getNet] 0]
    set pins [lmap pin $ring_pins {clock_arrival [[$pin getInst] getName]/ring_clk}]
    set lanes [lmap arrival $pins {expr {$arrival + $ring_latency}}]
    set channel [open $report w]
    puts $channel [format "%-28s %8s %8s %8s %6s" ring_clk min_ps mean_ps max_ps count]
    foreach {name values} [list "top registers" $top "lane pins" $pins "lane registers" $lanes] {
        puts $channel [format "%-28s %8.1f %8.1f %8.1f %6d" $name [tcl::mathfunc::min {*}$values] \
            [average $values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
    close $channel
}

# balance
# Each root gets a chain of delay buffers from its tap, so that the top's registers meet the lane
# registers' arrival (the lane pin's arrival plus the lane's own insertion delay). Chains grow in
# rounds from the measured shortfall, until the mean of each root's registers is within the
# tolerance of its target.
proc clock_pin_arrivals {net {lanes 1}} {
    set values {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
            lappend values {*}[clock_pin_arrivals [[$inst findITerm GCLK] getNet] $lanes]
        } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
            if {$lanes} {
                lappend values [clock_arrival [$inst getName]/[[$iterm getMTerm] getName]]
            }
        } elseif {[[$inst getMaster] isSequential]} {
            lappend values [clock_arrival [$inst getName]/[[$iterm getMTerm] getName]]
        } elseif {[$inst findITerm Y] ne "NULL"} {
            lappend values {*}[clock_pin_arrivals [[$inst findITerm Y] getNet] $lanes]
        }
    }
    return $values
}

proc lane_clock_latency {liberty pin_name planned {which mean}} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set pin [string range $text [string first "pin(\"$pin_name\")" $text] end]
    regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $pin -> shortest
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $pin -> longest
    # A view of a lane without a clock tree gives 0 on its shortest path, and then the planned
    # figure stands in.
    if {![info exists shortest] || $shortest == 0} {
        return $planned
    }
    return [dict get [dict create shortest $shortest longest $longest mean [expr {($shortest + $longest) / 2}]] $which]
}

# An entry is a name, the net the chain starts from, the input that the chain drives, the net
# whose registers are measured, and the target. The head is the input now on the source net.
# Every entry is measured again in every round, because chains added later in the same strip
# move its buffers and lengthen its source wire: measured only until it first met its target, a
# north strip root came out 60 ps late. A chain that has overshot loses its buffer at the source
# end.
proc balance {entries} {
    global balance_rounds delay_buffer_ps clock_delay_buffer delay_buffer_step chain_tolerance_ps
    set step [ord::microns_to_dbu $delay_buffer_step]
    set heads [dict create]
    set chains [dict create]
    foreach entry $entries {
        lassign $entry name source input measured target
        dict set heads $name $input
        dict set chains $name 0
    }
    for {set round 0} {$round < $balance_rounds} {incr round} {
        set changed 0
        foreach entry $entries {
            lassign $entry name source input measured target
            set values [clock_pin_arrivals $measured]
            set shortfall [expr {$target - [average $values]}]
            set head [dict get $heads $name]

            # New buffers go between the source and the head of the chain, beside the head, so
            # that the source's strong driver takes any long wire. A small delay buffer at the end
            # of a long wire would make a branch whose delay is mostly wire, which scales from SS
            # to FF unlike the rest of the tree. They stand a step to either side of the head in
            # turn, so that each link spans several routing cells: two buffers side by side made a
            # net that the router kept on M2 to M5, against the clock layer rule.
            if {$shortfall > $chain_tolerance_ps} {
                set count [expr {max(1, int($shortfall / $delay_buffer_ps))}]
                puts [format "clock: round %d %-36s %6.1f to %6.1f ps, %d more delay buffers" $round $name \
                    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $count]
                lassign [[$head getInst] getLocation] x y
                set load $head
                for {set i $count} {$i >= 1} {incr i -1} {
                    set side [expr {([dict get $chains $name] + $i) % 2 ? 1 : -1}]
                    set buffer [clock_branch ${name}_delay${round}_$i $clock_delay_buffer \
                        [expr {$x + $side * $step}] $y [list $load]]
                    set load [$buffer findITerm A]
                    $load connect $source
                }
                dict set heads $name $load
                dict incr chains $name $count
                incr changed
            } elseif {$shortfall < -$chain_tolerance_ps && [dict get $chains $name] > 0} {
                puts [format "clock: round %d %-36s %6.1f to %6.1f ps, one delay buffer fewer" $round $name \
                    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
                set buffer [$head getInst]
                set output [[$buffer findITerm Y] getNet]
                foreach iterm [$output getITerms] {
                    if {[$iterm getIoType] eq "INPUT"} {
                        set load $iterm
                    }
                }
                odb::dbInst_destroy $buffer
                $load disconnect
                $load connect $source
                odb::dbNet_destroy $output
                dict set heads $name $load
                dict incr chains $name -1
                incr changed
            }
        }
        if {!$changed} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }
}

set lane_latency [lane_clock_latency $lane_view_dir/${lane_master}_SS.lib clk $lane_clock_latency_ps]
set lane_shortest [lane_clock_latency $lane_view_dir/${lane_master}_SS.lib clk $lane_clock_latency_ps shortest]
set lane_longest [lane_clock_latency $lane_view_dir/${lane_master}_SS.lib clk $lane_clock_latency_ps longest]

# lanes
# The lane pins are balanced by the H-tree itself. The top's gated registers hang four or five
# buffers below their tap and cannot come earlier, while a lane's registers hang two buffers and
# the lane's own tree below it, so every lane branch gets the same delay buffers, one a round and
# the same in each lane, until the lanes' mean register arrival (the pin's arrival plus the mean
# of the shortest and longest clock paths of the lane's view) reaches the latest root of the top.
# The top's registers, port registers included, are then aimed at that mean. The mean is also
# kept at or above a floor (setup.tcl), so that the stream ports' registers stand where the
# neighbours' fixed clock leaves their hold room, whatever the lane's own insertion delay.
proc lane_target {} {
    global lane_pins lane_latency
    set arrivals {}
    foreach pin $lane_pins {
        lappend arrivals [expr {[clock_arrival [[$pin getInst] getName]/clk] + $lane_latency}]
    }
    return $arrivals
}

set latest_root 0
foreach entry $roots {
    lassign $entry root tap late kind
    set latest_root [expr {max($latest_root, [average [clock_pin_arrivals [[$root findITerm Y] getNet]]])}]
}
set lane_heads [lmap pin $lane_pins {
    set driver [[[$pin getNet] getFirstOutput] getInst]
    $driver findITerm A
}]
set step [ord::microns_to_dbu $delay_buffer_step]
for {set stage 0} {$stage < $balance_rounds} {incr stage} {
    set lane_arrivals [lane_target]
    set latest_lane [expr {[tcl::mathfunc::max {*}$lane_arrivals] - $lane_latency + $lane_longest}]
    if {[average $lane_arrivals] >= max($latest_root - $chain_tolerance_ps, $register_floor_ps)
            || $latest_lane + $delay_buffer_ps > $insertion_limit_ps} {
        break
    }
    set side [expr {$stage % 2 ? 1 : -1}]
    set heads {}
    foreach head $lane_heads pin $lane_pins {
        lassign [[$head getInst] getLocation] x y
        set source [$head getNet]
        set buffer [clock_branch [[$pin getInst] getName]_clock_delay$stage $clock_delay_buffer \
            [expr {$x + $side * $step}] $y [list $head]]
        [$buffer findITerm A] connect $source
        lappend heads [$buffer findITerm A]
    }
    set lane_heads $heads
    detailed_placement
    estimate_parasitics -placement
}
set lane_arrivals [lane_target]
set register_target [average $lane_arrivals]
puts [format "clock: lane registers at %.1f to %.1f ps (lane insertion %.1f ps) after %d delay buffers a lane, latest root at %.1f ps" \
    [tcl::mathfunc::min {*}$lane_arrivals] [tcl::mathfunc::max {*}$lane_arrivals] $lane_latency $stage $latest_root]

set entries {}
foreach entry $roots {
    lassign $entry root tap late kind
    lappend entries [list [$root getName] [[$tap findITerm Y] getNet] [$root findITerm A] \
        [[$root findITerm Y] getNet] $register_target]
}
balance $entries
report_arrivals $report_dir/4_cts_clock_roots.txt

# single gates
# A gate whose registers still come out early gets a chain of its own in front of its clock pin.
# Late ones stay: joined straight to the tap they would hang long wires on it, which slowed every
# branch of that tap.
set entries {}
foreach entry $roots {
    lassign $entry root tap late kind
    if {$kind ne "gate"} continue
    foreach gate [gated_below [[$root findITerm Y] getNet]] {
        set values [clock_pin_arrivals [[$gate findITerm GCLK] getNet]]
        set clock_pin [$gate findITerm CLK]
        if {[average $values] < $register_target - $chain_tolerance_ps} {
            lappend entries [list [$gate getName]_clock [$clock_pin getNet] $clock_pin \
                [[$gate findITerm GCLK] getNet] $register_target]
        }
    }
}
estimate_parasitics -placement
balance $entries
report_arrivals $report_dir/4_cts_clock_gates.txt

# ring_clk
# The top's ring registers meet the lanes' ring registers in the same way.
set ring_latency [lane_clock_latency $lane_view_dir/${lane_master}_SS.lib ring_clk $ring_lane_clock_latency_ps]
set ring_arrivals [lmap pin $ring_pins {
    expr {[clock_arrival [[$pin getInst] getName]/ring_clk] + $ring_latency}
}]
set ring_target [average $ring_arrivals]
puts [format "clock: lane ring registers at %.1f to %.1f ps (lane insertion %.1f ps)" \
    [tcl::mathfunc::min {*}$ring_arrivals] [tcl::mathfunc::max {*}$ring_arrivals] $ring_latency]
set entries {}
foreach kind {register gate} {
    set root [$block findInst ring_clock_$kind]
    if {$root eq "NULL"} continue
    lappend entries [list ring_clock_$kind [[$ring_top findITerm Y] getNet] [$root findITerm A] \
        [[$root findITerm Y] getNet] $ring_target]
}
balance $entries
report_ring_arrivals $report_dir/4_cts_ring_clock.txt

detailed_placement
estimate_parasitics -placement

# Mixed nets would break the clock layer rule one way or the other: they are reported here.
set mixed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set tree 0
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[is_gate $inst] || ![[$inst getMaster] isSequential]} {
            incr tree
        } else {
            incr leaf
        }
    }
    if {$tree && $leaf} {
        set masters [lsort -unique [lmap iterm [$net getITerms] {
            expr {[is_gate [$iterm getInst]] || ![[[$iterm getInst] getMaster] isSequential] ? [[$iterm getInst] getName] : "register"}
        }]]
        puts "clock: net [$net getName] feeds both registers and tree cells: $masters"
        incr mixed
    }
}

# scan chains in tree order
# A chain is stitched by location before the tree exists, so most of its hops joined flops on
# different gates or roots. At FF the early and late derates then differ by 10% of the clock path
# below the point where the two flops' paths part, some 30 ps between roots, while the hop itself
# has about 40 ps. On top-8 and on the first tree of this flow, 3,800 such hops were under the
# hold margin and took most of 6,500 hold buffers, with their flops balanced to within 5 ps. Each
# chain keeps its flops and both ends, and its middle is put in the order of the clock tree (root,
# then every buffer and gate down to the leaf, then x within a leaf). Both ends stay, because the
# scan_in pin reaches the first flop through the port buffer that placement added.
proc clock_path_key {inst} {
    set names {}
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set names [linsert $names 0 [$net getName]]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return [join $names /]
}

# The flop whose SI a net reaches, directly or through the buffers that placement put on the port
# and on long nets. A register that drives much functional logic reaches its chain's next flop
# through the placer's buffer tree: top-13's walk stopped after four levels at input_rst_n, so
# the report listed 340 of chain 40's 2,156 flops and the rest kept their placement order.
proc next_scan_flop {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDFH} $master]} {
                    return $inst
                }
                if {[regexp {^(BUF|INV)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

proc chain_flops {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {[set flop [next_scan_flop $net]] ne ""} {
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    return $flops
}

set channel [open $report_dir/scan_chains.txt w]
puts $channel [format "%-6s %-9s %7s  %s" chain clock flops ends]
set listing {}
dict for {clock indices} $scan_chains {
    foreach index $indices {
        set flops [chain_flops $index]
        set units {}
        for {set i 0} {$i < [llength $flops]} {incr i} {
            set inst [lindex $flops $i]
            set unit [list $inst]
            if {[regexp {(^|\.)stage1(\\?\[\d+\\?\])?$} [$inst getName]]} {
                incr i
                lappend unit [lindex $flops $i]
            }
            lappend units $unit
        }
        set keyed {}
        foreach unit [lrange $units 1 end-1] {
            set inst [lindex $unit 0]
            lappend keyed [list [clock_path_key $inst] [lindex [$inst getLocation] 0] $unit]
        }
        set keyed [lsort -index 0 [lsort -integer -index 1 $keyed]]
        set order [concat [lindex $units 0] {*}[lmap entry $keyed {lindex $entry 2}] [lindex $units end]]
        if {[llength $order] != [llength $flops]} {
            error "clock: chain $index lost flops in its new order"
        }
        set previous [[[lindex $order 0] findITerm QN] getNet]
        foreach inst [lrange $order 1 end] {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        puts $channel [format "%-6d %-9s %7d  %s ... %s" $index $clock [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
        lappend listing $index $order
    }
}
foreach {index order} $listing {
    puts $channel "\nchain $index"
    foreach inst $order {
        puts $channel "  [$inst getName]"
    }
}
close $channel

# The port budgets count from the registers' mean arrival, which the SDC looks up when it is read,
# so it is read again on the finished tree.
estimate_parasitics -placement
read_sdc constraints/$design/func.sdc
report_arrivals $report_dir/4_cts_clock_before_repair.txt

# The tree's buffers stay as built through the repairs below, which would otherwise size or swap
# them on clock gating paths. The gates stay free: a gate that may not be touched takes its
# enable net with it, and repair_design stops on that net (RSZ-3006).
foreach inst [$block getInsts] {
    if {[is_gate $inst]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            $inst setDoNotTouch 1
        }
    }
}

# test pins
# Repair leaves nets under case analysis alone, and the tree's gate copies add loads to test_mode,
# so test_mode and scan_en are freed while the slew is repaired.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# timing repair
# Setup is repaired at SS, and hold at SS and FF with a margin, on the propagated tree.
# The SDC gives the neighbours' clock its SS latency as the maximum and its FF latency as the
# minimum. A setup check captures on the minimum and a hold check on the maximum, so with both
# corners in one session the stream outputs would read some 170 ps of false misses either way.
# Sign-off times each corner alone, so setup is repaired with the SS figure alone, and hold with
# the FF figure alone. The outputs arrive later at SS, so the FF figure costs that corner's hold
# nothing. The inputs are left out of that hold repair: the FF figure would launch them 170 ps
# early at SS, and their hold against the neighbours is met by a wide margin at FF.
set neighbour_clock [get_clocks neighbour_clk]
set_clock_latency [dict get $neighbour_latency SS] $neighbour_clock
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
set_false_path -hold -from $neighbour_clock
set_clock_latency [dict get $neighbour_latency FF] $neighbour_clock
# Every scan hop between two roots needs its own hold buffer, far more than the default share.
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent

# The repair stops short on a few stream outputs (RSZ-0064). Each of them gets buffers in front
# of its port, one for every 10 ps that it misses its margin by, which is less than a buffer
# gives at FF. The outputs keep a wider margin than the rest: with 10 ps here and at global
# route, six of them still missed the neighbours' hold by up to 3.6 ps at sign-off on top-8.
set mended 0
set hold_master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
foreach port [get_ports $stream_output_ports] {
    set path_end [lindex [find_timing_paths -path_delay min -to $port -sort_by_slack] 0]
    if {$path_end eq "" || [get_property $path_end slack] >= $output_hold_margin_ps} continue
    set slack [get_property $path_end slack]
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    for {set i 0} {$i < ceil(($output_hold_margin_ps - $slack) / 10.0)} {incr i} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set buffer [odb::dbInst_create [ord::get_db_block] $hold_master output_hold_$mended]
        $buffer setLocation {*}[lrange [$driver getAvgXY] 1 2]
        $buffer setPlacementStatus PLACED
        set link [odb::dbNet_create [ord::get_db_block] output_hold_${mended}_net]
        $driver disconnect
        $driver connect $link
        [$buffer findITerm [lindex $buffer_cell 1]] connect $link
        [$buffer findITerm [lindex $buffer_cell 2]] connect $net
        incr mended
    }
}
puts "clock: $mended hold buffers in front of stream outputs"
detailed_placement
estimate_parasitics -placement

# A search frees the paths of the one before, so each is read before the next.
set worst [lindex [find_timing_paths -path_delay min -to $neighbour_clock] 0]
set slack [get_property $worst slack]
set pin [get_full_name [get_property $worst endpoint]]
set missed [llength [find_timing_paths -path_delay min -to $neighbour_clock -slack_max 0 -group_path_count 1000]]
set channel [open $report_dir/4_cts_neighbour_hold.txt w]
puts $channel [format "stream outputs against neighbour_clk at %s ps: worst hold %.1f ps at %s, %d under 0" \
    [dict get $neighbour_latency FF] $slack $pin $missed]
close $channel

# The stage's own reports take the SS figure, and leave the neighbours' hold to the report above.
set_clock_latency [dict get $neighbour_latency SS] $neighbour_clock
set_false_path -hold -to $neighbour_clock
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_arrivals $report_dir/4_cts_clock.txt
report_ring_arrivals $report_dir/4_cts_ring_clock.txt
global_connect
report_stage_timing $design 4_cts
report_worst_paths $report_dir/4_cts_paths.txt 20
report_design_area

save_stage $design 4_cts
