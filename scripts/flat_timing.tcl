# Flat timing of dvu with every lane read as its own netlist and parasitics, one corner a session

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set level [setting LEVEL dvu]
set mode [setting MODE func]
set corner [setting CORNER SS]
set checks [setting CHECKS timing]
set ideal_clocks [setting IDEAL_CLOCKS 0]
set inputs_dir [setting INPUTS build/timing/inputs]
set lane_netlist $inputs_dir/dvu_lane.v
set lane_spef $inputs_dir/dvu_lane_$corner.spef
set top_netlist $inputs_dir/dvu.v
set top_spef $inputs_dir/dvu_$corner.spef

# inputs
# The SEQ views come from build/timing/lib, where the clock gates' conditional arcs are made
# plain. With ENA or SE held at 1 the kit's arcs pass no rising edge, and the gated registers
# would go untimed.
source flow/lib/kit.tcl
set libraries {}
foreach file [concat [liberty_files $corner] $macro_libs] {
    if {[string match *_SEQ_* $file]} {
        set file build/timing/lib/[file tail $file]
    }
    lappend libraries $file
}
set inputs [list $lane_netlist $lane_spef]
if {$level eq "dvu"} {
    lappend inputs $top_netlist $top_spef
}
set missing 0
foreach file [concat $libraries $inputs constraints/$level/$mode.sdc] {
    if {![file readable $file]} {
        puts "cannot read $file"
        incr missing
    }
}
if {$missing} {
    puts "FLAT_TIMING FAIL: $missing inputs missing ($level, $mode, $corner)"
    exit 1
}

foreach file $libraries {
    read_liberty $file
}
read_verilog $lane_netlist
if {$level eq "dvu"} {
    read_verilog $top_netlist
}
link_design $level

# parasitics
# Each file is read with its own hierarchy divider. A lane's parasitics go on every copy.
proc read_parasitics {file args} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef {*}$args $file
    sta::set_path_divider /
}
set lanes {}
if {$level eq "dvu"} {
    set lanes [get_cells -filter "ref_name == dvu_lane" *]
    if {![llength $lanes]} {
        puts "FLAT_TIMING FAIL: $top_netlist instantiates no dvu_lane"
        exit 1
    }
    read_parasitics $top_spef
    foreach lane $lanes {
        read_parasitics $lane_spef -path [get_full_name $lane]
    }
} else {
    read_parasitics $lane_spef
}

# constraints
# The SDC picks the neighbours' clock latency by SIGNOFF_CORNER, as in a sign-off session.
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner] {
    set ::$name $value
    set ::env($name) $value
}
if {!$ideal_clocks} {
    set ::clock_tree_built 1
}
source constraints/$level/$mode.sdc
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The top's SDC sees no SRAM, so the lane's doubled derate on the macro is repeated here.
if {$level eq "dvu"} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}

set lane_names [lmap lane $lanes {get_full_name $lane}]
set clocks [expr {$ideal_clocks ? "ideal" : "propagated"}]
puts "$level, $mode mode, $corner, clocks $clocks, [llength $lanes] lanes"
puts "inputs: [join $inputs {, }]"

# Every driver with a load must be annotated, across the lane boundaries too.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial {}
set list unannotated
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ partially} $line]} {
        set list partial
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        set driver [concat [get_ports -quiet $name] [get_pins -quiet $name]]
        if {![llength $driver] || [llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
            lappend $list $name
        }
    }
}
puts "parasitics: [llength $unannotated] loaded drivers unannotated, [llength $partial] partially"
if {[llength $unannotated] || [llength $partial]} {
    puts [join [lrange [concat $unannotated $partial] 0 19] \n]
    puts "FLAT_TIMING FAIL: parasitics incomplete ($mode, $corner)"
    exit 1
}

# The lane that holds a pin, or else the level
proc place_of {pin} {
    set name [get_full_name $pin]
    foreach lane $::lane_names {
        if {[string match $lane/* $name]} {
            return $lane
        }
    }
    return $::level
}

proc route_of {path_end} {
    set from [place_of [get_property $path_end startpoint]]
    set to [place_of [get_property $path_end endpoint]]
    expr {$from eq $to ? $from : "$from > $to"}
}

set clock_tree_failed 0
if {"clocks" in $checks} {
    source scripts/clock_tree_report.tcl
}
if {"timing" ni $checks} {
    exit $clock_tree_failed
}

# slack, TNS and violators
# Setup is judged at the slow corner and hold at the slow and fast ones.
set judged [dict get {SS {max min} TT {} FF {min}} $corner]
set minimum_slack [setting MIN_SLACK_PS 0]
set failed 0
puts ""
puts [format "%-6s %10s %12s %10s" check worst_ps tns_ps violators]
foreach side $judged {
    set worst [worst_slack -$side]
    set tns [total_negative_slack -$side]
    set violators [llength [find_timing_paths -path_delay $side -slack_max $minimum_slack \
        -group_path_count 100000 -sort_by_slack]]
    set check [dict get {max setup min hold} $side]
    puts [format "%-6s %10.1f %12.1f %10d" $check $worst $tns $violators]
    if {$worst < $minimum_slack} {
        incr failed
    }
}

proc report_paths {title path_ends} {
    puts ""
    puts $title
    puts [format "%9s  %-22s %-50s %s" slack_ps where startpoint endpoint]
    foreach path_end [lrange $path_ends 0 9] {
        puts [format "%9.1f  %-22s %-50s %s" [get_property $path_end slack] [route_of $path_end] \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
    }
}

# worst paths, then the worst through a lane's ports
foreach side $judged {
    set check [dict get {max setup min hold} $side]
    report_paths "worst $check paths" \
        [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack]
    if {[llength $lanes]} {
        report_paths "worst $check paths across a lane boundary" \
            [find_timing_paths -path_delay $side -through [get_pins -of_objects $lanes] \
                -group_path_count 10 -sort_by_slack]
    }
}

# stream ports against the neighbours' clock
if {$level eq "dvu" && [llength [get_clocks -quiet neighbour_clk]]} {
    puts ""
    set latency [expr {$ideal_clocks ? "ideal" : "[dict get $neighbour_latency $corner] ps"}]
    puts "stream ports against neighbour_clk, latency $latency"
    puts [format "%-8s %-6s %9s  %s" ports check slack_ps pin]
    foreach {ports option} {inputs -from outputs -to} {
        foreach side $judged {
            set path_end [lindex [find_timing_paths $option [get_clocks neighbour_clk] -path_delay $side \
                -sort_by_slack] 0]
            if {$path_end eq ""} {
                puts [format "%-8s %-6s %9s" $ports [dict get {max setup min hold} $side] "no path"]
                continue
            }
            set pin [get_property $path_end [expr {$ports eq "inputs" ? "startpoint" : "endpoint"}]]
            puts [format "%-8s %-6s %9.1f  %s" $ports [dict get {max setup min hold} $side] \
                [get_property $path_end slack] [get_full_name $pin]]
        }
    }
}

puts ""
if {$failed} {
    puts "FLAT_TIMING FAIL: worst slack under $minimum_slack ps ($mode, $corner)"
    exit 1
}
puts "FLAT_TIMING PASS ($mode, $corner, [llength $judged] checks at or above $minimum_slack ps)"
exit $clock_tree_failed
