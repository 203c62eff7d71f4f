# dvu settings by stage

set design dvu
set thread_count 8
# detailed routes, which make signoff runs with nothing beside them (flow/lib/flow.tcl)
set route_thread_count 14

# synthesis
set clock_period_ps 938
set synth_blackboxes {dvu_lane}

# lane views
set lane_master dvu_lane
set lane_view_dir build/dvu_lane/views
if {[info exists ::env(LANE_VIEW_DIR)]} {
    set lane_view_dir $::env(LANE_VIEW_DIR)
}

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
# M8 stays under 1.805 um, above which a via from below needs two cuts, and keeps the deck's 1 um
# from its neighbours (M8.S.8). M9 stays under the deck's 4 um (M9.W.5) with 1.1 um gaps. The
# landings take the first and third free M7 track of each reserved period, the densest pattern
# that keeps V6 cuts 45 nm apart, about 540 on each lane pin.
set rail_width 0.018
set strap_width 0.12
set strap_gaps 17
set m8_width 1.6
set m8_gap 1.0
set m9_width 3.9
set m9_pitch 5.0
set bump_pitch 40.0
set landing_tracks 5
set landing_first {1 3}
set landing_bar_half 0.064
# The strips' M5 straps and their stacks stop this far from the lanes' north and south edges,
# where the lanes' M5 signal pins are: four rows, which hold no cells.
set pin_edge_keep 1.08
# The rail on the keep-out's outer edge belongs to the first row of cells, and its stack from M2
# to M5 reaches 23 nm to either side of the rail's centre. The keep-out therefore ends this much
# short of pin_edge_keep, so that the rail keeps its stacks and the straps come down to them.
set pin_edge_rail_stack 0.027

# placement
set place_density 0.55
set signal_layers M2-M7
set max_fanout 24

# scan
set scan_chains {clk {40 41 42} ring_clk {43}}
# chains of each lane, on scan bits 5i to 5i + 4 of lane i
set lane_scan_chains 5
set scan_chain_limit 2500

# clock trees
# Until the lane views carry a clock tree, the lane's insertion delay is taken as the planned
# 300 ps, and 100 ps on ring_clk. A delay buffer is counted as 40 ps, more than the 26 ps it gives,
# so the chains grow towards their target from below, and a chain stops within 15 ps of it. A band
# under one buffer's delay made the single gates' chains swing to and fro in the crowded centre of
# the south strip.
set clock_trunk_y 8.0
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set delay_buffer_ps 40
set chain_tolerance_ps 15
set insertion_limit_ps 595
set balance_rounds 8
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set lane_clock_latency_ps 300
# Top-11, on lane-15's views, had its registers at a mean of 538.3 ps at SS and met the stream
# ports' hold at FF by 49.7 ps; on lane-16's views, with a lane 25 ps faster, the same flow put
# them at 513.3 ps and the stream outputs took 196 hold buffers and missed setup by 16.8 ps at the
# global route (runs/top-12.rst). The lanes get delay buffers until their mean register arrival,
# the top's target, is at least this, within the insertion limit.
set register_floor_ps 535
# the hand-built trunk nets' wide rule: 96 nm wide on M6 and M7's own 32 nm on M7. A 96 nm wire
# fits on no M7 track between two reserved M7 tracks (320 nm apart, 72 nm asked beside it), so the
# router took those nets' vertical runs below M7; at 32 nm the north feeds stay on M7
# (runs/trunk-pieces.rst, runs top-18 and top-19). The spacing is 72 nm on M6: the technology
# LEF's spacing table asks 72 nm beside any M6 wire wider than 33 nm, and the detailed router
# holds a net of this rule to the rule's own spacing, not to that table, so at 64 nm it laid
# stream input wires 64 nm from the 96 nm trunks, five Metal Spacing markers in top-24's sign-off
# (runs/top-25.rst). On M7 the wire is of minimum width and 64 nm is twice the minimum spacing.
set trunk_ndr TRUNK_WIDE
set trunk_ndr_width {M6 0.096 M7 0.032}
set trunk_ndr_spacing {M6 0.072 M7 0.064}
set ring_lane_clock_latency_ps 100
set stream_input_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast m_axis_tready}
set stream_output_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast}
# Routed, top-11 read -24.5 ps of hold at FF where its global route had read +10.1 ps, on the
# top's own paths (u_sequencer.beat_count into u_spine.centre_beat), whose gated clock branch came
# out of the route 40 ps late. Wider margins did not serve: 35 ps at the global route found 8,737
# endpoints under it and had not ended a first pass in 30 minutes, and 30 ps at the tree stage put
# in 11,863 hold buffers and left -36.1 ps of setup at the global route (runs/top-11.rst).
set hold_margin_ps 10
set route_hold_margin_ps 10
set input_hold_margin_ps 35
set output_hold_margin_ps 25
set hold_buffer_percent 80

# routing
set routing_adjustment 0.2
set route_iterations 64
# Top-11's sign-off read 0.384 ns of slew at SS on the spine's settings registers
# (u_spine.centre_cfg[12]/D, a BUFx3 on a long wire) against 0.32 ns, after repair here with 20%.
set repair_slew_margin 40
set repair_cap_margin 20
set setup_margin_ps 10

# final
# Every Vt flavour, or the filler placer finds no filler beside a cell of another one (DPL-0050).
set filler_cells {}
foreach tag {L R SL} {
    lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# bump points
# Three points 5 um apart along the strap under each pad. The pad must be at least 14 um across to
# cover them and a strap of either net beside the bump's centre.
set bump_point_offsets {-5.0 0.0 5.0}
