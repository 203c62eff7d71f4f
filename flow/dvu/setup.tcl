# dvu settings by stage

set design dvu
set thread_count 4

# synthesis
set clock_period_ps 938
set synth_blackboxes {dvu_lane}

# lane views
set lane_master dvu_lane
set lane_view_dir build/dvu_lane/views

# floorplan
set channel_limit 12.0
set south_strip_target 20.0
set north_strip_target 24.0
set lane_halo 1.08
set core_margin 1.0
set spine_band 4.32
set south_pins {s_axis_* clk rst_n scan_* test_mode}
set north_pins {m_axis_*}
set west_pins {ring_*}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing_tracks 4
set tap_distance 25

# power grid
# M5 straps repeat every 17 gaps between reserved M7 tracks (5.44 um), close to the lane's 5.4 um.
set rail_width 0.018
set strap_width 0.12
set strap_gaps 17
set mesh_width 1.6
set m8_pitch 10.8
set m8_spacing 3.8
set m8_offset 2.0
set m9_pitch 20.0
set m9_spacing 8.4
set m9_offset 4.0

# placement
set place_density 0.55
set signal_layers M2-M7
set max_fanout 24

# scan
set scan_chains {clk {40 41 42} ring_clk {43}}
set scan_chain_limit 2500
