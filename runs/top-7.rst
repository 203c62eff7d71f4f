Top level run top-7: clock trees and hold
========================================

Top-7 takes the flow of top-5 through the clock tree and global route stages on the frozen RTL, in a build of its own run beside top-6 and from top-5's synthesis (before the port register names), with interim lane views written one corner a session from the globally routed database of lane-10 (the floorplan before the lift), with its clock tree in. Every figure here rests on those views and on estimated parasitics, so all of them are estimates. The partial sign-off of top-5 (``runs/top-5.rst``) left six clock and hold items open. We first ran the flow of top-5 unchanged on the new views (the base run below), which gave the same clock arrivals as top-5 to the tenth of a picosecond, traced each item to its cause there, and then changed ``flow/dvu/clock.tcl`` and ``flow/dvu/global_route.tcl``. The detailed route was not run.

Sign-off times one corner a session on extracted parasitics, which a stage database without wires cannot give. To judge the stages as sign-off would, we loaded each stage database in a session of one corner (SS, TT or FF, with ``SIGNOFF_CORNER`` set), routed it globally with the flow's own settings, estimated parasitics from those routes, and only then read the SDC. On the base run this reproduced the failures of top-5's sign-off on the same paths: ring hold of -196.3 ps at SS on ``u_ring_stop.reg_address[3]/QN`` to ``u_ring_stop.alpha[4]/D`` (sign-off -214.0 ps) and -127.7 ps at FF on ``ring_link[2]/QN`` to ``u_ring_stop.shift[0]/SI`` (sign-off -149.4 ps). These sessions are scratch scripts and are not part of the flow.

Clock trees
-----------

**The ring registers' root was split.** The tree builder copies the driver of a root net whose sinks lie far apart, unless that driver is fixed. The ring registers' root buffer stands by the ``ring_clk`` pin, and its 277 registers run along the whole north strip, so the tree builder made a copy, gave it 275 of them and left it on the ``ring_clk`` pin's net. The log of the base run shows it::

    [INFO CTS-0010]  Clock net "ring_clock_register_clock" has 2 sinks.

The copy's net is not among the nets that the flow hands the tree builder, so it got no tree: one BUFx16f drove 275 registers over 700 um, which is the 523 ps clock slew of top-5 at ``u_ring_stop.status_bank[92]`` (the status bank is not gated; its registers were simply on that net). The copy also stood outside the delay chain that the flow grows in front of each root afterwards. The chain was sized on the two registers left under the root (it measured them at 243.5 to 243.6 ps) and grew to 25 buffers, the gate root's to 27, so the ring stop's gated registers (``shift``, ``alpha`` and the other settings behind ``u_settings_gate``) came out some 470 ps after the ungated ones that feed them. The flow's hold repair covered that difference with hold buffers sized on placement estimates, and the routed clock wires, which the rule script found on M2 to M5, were slower still. That is the -214.0 ps at SS and -149.4 ps at FF of top-5.

The roots are now held in place while the trees are built, and the stage stops if the tree builder copies anything but a clock gate. The log of top-7 shows ``Clock net "ring_clock_register_clock" has 277 sinks``, the two ring chains shrank from 52 delay buffers to 17, and the ring's hold at the global route is met at every corner (table below).

**Far sinks.** A few of the tree builder's leaves still reached sinks 200 to 470 um apart, for example the ring's reset synchronizer at x = 41 um on a leaf with the ring stop's registers at x = 240 um (225 ps of clock slew at FF). A group of sinks more than 40 um from the rest of its net now gets a copy of the net's buffer beside it. Ten copies were made. A clock net with a single load more than 250 um away gets repeaters every 200 um. That was the net from the ring's lane root to the first buffer of its tree, 400 um long, at 462 ps of slew after global routing.

**Gates by their registers.** The tree builder moves every clock gate to the middle of its registers, after the flow has sorted the gates into roots by where they were placed. The sequencer's tile gate went from the south strip to the north strip, on a south strip root, and its leaf net crossed 190 um of the die. Gates are now sorted by the middle of their registers.

**North strip feed.** The north strip's roots hang from one hub buffer per tap. The wire from the tap to the hub was drawn straight up from the tap, beside the lane's west edge, but the global router takes no clock wire over a lane: it turned into the nearest channel, on M5 for three of the five taps, and the 20 um detours and the M5 wire put 75 to 83 ps on the north strip's registers after global routing, beyond the placement estimate that the tree had been balanced on. A feed buffer under the lane's middle fared no better (55 to 119 ps). The wire now runs from a feed buffer in the south strip straight up the channel nearest the tap to a hub at the channel's north end. All five are on M7 in the global route, and the registers' arrivals after global routing lie within 17 to 32 ps of the placement estimate, evenly across the strips.

