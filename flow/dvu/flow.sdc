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
