# dvu final database: filler, supply connections, netlist, parasitics and the bump points
source flow/lib/flow.tcl
source flow/dvu/setup.tcl
source build/rules/rules.tcl

set_thread_count $thread_count
open_stage $design 5_7_eco SS
read_liberty $lane_view_dir/${lane_master}_SS.lib
set report_dir build/$design/reports

# filler
# Plain filler only: it carries the rails and nothing else, so it cannot meet the routed wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage $design 6_final
write_verilog -remove_cells $filler_cells build/$design/6_final.v

# bump points
set bump_file build/$design/power_sources.toml
source scripts/bump_points.tcl

# parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$design/6_final.spef

# report at SS, as sign-off reads it
# The extraction reaches the timer only through the SPEF. Without it the tree lost its wires, our
# registers came some 150 ps early against the neighbours' fixed clock, and this report read
# -158.5 ps on m_axis_tready into u_output_fifo.count[1] where sign-off read -1.0 ps (top-8). The
# neighbours' clock takes its SS latency alone, as in a sign-off session at SS: the SDC's pair
# captured the stream outputs at the FF figure.
read_spef build/$design/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
set_clock_latency [dict get $neighbour_latency SS] [get_clocks neighbour_clk]
report_stage_timing $design 6_final
report_worst_paths $report_dir/6_final_paths.txt 20