**Balance.** Each root's chain grows in rounds until its latest register is within half a delay buffer (20 ps) of its target. An entry that had met its target left the rounds, and chains grown later in the same crowded strip moved its buffers and lengthened its source wire: in the base run a north strip root measured 549.3 ps in its last round and 642.9 ps at the end of the stage. Every entry is now measured again in every round, and a chain that overshoots loses the buffer at its source end. The arrivals are also taken midway between early and late, as sign-off counts a clock's latency and as the lane view gives its own, instead of the late arrival with the SDC's 5% derate. The port registers aim half a delay buffer below their 590 ps, so that none passes the 595 ps limit. New delay buffers stand 5 um to either side of the chain's head in turn, so that a chain's links span several routing cells.

The flow's own report of the tree stage (``build/dvu/reports/4_cts_clock.txt``, placement estimates, SS) now also gives the lanes' own spread, from the shortest and longest clock paths of the lane view (235.8 to 328.6 ps at SS)::

    clk                            min_ps  mean_ps   max_ps  count
    top registers                   525.2    548.8    582.5   6470
    port registers                  551.2    560.0    582.5    620
    lane registers                  550.5    554.5    558.0      8
    all                             525.2    548.9    582.5   6478
    lane registers, own spread      504.1    554.3    604.5      2
    all, lanes' own spread          504.1    548.8    604.5   6472

The top's registers and the lane pins now meet both limits at the tree stage. Across both levels they cannot: the lane's own clock paths spread over 92.8 ps at SS, so the lane registers run from 504 to 605 ps, 100.4 ps apart and 9.5 ps past the insertion limit, before any top register is counted. Only the lane's tree can close that.

Hold and the neighbours' clock
------------------------------

**Stream outputs against neighbour_clk (R12).** The SDC gives ``neighbour_clk`` its SS latency (595 ps) as the maximum and its FF latency (422 ps) as the minimum. A setup check captures on the minimum and a hold check on the maximum, so with both corners in one session each check of a stream output is some 170 ps too hard, and the flow had left the neighbours out of its hold repair. Setup is now repaired with 595 ps alone and hold with 422 ps alone, as sign-off times each corner. The stream inputs are left out of that hold repair, because 422 ps at SS would launch them 170 ps early. The repair still stopped short on a few outputs (``RSZ-0064``), so each of them gets buffers in front of its port, one for every 10 ps it misses the margin by (52 buffers). The global route stage used to repair setup with the SDC's pair and took out 60 of those hold buffers (``Removed 60 buffers``). It now repairs setup with 595 ps too.

**Port budgets on the finished tree.** The port budgets count from the registers' mean arrival as it stands when the SDC is read. The tree stage read the SDC after the tree builder but before the chains, which moved the mean by tens of picoseconds, and the route stage read it before any parasitics. Both stages now read it again before their repair.

**Hold after global routing.** The routes came out 17 to 32 ps slower in the clock tree than the placement estimate, unevenly, and the route stage's two-corner report showed -8.5 ps. Hold is now repaired there too, with the same neighbour latencies. It took 384 buffers, and the whole stage 11 minutes, where top-4 had stopped the same repair after five minutes without a first pass. The tree stage now adds 6,265 hold buffers, against 7,549 in the base run.

**Test pins.** Repair leaves nets under case analysis alone, and ``test_mode`` and ``scan_en`` were freed only in the placement stage. The tree builder's gate moves and the hold buffers then left the clock gates' SE pins slow: 802 ps at SS in the base tree stage's report, and 260 pins over 320 ps (worst 552 ps) at top-5's sign-off. Both stages now free the two pins while they repair slew, and the route stage does so again after its hold repair. In the route stage's own report no SE pin is over 320 ps. A session that routes the same database afresh still reads 440 ps at the tile gate's SE pin, whose ``test_mode`` wire climbs 190 um from the south strip since the tree builder moved the gate north, and the route stage's report keeps two pins of the ring's reset logic (``_20189_/B``, ``_20190_/A2``) at 423 ps, on a 230 um wire from a repair buffer in the south-west corner. Both wires cross the lanes' height, and repair places no repeater in a channel, so both stay open.

Clock layers and reserved tracks
--------------------------------

The clock layer rule can only be judged on routed wires, and the global route gives guides. As a measure we counted the clock trunk nets, found as the rule script finds them, whose guides hold no M6 or M7 at all, and those with a guide longer than two routing cells (1.14 um) on M2 to M5.

The global route reserved 20% of every layer, M6 and M7 included, and the clock trunks then found too little room on their own layers: the router put the taps' wires to the north strip on M5. The reserve now stays off M6 and M7. The incremental route of the repair also takes again every net whose pins legalization moves, so the clock tree's own cells are held in place while the repair's cells are legalized.

