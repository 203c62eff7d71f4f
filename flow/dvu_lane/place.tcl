# dvu_lane placement: scan chains by location, timing-driven global placement, repair, legalization
source flow/lib/flow.tcl
source flow/dvu_lane/setup.tcl
source build/rules/rules.tcl
source scripts/scan.tcl

set_thread_count $thread_count
open_stage $design 2_floorplan SS
read_sdc constraints/$design/func.sdc
source flow/$design/flow.sdc
source $rc_tcl
set_dont_use $dont_use_cells
apply_rules $design $signal_layers

# The kit's Liberty sets no fanout limit, and without one the placer's own repair drives scan_en
# through a string of large buffers. A limit in the flow alone makes it build a tree.
set_max_fanout $max_fanout [current_design]

# scan chains
# A quick placement without timing gives every flop a place, and the chains are stitched from it.
set report_dir build/$design/reports
global_placement -skip_io -density $place_density
stitch_scan_chains $scan_chains $scan_chain_limit $report_dir/scan_chains.txt

# pins, then the real placement
place_pins_by_edge [dict create bottom $south_pins top $north_pins] M4 $pin_layer_north_south
global_placement -timing_driven -density $place_density

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# setup repair
# Fanout repair builds scan_en from the smallest buffer, seven deep to some flops, so we let the
# resizer size that tree and mend what else misses before legalization.
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_stage_timing $design 3_place
report_worst_paths $report_dir/3_place_paths.txt 20
report_design_area

save_stage $design 3_place
