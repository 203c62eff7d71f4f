Top level run top-4: clock trees, repair and routing
===================================================

``flow/dvu/clock.tcl`` builds the top's clock trees in four steps on the placed database of top-3:

1. An H-tree of BUFx16f from the ``clk`` pin along the south strip: one node at the centre of the eight lane clock pins, then the centres of each half, down to one tap under each lane pin. Each tap drives its lane pin through a buffer of its own, because the timer takes the lane pin for a register clock and a net from the tap to it would be routed as a leaf below M6.
2. The top's registers and clock gates are sorted by the nearest tap and by strip (south or north), with registers and gates on separate roots so that no clock net feeds both. The stream port registers (625, the skid buffer's input registers, ``s_axis_tready``'s register and the ``m_axis_`` output registers) and the gates that clock them get roots of their own. The north strip's roots hang from one buffer of their tap in the north strip. OpenROAD's tree builder then builds the trees below the roots and below every gate (``-clk_nets``).
3. Each root gets a chain of BUFx4 from its tap, grown in rounds from the measured shortfall, so that its latest register meets the lane registers (lane pin arrival plus the lane's insertion delay) or, for the port registers, 590 ps at SS. A gate whose registers still come out early gets a chain of its own. ``ring_clk`` gets the stock tree below three roots beside its pin (lane pins, registers, gates), with its registers balanced to the lanes' ring pins in the same way.
4. The SDC is read again with the tree built, and setup is repaired at SS and hold at SS and FF with a 10 ps margin.

Two faults of the tools were met on the way. The tree builder cloned the clock gate ``u_sequencer.u_error_gate.u_icg``, whose registers lie in both strips, and left the copy's clock and supply pins open (24 registers without a clock); the script puts every such copy on its original's clock net. Clock net names with escaped brackets reach the tree builder only as a joined string (CTS-0056 otherwise), and its dummy loads stop it in a two-corner session (CTS-0118), so they are turned off.

A flow setting that sign-off does not see: in the two-corner session of the flow the SDC gives the neighbours' virtual clock 595 ps as its maximum latency and 313 ps as its minimum, and a hold check captures on the maximum, so the stream ports read some 200 ps of hold violation that is not there in a one-corner session. Their hold is left out of the flow's repair by a ``set_false_path -hold`` to and from ``neighbour_clk`` in the flow session only.

Clock arrivals at SS before timing repair, from placement parasitics and the stand-in lane views of top-3 (``build/dvu/reports/4_cts_clock.txt``)::

    clk                        min_ps  mean_ps   max_ps  count
    top registers               490.9    647.4    723.6   6470
    port registers              489.6    608.9    697.1    625
    lane registers              571.9    589.1    606.9      8
    all                         490.9    647.3    723.6   6478
    lane insertion taken as 300.0 ps

The tree misses both clock targets. The lane clock pins are reached 272 to 307 ps after the ``clk`` pin against the planned 250 ps, so the lane registers already sit at 572 to 607 ps with the planned 300 ps inside the lane, and the spread over both levels is 233 ps against 100 ps. Most of the excess is on the north strip: a single 190 um clock wire from a tap in the south strip to the north strip takes about 130 ps on the placement estimate, and the groups there come out 60 to 130 ps later than the rounds measured them. The same skew costs 7,098 hold buffers, mostly on scan hops between roots.

Timing after the tree and its repair, one corner a session with placement parasitics (``build/top/flow`` holds the session script, which is not part of the flow):

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - FF
   * - worst setup slack
     - -80.7 ps
     - +142.1 ps
   * - setup TNS
     - -237 ps
     - 0
   * - worst hold slack
     - +5.0 ps
     - -22.2 ps
   * - clock arrivals at the top's registers
     - 490.9 to 723.6 ps
     - 338.4 to 480.6 ps
   * - lane pins plus the lane's stand-in insertion
     - 571.9 to 606.9 ps
     - 335.4 to 355.5 ps

The worst setup paths are the lane scan outputs of top-3. The FF hold misses are the ``m_axis_tdata`` outputs against the reference pin of ``at_mean_arrival``: the output registers are clocked earlier than the mean of the top's registers, which the late north strip pulls up. Repair added 7,098 hold buffers, and the design area went from 126,529 to 127,345 um2 (lanes included).

Global routing (``flow/dvu/global_route.tcl``, adjustment 0.2 on M2 to M7) had no overflow after 13 extra iterations, in 2 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1359649        221070           16.26%             0 /  0 /  0
    M4             1263972        242014           19.15%             0 /  0 /  0
    M6              980715        113769           11.60%             0 /  0 /  0
    M7              717195          3391            0.47%             0 /  0 /  0
    Total          7176801        693990            9.67%             0 /  0 /  0

Repair on its parasitics fixed 252 slew violations with 60 buffers and resized 56 cells for setup. Hold repair there was stopped twice after five minutes without finishing its first pass, so hold stands as the tree stage left it. The second ``global_route`` call after that repair did not route again: the guides stayed those of the first route, and pins moved by legalization were left without a route (EST-0026). The script now wraps the repair in an incremental global route, which has not been run yet. The figures of that run at SS, on the stale routes: worst setup slack -99.3 ps (``u_lane0/scan_out[2]`` to ``scan_out[2]``), TNS -248 ps, worst hold -185.4 ps in the two-corner session (the neighbours' clock included).

Detailed routing (``flow/dvu/route.tcl``, four threads) started from that database. Its violation counts by iteration, from the router's own report::

    iteration   violations   elapsed
    0           9,671        20 min 48 s
    1           1,446        21 min 50 s
    2           981          about 6 min

After iteration 1 the violations were mostly on M2 and M3 (end-of-line keep-out, spacing and shorts), in the dense centres of the two strips. The run was still going at the end of the session, so there is no routed database yet, and the rule script's clock layer check, the final database, the netlist, the SPEF and the GDS are not made. The lanes' GDS did not exist yet either.

Not run: the final stage, IR drop at the bump points (the bump points are generated by ``flow/dvu/finish.tcl``), sign-off's routing check of the landings against the lane's abstract, and timing on routed parasitics.