The short links of the delay chains, two buffers side by side, were routed within one routing cell, on M2 and M3. With the chains' buffers stepped apart, and 398 delay buffers in place of 541, 7 chain links have no M6 or M7 guide, against 36. The remaining nets are mostly the first level under the merge, output FIFO and spine gates in the centres of the strips, where M6 is full of the spine and merge buses and the router spills them to M4. Only a detailed route shows what the router then makes of each of them.

The five reserved-track shapes of top-5 lay at the clock pins of ``u_lane5`` to ``u_lane7``. Each lane's clock pin is an M5 shape 0.084 um tall on the lane's south edge, across the lane's first reserved M6 track, and the global route guides none of the lanes' clock nets on M6 over a lane, so the shapes came from the detailed router's access to the pin. M6 is now closed 0.5 um around each lane clock pin, so that the pin is reached on M5 from below. Only a detailed route can confirm it.

``scripts/rules.py`` on the global route's DEF (``build/dvu/5_1_global_route.def``) judges padding and the pins against both track rules, and passes. It has no wires to judge the clock layers by::

    clock trunks on M6-M7                              0
    padding of 1 site                                  0
    reserved M7 tracks (1 in 5)                        0
    dvu_lane M6 tracks (1 in 4)                        0

    note: 554 clock trunk nets, none routed yet, so the clock layer rule had nothing to judge

Figures
-------

Base is the flow of top-5 on the same views. Sign-off figures are top-5's, on its routed database. Clock arrivals are midway between early and late, from the clk pin. One-corner sessions on the global route unless noted.

.. list-table::
   :header-rows: 1

   * - item
     - top-5 sign-off
     - base
     - top-7
   * - ring_clk hold, SS / TT / FF
     - -214.0 / - / -149.4 ps
     - -196.3 / -153.4 / -127.7 ps
     - +35.8 / +20.0 / +9.6 ps
   * - clk hold endpoints under 0 at FF
     - 539 (ring and clk)
     - 418 clk, 155 ring
     - 0 (worst +4.6 ps)
   * - stream output hold at FF against neighbour_clk (422 ps)
     - -56.6 ps, 65 endpoints
     - -24.9 ps
     - +17.1 ps
   * - clock gate SE slew at SS (limit 320 ps)
     - 552 ps, 260 pins over
     - 872 ps
     - 440 ps, one pin (see Test pins)
   * - register clock pins over 60 ps of slew at TT
     - 275, worst 523 ps
     - 280, worst 602 ps
     - 7, worst 63.3 ps
   * - stream port registers, worst from their mean, SS / TT / FF (limit 46.9 ps)
     - 80.8 ps at SS, 261 over
     - 99.2 / 89.4 / 82.7 ps
     - 23.3 / 22.9 / 21.9 ps
   * - latest top register at SS (limit 595 ps)
     - 651.7 ps (flow's report, late)
     - 680.6 ps
     - 583.1 ps
   * - top registers and lanes (mean latency), spread at SS, tree stage
     - 102.6 ps (flow's report)
     - 102.6 ps
     - 57.3 ps
   * - clock trunk nets without an M6 or M7 guide / with a long guide on M2 to M5
     - 437 nets off M6-M7 (routed)
     - 88 / 83 of 610
     - 47 / 69 of 554

Not checked
-----------

- The detailed route was not run, so neither rule that failed on top-5's routed database (437 trunk nets, and 5 reserved-track shapes that the rule script's patch bug had placed at twice their coordinates, see ``runs/top-6.rst``) has been judged on wires.
- No ``signoff run`` judged slack, clocks or electrical on these stages: those checks extract parasitics from a routed layout. The one-corner sessions above stand in for them and are estimates. ``signoff run signoff/dvu.toml --early`` passed placement (taps), sdc, constrained and exceptions on the tree stage's database, on the global route's DEF and on its database (``build/signoff_runs/early_top6_cts``, ``early_top6_grt_def``, ``early_top6_grt_again``). A first run on the global route's database stopped at once in its export (``openroad exited with -15: no output``), because its process was stopped by hand to free the machine for the lane's and top-6's sign-off runs.
- The shift mode was not timed at these stages, so the ``ring_clk`` port registers' spread in that mode (512.9 ps at top-5's sign-off, against 500 ps) was not measured.
- ``make clock-report`` and ``make flat-timing`` were not run. Both need both levels' final netlists and parasitics, and the lane has none yet.
- Setup at SS on the far lanes' ``scan_out`` ports in the functional mode stays open (-92.4 ps at ``scan_out[2]`` in the route stage's report, against -38.9 ps in top-5). The budget counts from the mean register arrival, which the balanced tree moved 50 ps earlier.
