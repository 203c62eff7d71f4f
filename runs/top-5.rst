Top level run top-5: the frozen RTL on the frozen lane outline
==============================================================

Top-5 is the first top run on the frozen RTL and on the lane's frozen outline (89.046 x 171.720 um). Its lane views were written from the globally routed lane of run lane-7 (``runs/lane-routing.rst``), with the lane's clock tree in, so the lane latencies are the tree's rather than a stand-in; they are estimates until the views of the routed lane replace them. The run used the flow of top-4 through ``make route-top`` on four threads, from synthesis, and then the final stage.

Floorplan and placement
-----------------------

The floorplan put the eight lanes in one row with 11.610 um channels, on a die of 796.230 x 213.030 um (core 14,697 sites by 781 rows). The quick placement that gives the scan chains their order diverged at first::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

It diverged in the lane spine regions that top-4 added. Both global placements now run with ``-max_phi_coef 1.03`` in place of the default 1.04, and the next run placed without divergence. Placed timing at SS, ideal clocks: worst setup -22.1 ps, TNS -35.7 ps, hold +13.2 ps. The placement stage took 740 s.

Clock trees
-----------

The lane's insertion delay, read from the lane's SS view, was 282.2 ps. Clock arrivals at SS after the tree and repair, on placement parasitics (``build/dvu/reports/4_cts_clock.txt``)::

    clk                        min_ps  mean_ps   max_ps  count
    top registers               549.1    621.1    651.7   6470
    port registers              475.1    596.5    646.1    623
    lane registers              563.9    576.9    586.9      8
    all                         549.1    621.0    651.7   6478

With the lane's real latency the spread over the top's registers and the lanes' is 102.6 ps, against 233 ps in top-4, but the top's registers still come out up to 56.7 ps beyond the 595 ps limit, and the lane's own spread adds to this (see ``runs/lane-routing.rst``). Repair added 7,549 hold buffers. After the tree: worst setup -3.2 ps, TNS -5.2 ps, hold +9.7 ps.

Global route
------------

No overflow (``build/dvu/logs/5_1_global_route.log``)::

    M2             1351294        219782           16.26%             0 /  0 /  0
    M4             1259081        238072           18.91%             0 /  0 /  0
    M6              976632        113209           11.59%             0 /  0 /  0
    M7              715337          2220            0.31%             0 /  0 /  0
    Total          7151954        695508            9.72%             0 /  0 /  0

After repair on the global routes, setup at SS was -38.9 ps, on the ``scan_in`` ports of the far lanes, whose 375 ps input budget in the functional mode and the wire to ``u_lane0`` leave too little; the worst functional path is a clock gate enable in the sequencer at -11.0 ps. The worst hold figure of the two-corner session, -196.7 ps, is on the stream outputs against ``neighbour_clk``. A hold check there captures with the clock's SS latency (595 ps plus 8 ps of uncertainty, required 603 ps), while the data arrives with FF delays (378 to 408 ps). Sign-off times FF alone with the clock at 422 ps, where the same outputs would still miss by up to about 50 ps on these figures: the stream output registers sit early in the FF tree, and the flow leaves hold on ``neighbour_clk`` out of its repair. This is R12 still open at the top. The same session also showed hold misses of about -220 ps at the SI and D pins of ring-domain registers of the top's ring stop, on placement estimates; the clock stage had repaired hold in its own session to +9.7 ps, and this has not been traced further.

Detailed route
--------------

``flow/dvu/route.tcl`` on four threads routed the top to no violation in 60 minutes. Violations after each iteration, from the router's report::

    iteration    0      1     2    3    4    5    6    7
    violations   9,457  1,484 937  48   13   9    9    0
    minutes      24.0   19.9  7.7  2.9  0.5  0.1  0.1  2.8

Total signal wire 401,354 um. The final stage then placed plain filler of the three Vt flavours, wrote ``build/dvu/6_final.odb``, the netlist and the SPEF, and wrote the bump points that ``signoff/dvu.power.toml`` holds. No GDS of the top was streamed: it needs the lane's GDS, and the lane has no routed database yet (``runs/lane-routing.rst``).

The rule script on the routed database (``build/dvu/reports/5_route_rules.txt``) fails::

    rule                                      violations
    clock trunks on M6-M7                            437
    padding of 1 site                                  0
    reserved M7 tracks (1 in 5)                        0
    dvu_lane M6 tracks (1 in 4)                        5

The clock-layer misses are short trunk nets above the last buffer level, mostly the ``ring_clk`` delay chains and the roots' chains, which the router put on M3 to M5 although the flow's clock layers are M6 and M7. The five reserved-track misses are top clock shapes at the south edges of ``u_lane5`` to ``u_lane7``, where the router reached the lanes' clock pins. The layout picture (lanes in white, top cells and wires in the strips and channels) is ``doc/images/dvu_top_routed.png``.

.. image:: ../doc/images/dvu_top_routed.png

Partial sign-off
----------------

``signoff run signoff/dvu.toml --only size,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 8 --out build/signoff/dvu_top5`` on the routed top, with the lane views from lane-7's global route. Gate simulation, equivalence, power, IR drop, DRC and LVS were left out (they need the lane's own whole run and GDS). From its report::

    PASS  placement, macros, grid, routing, corners, antenna, size, sdc, constrained, exceptions
    OPEN  parasitics   fail SS: 62 of 27496 loaded nets have no or partial parasitics: m_axis_tdata[10], ...
    OPEN  slack        fail hold/func/SS: -0.21396 ns, u_ring_stop.reg_address[3]/QN to u_ring_stop.alpha[4]/D; 51 of 14563 endpoints miss
                       fail hold/func/FF: -0.14941 ns, ring_link[2]/QN to u_ring_stop.shift[0]/SI; 539 of 14563 endpoints miss
                       fail output_hold/func/FF: -0.056573 ns, u_skid_buffer.ready/QN to s_axis_tready; 65 of 141 endpoints miss
                       fail output_setup/shift/SS: -4.2863 ns, rst_n to s_axis_tready
    OPEN  clocks       fail port_skew/func/SS/clk: 0.080782 ns (at most 0.0469); 261 of 626 port registers over
                       fail slew/func/TT: 523.39 ps (at most 60), u_ring_stop.status_bank[92]/CLK; 275 of 6774 pins over
    OPEN  electrical   fail slew/func/SS: 260 pins over; worst u_sequencer.u_tile_gate.u_icg/SE 0.5523 ns (at most 0.32)
    OPEN  crossings    163 crossings with no entry (entries added since, from its drafts)
    OPEN  structure    m_axis_tdata[38] and [39] constant (allowed since: 0 in every record format)

Setup is met in both modes at every corner. What fails, and the next step for each:

- Hold in the ring stop's ``ring_clk`` registers (539 endpoints at FF): the ring tree's registers are far apart in arrival (its port registers span 0.36 to 0.87 ns in shift mode), and the flow's hold repair after the tree did not see it on the routed parasitics.
- Output hold at FF against ``neighbour_clk`` (R12): the stream output registers sit early in the FF tree and the flow leaves that clock out of its hold repair.
- The stream port registers spread 80.8 ps about the mean arrival at SS, against 46.9 ps: their late roots do not bring them together.
- A gated clock net in the ring stop (``status_bank``) has no tree, hence 523 ps of clock slew, and the clock gates' SE pins share a ``test_mode`` net that repair left slow.
- The stream output registers carry their ports' names, so their output nets' extracted nodes clash with the ports and 62 nets lose their parasitics.
- In the shift SDC the reset pins are bounded to 938 ps into outputs that have a 5 ns budget.
