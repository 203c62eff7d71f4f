# dvu_lane settings by stage

set design dvu_lane
set thread_count 8
# detailed routes, which make signoff runs with nothing beside them (flow/lib/flow.tcl)
set route_thread_count 14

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
# On lane-14 the drop was taken at the SRAMs, in the two VIA56 cuts of each pin and strap crossing
# and along the macros' M4 bars between straps. Pins on every 22nd reserved group and straps every
# 2.7 um (the old ones kept) give four times the crossings and half the bar length.
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.7
set strap_offset 2.7
set pin_layer M6
set pin_first_group 21
set pin_groups_apart 22

# placement
set place_density 0.62
set signal_layers M2-M6
set max_fanout 16
set scan_chains {clk {0 1 2 3} ring_clk {4}}
set scan_chain_limit 2500

# clock tree
# LVT buffers on an M5 estimate. The SRAM clock pins leave the tree builder's view and are hung
# on the nearest leaf of the ungated register tree afterwards.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 25
# leaf balance: delay buffers in front of early leaves, up to the arrival that a share of the
# leaves reach, each delay buffer about 17 ps at SS
set clock_leaf_buffer BUFx12f_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_buffer_ps 17
set leaf_share 0.95
set leaf_tolerance_ps 9
set balance_rounds 4
set hold_margin_ps 15

# repair on the global routes
# Run lane-15's worst endpoint, a clock gate's enable, read +10.7 ps here and -6.2 ps at sign-off
# on the routed lane: the route took 16.9 ps from it. The margin covers that with some room.
set setup_margin_ps 25
set cap_margin_pct 20
set slew_margin_pct 10

# Hold on the global routes. The route takes more hold from the SRAM inputs than from the
# registers: run lane-19 ended an SRAM write data pin 11.4 ps below its 15.0 ps on the global
# routes, and on lane-20's databases the register endpoints lost a median 0.7 ps and the SRAM
# inputs 4.0 ps (runs/lane-21.rst). The registers keep release 1.1's 15 ps, and the SRAM inputs,
# through a hold uncertainty on the SRAM clock pins for this repair alone, get 10 ps more.
set route_hold_margin_ps 15
set route_hold_sram_extra_ps 10

# The ECO adds hold buffers only in front of endpoints below 0 at FF. Any incremental detailed
# route on lane-19's routed database stopped with DRT-1231 (no access point on a packer register's
# D pin), also with nothing changed, so the lane's hold margin is made before the route instead.
set eco_buffer_hold_margin_ps 0

# routing
set routing_adjustment 0.25
set routing_top_layer M6
# Plain filler after routing: a decap cell's metal could meet the routed wires. Every Vt flavour
# is needed, or the filler placer finds no filler beside a cell of another one (DPL-0050).
set fill_cells {}
foreach tag {L R SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
