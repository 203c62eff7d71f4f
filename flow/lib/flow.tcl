# Procs shared by the OpenROAD stages of every level

source flow/lib/kit.tcl

proc read_views {corners} {
    global tech_lef cell_lefs macro_lefs macro_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_libraries $corners
}

# With one corner we leave OpenSTA's default corner alone, so reports carry no corner names.
proc read_libraries {corners} {
    global macro_libs platform_dir
    source $platform_dir/liberty_suppressions.tcl
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [concat [liberty_files $corner] $macro_libs] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib [concat [liberty_files $corners] $macro_libs] {
            read_liberty $lib
        }
    }
}

proc open_stage {level stage corners} {
    read_db build/$level/$stage.odb
    read_libraries $corners
}

# Threads of a detailed route. The router's workers run in fixed batches, so a route gives the
# same database on any thread count (the lane's first iteration from lane-16's global route was
# the same on 7 and 8 threads, runs/threads.rst); the other stages keep thread_count, pinned.
# ROUTE_THREADS overrides route_thread_count for a run beside others.
proc route_threads {} {
    global route_thread_count
    if {[info exists ::env(ROUTE_THREADS)]} {
        return $::env(ROUTE_THREADS)
    }
    return $route_thread_count
}

# A clock's setup or hold uncertainty as an SDC file sets it with set_clock_uncertainty.
proc sdc_clock_uncertainty {sdc kind clock} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set pattern "set_clock_uncertainty -$kind (\\S+) \\\[get_clocks $clock\\\]"
    if {![regexp $pattern $text match value]} {
        error "sdc_clock_uncertainty: $sdc sets no $kind uncertainty on $clock"
    }
    return $value
}

proc save_stage {level stage} {
    write_db build/$level/$stage.odb
    write_def build/$level/$stage.def
}

proc report_stage_timing {level stage} {
    set report build/$level/reports/${stage}_timing.txt
    file mkdir [file dirname $report]
    tee -file $report {report_worst_slack -max}
    tee -append -file $report {report_tns}
    tee -append -file $report {report_worst_slack -min}
    tee -append -file $report {report_checks -path_delay max -group_path_count 10 \
        -fields {slew cap input_pins fanout} -digits 1}
    tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# Padding and routing layers from the manufacturability rules. Neither is kept in the database,
# so every stage that places or routes calls this.
proc apply_rules {level signal_layers} {
    global rule_padded_masters rule_padding_sites rule_clock_layers
    set_placement_padding -masters $rule_padded_masters \
        -left $rule_padding_sites -right $rule_padding_sites
    set_routing_layers -signal $signal_layers -clock [join $rule_clock_layers($level) -]
}

# edges: a dict from bottom, top, left or right to port patterns
proc place_pins_by_edge {edges horizontal_layer vertical_layer} {
    set block [ord::get_db_block]
    dict for {edge patterns} $edges {
        set names {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            foreach pattern $patterns {
                if {[string match $pattern [$bterm getName]]} {
                    lappend names [$bterm getName]
                    break
                }
            }
        }
        set_io_pin_constraint -pin_names $names -region $edge:*
    }
    place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer -min_distance 2 \
        -min_distance_in_tracks
}

# Slack, depth (cells after the launching flop, buffers included), start and end of the worst
# setup paths, one line each.
proc report_worst_paths {report count} {
    set channel [open $report w]
    puts $channel [format "%9s %5s  %-50s %s" slack_ps depth startpoint endpoint]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
        set start [get_property $path_end startpoint]
        set depth [expr {[get_property $start is_port] ? 0 : -1}]
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                incr depth
            }
        }
        puts $channel [format "%9.1f %5d  %-50s %s" [get_property $path_end slack] $depth \
            [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
    }
    close $channel
}
