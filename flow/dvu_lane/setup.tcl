# dvu_lane settings by stage

set design dvu_lane
set thread_count 8

# synthesis
set clock_period_ps 938
set synth_blackboxes {}

# floorplan
set target_utilization 0.52
set target_aspect 2.0
set aspect_tolerance 0.05
set core_margin 1.08
set macro_master fakeram_256x64
set macro_halo 2.16
set macros_per_stack 4
set south_pins {cell_* clk rst_n scan_* test_mode}
set north_pins {det_* ring_*}
set pin_layer_north_south M5
set tap_distance 25

# power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4

# placement
set place_density 0.62
set signal_layers M2-M6
set max_fanout 16
set scan_chains {clk {0 1 2 3} ring_clk {4}}
set scan_chain_limit 2500
