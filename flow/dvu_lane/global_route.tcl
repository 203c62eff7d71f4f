# dvu_lane global route, and repair on its parasitics
source flow/lib/flow.tcl
source flow/dvu_lane/setup.tcl
source build/rules/rules.tcl

set_thread_count $thread_count
open_stage $design 4_cts {SS FF}
apply_rules $design $signal_layers
set report_dir build/$design/reports

# global route
# The route comes before the timing constraints are read. With them loaded, the global router gave
# the register tree's net clknet_1_0__leaf_clk_regs, which feeds only buffers, 40 horizontal guides
# on M4 in place of M6 (M6 was 3% used), and the detailed route left 20 trunk pieces on it (run
# lane-21); without them it kept them.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 30 -congestion_report_file $report_dir/5_1_congestion.rpt \
    -verbose

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
source flow/$design/flow.sdc
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# repair on routed parasitics
# Setup and hold are mended again on the global routes, with test_mode free for slew as before.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# The margins cover what detailed routing adds: on run lane-13 two nets came out 10% over their
# drivers' capacitance limit, and one clock gate enable 2.2 ps short of setup.
unset_case_analysis [get_ports test_mode]
repair_design -cap_margin $cap_margin_pct -slew_margin $slew_margin_pct
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -setup_margin $setup_margin_ps
# The SRAM clock pins take the clock's hold uncertainty plus route_hold_sram_extra_ps, so that the
# SRAM inputs are mended to that much more margin than the registers; setup keeps the clock's own.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_master"] \
    -filter "name == clk"]
if {[llength $sram_clock_pins] == 0} {
    error "global_route: no $macro_master clock pins"
}
set sram_hold_uncertainty [expr {[sdc_clock_uncertainty constraints/$design/func.sdc hold clk] \
    + $route_hold_sram_extra_ps}]
set_clock_uncertainty -setup [sdc_clock_uncertainty constraints/$design/func.sdc setup clk] $sram_clock_pins
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
puts "global_route: [llength $sram_clock_pins] SRAM clock pins at $sram_hold_uncertainty ps of hold uncertainty"
repair_timing -hold -hold_margin $route_hold_margin_ps
unset_clock_uncertainty -setup -hold $sram_clock_pins
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_after_repair.rpt

estimate_parasitics -global_routing
report_stage_timing $design 5_1_grt
write_db build/$design/5_1_grt.odb
