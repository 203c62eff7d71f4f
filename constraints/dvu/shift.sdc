# dvu scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 500 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk ring_clk}]
}

# The stream neighbours shift on the same tree as in functional mode, so their clock keeps its
# latency here.
create_clock -name neighbour_clk -period 10000
set_clock_uncertainty -setup 28 [get_clocks neighbour_clk]
set_clock_uncertainty -hold 8 [get_clocks neighbour_clk]
set neighbour_latency {SS 595 TT 489 FF 422}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    if {[info exists ::SIGNOFF_CORNER]} {
        set_clock_latency [dict get $neighbour_latency $::SIGNOFF_CORNER] [get_clocks neighbour_clk]
    } else {
        set_clock_latency -max [dict get $neighbour_latency SS] [get_clocks neighbour_clk]
        set_clock_latency -min [dict get $neighbour_latency FF] [get_clocks neighbour_clk]
    }
}

# test controls
# Shift holds both high: every flop takes its scan input, the clock gates are open and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets high while it shifts, as the scan shift simulation does.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# The tester drives and samples every port with half the shift period to spare.
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# clk: streams, south and north edges
set core_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast m_axis_tready}]
set core_out [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_input_delay {*}$core_edge -max 5000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 5000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# neighbour_clk: both streams, as in functional mode
set_input_delay -clock neighbour_clk -add_delay -max 5000 $core_in
set_input_delay -clock neighbour_clk -add_delay -min 0 $core_in
set_output_delay -clock neighbour_clk -add_delay -max 5000 $core_out
set_output_delay -clock neighbour_clk -add_delay -min 0 $core_out

# ring_clk: control ring, west edge
set_input_delay {*}$ring_edge -max 5000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_edge -max 5000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out[*]}]

# scan chains
# Chain n of lane i is on bit 5*i + n. Bits 4, 9 ... 39 are the lanes' ring chains and bit 43 is the
# top's own, so those belong to ring_clk.
set ring_chains {4 9 14 19 24 29 34 39 43}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < 44} {incr bit} {
    if {$bit in $ring_chains} {
        lappend ring_scan_in "scan_in\[$bit\]"
        lappend ring_scan_out "scan_out\[$bit\]"
    } else {
        lappend core_scan_in "scan_in\[$bit\]"
        lappend core_scan_out "scan_out\[$bit\]"
    }
}
set_input_delay {*}$core_edge -max 5000 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_edge -max 5000 [get_ports $ring_scan_in]
set_input_delay {*}$ring_edge -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_edge -max 5000 [get_ports $ring_scan_out]
set_output_delay {*}$ring_edge -min 0 [get_ports $ring_scan_out]

# clk and ring_clk crossings
# The shift clocks come from separate tester channels, so the functional crossings stay
# asynchronous. We keep the functional bound of one core period and drop hold.
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 938 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
