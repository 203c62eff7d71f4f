# dvu placement: scan chains, the top's cells around the fixed lanes, repair, legalization and timing at SS
source flow/lib/flow.tcl
source flow/dvu/setup.tcl
source build/rules/rules.tcl
source scripts/scan.tcl

set_thread_count $thread_count
open_stage $design 2_floorplan SS
read_liberty $lane_view_dir/${lane_master}_SS.lib
read_sdc constraints/$design/func.sdc
source $rc_tcl
set_dont_use $dont_use_cells
apply_rules $design $signal_layers
set report_dir build/$design/reports

# scan chains
# A quick placement without timing gives every flop a place, and the chains are stitched from it.
# With the spine regions of the floorplan it diverged (GPL-0307, which names the phi coefficient)
# at the default upper phi coefficient of 1.04, so both placements run at 1.03.
global_placement -density $place_density -max_phi_coef 1.03
stitch_scan_chains $scan_chains $scan_chain_limit $report_dir/scan_chains.txt

# global placement
# The timing-driven pass starts from the quick placement. Started afresh with the port bands in,
# it diverged (GPL-0307).
global_placement -timing_driven -skip_initial_place -density $place_density -max_phi_coef 1.03

# electrical repair
# Repair leaves nets under case analysis alone, so test_mode and scan_en are freed while it runs.
# As in the lane, a flow-only fanout limit makes it build them a tree rather than a string of
# large buffers.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
set_max_fanout $max_fanout [current_design]
buffer_ports
repair_design

# legalization and a second repair
# Repair drops some buffers over the lanes, where no row is, and legalization moves them up to
# tens of microns into a strip or channel. We repair slew again on the legal placement, then
# setup with the test pins held, and legalize the few new cells.
detailed_placement
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
check_placement -verbose
optimize_mirroring

# reports
estimate_parasitics -placement
report_stage_timing $design 3_place
report_worst_paths $report_dir/3_place_paths.txt 20
report_design_area

save_stage $design 3_place
