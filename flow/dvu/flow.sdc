# dvu: the flow's own additions to the functional SDC, read after it by the ECO stage
# (flow/eco.tcl). Sign-off and the hand-off views read constraints/dvu/func.sdc alone.

# Ring inputs: hold against the whole block's mean ring_clk arrival.
# The SDC times ring_in against the register nearest the mean ring_clk arrival. In a session at
# this level the lanes are hardened blocks, and the mean is the top's own 304 ring registers; in
# the flat timing of the whole block it is all 1,456, of which the lanes' 1,152 come earlier. On
# top-14 at FF (make flat-timing): top registers 343.9 ps on average, lane registers 290.4 ps,
# flat mean 301.6 ps, so the flat reference came 42 ps earlier than the block's, and ring_in[4]
# into u_ring_stop.reg_address[4] read -15.4 ps of hold there while the block's own run passed
# it. The flow therefore repairs the ring inputs' hold 50 ps earlier than the SDC's reference:
# the 42 ps and 8 ps for the spread of that difference between corners and runs. Their setup
# budget (9,000 ps of a 20,000 ps period) is not affected.
set_input_delay {*}$ring_edge -min -50 [get_ports {ring_in[*]}]

# Core inputs: hold against the whole block's mean clk arrival, for the same reason. The stream
# inputs, m_axis_tready and the core scan inputs are timed against the register nearest the mean
# clk arrival. In the release 1.1 run at FF (make clock-report) the top's own 6,470 register clock
# pins average 351.7 ps and all 45,854 of the whole block 343.8 ps, so the flat reference comes
# 7.9 ps earlier (1.6 ps at SS, 5.4 ps at TT), and scan_in[41] into u_skid_buffer.spare_data[25]
# read -0.2 ps of hold in the flat timing while the block's own sign-off read +6.6 ps. The flow
# therefore repairs these inputs' hold 12 ps earlier: the 7.9 ps and 4 ps for its change between
# runs. Their setup budgets are not affected. -add_delay keeps the delays against the neighbours'
# clock on the same ports, which a plain set_input_delay would remove.
set_input_delay {*}$core_edge -add_delay -min -12 $stream_in
set_input_delay {*}$core_edge -add_delay -min -12 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -add_delay -min -12 [get_ports $core_scan_in]
