# dvu clock trees: an H-tree from clk to the lanes, trees for the top's own registers below it, ring_clk's tree, and repair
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

# A chain ends within half a delay buffer's count of its target, so the port registers aim that
# far below their arrival and none passes it. A tighter band made the single gates' chains swing
# to and fro in the crowded centre of the south strip.
set chain_tolerance_ps [expr {$delay_buffer_ps / 2}]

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
# The stream ports' first and last registers, found through the port buffers and inverters. They
# are clocked at the late end of the tree, where the neighbours clock theirs.
proc registers_beside {net direction depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne $direction} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend found $inst
            continue
        }
        if {$depth == 0} continue
        set other [expr {$direction eq "INPUT" ? "OUTPUT" : "INPUT"}]
        foreach next [$inst getITerms] {
            if {[$next getIoType] eq $other && [$next getSigType] eq "SIGNAL" && [$next getNet] ne "NULL"} {
                lappend found {*}[registers_beside [$next getNet] $direction [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $stream_input_ports {
        if {[string match $pattern $name]} {
            lappend port_registers {*}[registers_beside [$bterm getNet] INPUT $port_register_depth]
        }
    }
    foreach pattern $stream_output_ports {
        if {[string match $pattern $name]} {
            lappend port_registers {*}[registers_beside [$bterm getNet] OUTPUT $port_register_depth]
        }
    }
}
set port_registers [lsort -unique $port_registers]
puts "clock: [llength $port_registers] stream port registers"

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
# down to one tap under each lane pin. Every path from the root to a pin has the same length. Each
# tap drives the lane pin through a buffer of its own, because the timer takes the lane pin for a
# register's clock pin, and a tap net that fed it would route as a leaf below M6.
set trunk_y [ord::microns_to_dbu $clock_trunk_y]
set taps {}
proc build_node {name pins parent_net} {
    global trunk_y taps clock_trunk_buffer
    set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set buffer [place_buffer $name $clock_trunk_buffer $x $trunk_y]
    [$buffer findITerm A] connect $parent_net
    set net [odb::dbNet_create [ord::get_db_block] ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    if {[llength $pins] == 1} {
        set pin [lindex $pins 0]
        lassign [$pin getAvgXY] found pin_x pin_y
        set driver [clock_branch ${name}_lane $clock_trunk_buffer $pin_x [expr {($trunk_y + $pin_y) / 2}] [list $pin]]
        [$driver findITerm A] connect $net
        lappend taps $buffer
        return
    }
    set half [expr {[llength $pins] / 2}]
    build_node ${name}0 [lrange $pins 0 [expr {$half - 1}]] $net
    build_node ${name}1 [lrange $pins $half end] $net
}
build_node clock_tree $lane_pins $clock_net
puts "clock: H-tree with [llength $taps] taps"

# The lanes' clock pins are short M5 shapes on their south edges, across the lanes' first
# reserved M6 track. The router reached some of them through a via from M6, whose metal lay on
# that track, so M6 is closed over each pin and the tap buffer's wire comes in on M5 from below.
set pin_keepout [ord::microns_to_dbu $lane_pin_keepout]
foreach pin $lane_pins {
    set box [$pin getBBox]
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M6] \
        [expr {[$box xMin] - $pin_keepout}] [expr {[$box yMin] - $pin_keepout}] \
        [expr {[$box xMax] + $pin_keepout}] [expr {[$box yMax] + $pin_keepout}]
}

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

# ring_clk
# The ring runs at 20 ns, so its tree is the stock one below three roots beside the ring_clk pin:
# the lanes' ring_clk pins, the ring registers and the ring gates.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_groups [dict create]
foreach iterm [$ring_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        dict lappend ring_groups lane $iterm
    } elseif {[is_gate $inst]} {
        dict lappend ring_groups gate $iterm
    } else {
        dict lappend ring_groups register $iterm
    }
}
set ring_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_x [expr {[$ring_box xMax] + [ord::microns_to_dbu 2]}]
set ring_y [$ring_box yMin]
dict for {kind loads} $ring_groups {
    set root [clock_branch ring_clock_$kind $clock_trunk_buffer $ring_x $ring_y $loads]
    [$root findITerm A] connect $ring_net
    lappend group_nets [[$root findITerm Y] getNet]
    puts [format "clock: %-28s %5d loads" ring_clock_$kind [llength $loads]]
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
# balance
# Each root gets a chain of delay buffers from its tap, so that the top's registers meet the lane
# registers' arrival (the lane pin's arrival plus the lane's own insertion delay), and the port
# registers meet theirs. Chains grow in rounds from the measured shortfall, until the latest of each
# root's registers is within half a buffer's delay of its target.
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
            set shortfall [expr {$target - [tcl::mathfunc::max {*}$values]}]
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
# Each lane pin gets a chain as well, so that the lane's latest register (its pin's arrival plus the
# longest clock path of its view) comes out where the port registers aim. The views of the routed
# lane-14 give 174.0 to 253.5 ps inside the lane, some 60 ps less than those of its global route,
# and without chains the lanes' registers arrived about 80 ps before the port registers (tree stage
# of run top-8, first attempt).
set lane_entries {}
foreach pin $lane_pins {
    set net [$pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "clock: no driver on the clock pin of [[$pin getInst] getName]"
    }
    lappend lane_entries [list [$driver getName] [[$driver findITerm A] getNet] [$driver findITerm A] $net \
        [expr {$port_register_arrival_ps - $chain_tolerance_ps - $lane_longest}]]
}
balance $lane_entries

set lane_arrivals {}
foreach pin $lane_pins {
    lappend lane_arrivals [expr {[clock_arrival [[$pin getInst] getName]/clk] + $lane_latency}]
}
set register_target [average $lane_arrivals]
puts [format "clock: lane registers at %.1f to %.1f ps (lane insertion %.1f ps)" \
    [tcl::mathfunc::min {*}$lane_arrivals] [tcl::mathfunc::max {*}$lane_arrivals] $lane_latency]

set entries {}
foreach entry $roots {
    lassign $entry root tap late kind
    lappend entries [list [$root getName] [[$tap findITerm Y] getNet] [$root findITerm A] \
        [[$root findITerm Y] getNet] [expr {$late ? ($port_register_arrival_ps - $chain_tolerance_ps) : $register_target}]]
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
    set target [expr {$late ? ($port_register_arrival_ps - $chain_tolerance_ps) : $register_target}]
    foreach gate [gated_below [[$root findITerm Y] getNet]] {
        set values [clock_pin_arrivals [[$gate findITerm GCLK] getNet]]
        set clock_pin [$gate findITerm CLK]
        if {[tcl::mathfunc::max {*}$values] < $target - $chain_tolerance_ps} {
            lappend entries [list [$gate getName]_clock [$clock_pin getNet] $clock_pin \
                [[$gate findITerm GCLK] getNet] $target]
        }
    }
}
estimate_parasitics -placement
balance $entries
report_arrivals $report_dir/4_cts_clock_gates.txt

# ring_clk
# The ring's registers meet its lanes' registers in the same way, from the ring_clk pin.
set ring_latency [lane_clock_latency $lane_view_dir/${lane_master}_SS.lib ring_clk $ring_lane_clock_latency_ps]
set ring_arrivals [lmap pin [dict get $ring_groups lane] {
    expr {[clock_arrival [[$pin getInst] getName]/ring_clk] + $ring_latency}
}]
set ring_target [average $ring_arrivals]
set entries {}
foreach kind {register gate} {
    set root [$block findInst ring_clock_$kind]
    if {$root eq "NULL"} continue
    lappend entries [list ring_clock_$kind $ring_net [$root findITerm A] [[$root findITerm Y] getNet] $ring_target]
}
balance $entries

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

# The port budgets count from the registers' mean arrival, which the SDC looks up when it is read,
# so it is read again on the finished tree.
estimate_parasitics -placement
read_sdc constraints/$design/func.sdc
report_arrivals $report_dir/4_cts_clock_before_repair.txt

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
# of its port, one for every 10 ps that it misses the margin by, which is less than a buffer
# gives at FF.
set mended 0
set hold_master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
foreach port [get_ports $stream_output_ports] {
    set path_end [lindex [find_timing_paths -path_delay min -to $port -sort_by_slack] 0]
    if {$path_end eq "" || [get_property $path_end slack] >= $hold_margin_ps} continue
    set slack [get_property $path_end slack]
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    for {set i 0} {$i < ceil(($hold_margin_ps - $slack) / 10.0)} {incr i} {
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
report_stage_timing $design 4_cts
report_worst_paths $report_dir/4_cts_paths.txt 20
report_design_area

save_stage $design 4_cts
