# dvu_lane, functional mode (ps, fF)

# clocks
create_clock -name clk -period 938 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 500 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has one Liberty view for all corners, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# test controls
# test_mode and scan_en are low in operation. The flow reads this file without the sign-off mode
# set and leaves scan_en free, so that it repairs hold on the shift paths as well.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# port electrical
# Timing views of the lane must be written without these drivers, because write_timing_model
# folds a driver into every arc and the top level times its own.
set core_inputs [get_ports {cell_* det_credit rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {det_valid det_data* det_busy* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ring_inputs [get_ports {ring_in* ring_rst_n scan_in[4]}]
set ring_outputs [get_ports {ring_out* scan_out[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [concat $core_outputs $ring_outputs]

# port budgets
# Every lane port meets a register on both sides of the boundary, so a path across it is one wire
# between two flops. We give the top level 40% of the period on each side (375 ps at clk) and keep
# the rest for the lane's own buffers and wire.
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 375 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 375 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 8000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 8000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# clock crossing
# clk and ring_clk are asynchronous. Every functional path between them enters a dvu_bank_crossing:
# the request and acknowledge through dvu_sync pairs, and the held bank, which stays still while
# the request is high. One core period on each lets the bank settle before the synchronized
# request can capture it. The same bound holds scan_en, an input on clk, where it reaches the ring
# domain's scan flops. Hold does not apply between the two clocks.
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 938 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
