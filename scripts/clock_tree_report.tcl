# Clock insertion and spread over every register and SRAM clock pin, sourced by flat_timing.tcl

# We take each pin's arrival midway between early and late, as sign-off counts its clock latency,
# so the 5% derates cancel. Clock gates are no sinks and are left out.
set insertion_limit [setting INSERTION_LIMIT_PS 595]
set spread_limit [setting SPREAD_LIMIT_PS 100]
set clock_tree_failed 0
if {$ideal_clocks} {
    puts "CLOCK_TREE FAIL: clocks are ideal, so there is no tree to measure"
    set clock_tree_failed 1
    return
}
set latencies [::clock_arrival::latencies]

foreach clock {clk ring_clk} {
    puts ""
    if {![dict exists $latencies $clock]} {
        puts "clock tree, $clock: reaches no register"
        set clock_tree_failed 1
        continue
    }

    set arrivals {}
    set macro_pins 0
    dict for {pin corners} [dict get $latencies $clock] {
        set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
        dict lappend arrivals [place_of $pin] [list $time [get_full_name $pin]]
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
            incr macro_pins
        }
    }

    set all {}
    puts "clock tree, $clock: [dict size [dict get $latencies $clock]] register clock pins, $macro_pins of them on SRAMs"
    puts [format "%-10s %7s %8s %8s %8s %9s" group pins max_ps min_ps mean_ps spread_ps]
    foreach group [lsort -dictionary [dict keys $arrivals]] {
        set sorted [lsort -real -index 0 [dict get $arrivals $group]]
        set times [lmap entry $sorted {lindex $entry 0}]
        set all [concat $all $sorted]
        puts [format "%-10s %7d %8.1f %8.1f %8.1f %9.1f" $group [llength $times] [lindex $times end] \
            [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [expr {[lindex $times end] - [lindex $times 0]}]]
    }

    set all [lsort -real -index 0 $all]
    set times [lmap entry $all {lindex $entry 0}]
    set latest [lindex $times end]
    set spread [expr {$latest - [lindex $times 0]}]
    puts [format "%-10s %7d %8.1f %8.1f %8.1f %9.1f" all [llength $times] $latest [lindex $times 0] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $spread]
    foreach entry [lrange $all end-2 end] {
        puts [format "latest    %8.1f  %s" {*}$entry]
    }
    foreach entry [lrange $all 0 2] {
        puts [format "earliest  %8.1f  %s" {*}$entry]
    }

    # Only the core clock has limits, and only across the whole block.
    if {$clock eq "clk" && $level eq "dvu"} {
        if {!$macro_pins} {
            puts "CLOCK_TREE FAIL: clk reaches no SRAM clock pin"
            set clock_tree_failed 1
        } elseif {$latest > $insertion_limit || $spread > $spread_limit} {
            puts [format "CLOCK_TREE FAIL: clk insertion %.1f ps (at most %s), spread %.1f ps (at most %s) at %s" \
                $latest $insertion_limit $spread $spread_limit $corner]
            set clock_tree_failed 1
        } else {
            puts [format "CLOCK_TREE PASS: clk insertion %.1f ps, spread %.1f ps at %s" $latest $spread $corner]
        }
    }
}
