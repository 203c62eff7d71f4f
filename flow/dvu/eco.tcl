# dvu timing ECO on the routed database: setup and hold repaired on extracted parasitics with the
# lane's views as they stand, then placed and routed incrementally
#
# The top is placed and routed on the lane views at hand. Should those views be interim ones (from
# the lane's global route), the final views give other clock-to-output and setup times at the
# lane pins: on run top-6, repaired against the interim views, sign-off read -79.8 ps of hold at
# FF on 1,922 endpoints from the lanes' det_data into the merge buffers. This stage times the
# routed top with the views of LANE_VIEW_DIR, mends what misses, and routes only what changed.
source flow/lib/flow.tcl
source flow/dvu/setup.tcl
source build/rules/rules.tcl

set_thread_count $thread_count
open_stage $design 5_route {SS FF}
foreach corner {SS FF} {
    read_liberty -corner $corner $lane_view_dir/${lane_master}_$corner.lib
}
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
source $rc_tcl
set_wire_rc -clock -layers $rule_clock_layers($design)
set_dont_use $dont_use_cells
apply_rules $design $signal_layers
set report_dir build/$design/reports
set block [ord::get_db_block]

# parasitics of the routed wires
# The kit has one set of extraction rules, so one SPEF serves both corners. Nets that the repair
# changes are estimated from placement.
set spef build/$design/5_2_eco_before.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
estimate_parasitics -placement
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
file delete $spef

# The port budgets count from the registers' mean arrival, so the SDC is read again on these
# parasitics. Setup takes the neighbours' SS latency and hold their FF latency, without the
# stream inputs, as in the tree and global route stages.
read_sdc constraints/$design/func.sdc
set neighbour_clock [get_clocks neighbour_clk]
set_clock_latency [dict get $neighbour_latency SS] $neighbour_clock
set_false_path -hold -from $neighbour_clock

proc eco_report {title} {
    global neighbour_clock neighbour_latency
    set lines [list $title]
    set_clock_latency [dict get $neighbour_latency SS] $neighbour_clock
    foreach corner {SS FF} {
        set setup [lindex [find_timing_paths -path_delay max -corner $corner] 0]
        lappend lines [format "  setup at %s %8.1f ps  %s" $corner [get_property $setup slack] \
            [get_full_name [get_property $setup endpoint]]]
    }
    set_clock_latency [dict get $neighbour_latency FF] $neighbour_clock
    # A search frees the paths of the one before, so each is read before the next.
    foreach corner {SS FF} {
        set hold [lindex [find_timing_paths -path_delay min -corner $corner] 0]
        set slack [get_property $hold slack]
        set endpoint [get_full_name [get_property $hold endpoint]]
        set missed [llength [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]]
        lappend lines [format "  hold at %s  %8.1f ps  %s, %d endpoints under 0" $corner \
            $slack $endpoint $missed]
    }
    set_clock_latency [dict get $neighbour_latency SS] $neighbour_clock
    puts [join $lines \n]
    return [join $lines \n]
}
set before [eco_report "before the ECO (extracted)"]

# cells as routed
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

set_clock_latency [dict get $neighbour_latency FF] $neighbour_clock
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
set_clock_latency [dict get $neighbour_latency SS] $neighbour_clock
repair_timing -setup -sequence "sizeup,swap,buffer"

# Only new and resized cells move: every other cell is locked while they are legalized.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set removed 0
foreach name [dict keys $masters] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco: [llength $changed] cells new or resized, $removed removed"
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The nets of every new or resized cell lose their wires and are routed again.
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/5_2_eco_congestion.rpt
detailed_route -output_drc $report_dir/5_2_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]

# reports on the new routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$design/5_2_eco.spef
foreach corner {SS FF} {
    read_spef -corner $corner build/$design/5_2_eco.spef
}
file delete build/$design/5_2_eco.spef
read_sdc constraints/$design/func.sdc
set_false_path -hold -from $neighbour_clock
set after [eco_report "after the ECO (extracted)"]
set channel [open $report_dir/5_2_eco.txt w]
puts $channel "$before\n\n[llength $changed] cells new or resized, $removed removed, [dict size $nets] nets routed again\nrouter violations $violations\n\n$after"
close $channel

save_stage $design 5_2_eco
