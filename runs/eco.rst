ECO stage
=========

The ECO stage runs on each level's routed database ahead of fill (``make eco-lane``, ``make eco-top``), and the final stage reads its ``5_3_eco.odb``. It extracts the routed wires in a session of its own (``flow/eco_extract.tcl``), then times the database with that SPEF, SS and FF loaded and the functional SDC (the lane's flow additions too), and mends what is left by Vt swaps alone:

- setup at SS: on every endpoint under 3 ps, the path's slowest stage that can go faster moves one flavour up (RVT to LVT, LVT to SLVT), unless the cell has less than 20 ps of hold at FF;
- hold at FF: on every endpoint under 3 ps, the path's stage with the most setup to give moves one flavour down, unless that leaves less than 30 ps of setup at SS.

ASAP7's flavours share footprint and pins, so these two steps change no wire and no placement, and every net keeps the router's wiring. Each cell is swapped once, in at most ten rounds a step. Clock gates are left alone.

A third step takes what the swaps leave, and runs only if something is left:

- hold at FF: ``repair_timing -hold`` puts buffers on every endpoint under 10 ps, keeping 5 ps of setup, with the neighbours' FF latency and their own paths left out, as in the global route stage;
- slew at SS: the driver of every pin over 294 ps (the library's 320 ps less 8%) moves to a faster flavour, then up one drive strength at a time, at most three. A lane's pins are left out: its timing view gives them no limit, and sign-off judges none there;
- clock slew: the driver of every clock net whose worst register clock pin is over 64 ps at SS moves to a faster flavour, and if that is not enough, the registers beyond the median distance from the driver move to a copy of it placed beside them, on its own input. Sign-off allows 60 ps at TT; top-13's worst pin read 70.9 ps at SS here and 60.5 ps at TT there.

Every placed cell is held (FIRM) while the step works, so that only the cells it adds or resizes are legalised. A key of every net's pins, cells, footprints (the master without its Vt flavour) and places is taken first, and each net whose key changed loses its wires. The global route runs between ``-start_incremental`` and ``-end_incremental`` with the global route stage's layer capacities, and the detailed route then routes the stripped and new nets among the wiring that stands, since OpenROAD's router leaves routed nets alone in its first passes. Before it, the trunk nets' wide rule gets the technology LEF's spacing for its width on M6 and M7 (72 nm for 96 nm, against the rule's 64 nm): the router keeps the LEF's figure where it routes both wires, but only the rule's beside a wide wire that stands, and top-13's trial below left two new wires 64 nm from trunk wires. The report gives the router's markers after the step. With nothing to mend in any step the stage writes the routed database on unchanged, and says so in ``reports/5_3_eco.txt``.

Since top-15 the incremental global route gives no capacity on the layers where a non-default rule widens the wire (M6 and M7 at the top), so that the step's nets are guided below the wide trunk wires; the report counts the nets it routed that still have wires there. At the top a second pass (``make eco2-top``, ``ECO_STEPS=hold``) reads the first pass's extracted routes, makes the two swap steps, and puts hold buffers alone at a 4 ps margin; its slew and clock steps stay off, so it changes no driver and no clock net. The top's ECO also reads ``flow/dvu/flow.sdc``, which times the ring inputs' hold 50 ps before the SDC's reference (``runs/top-15.rst``).

Setup is judged at SS with the neighbours' SS latency, and hold at FF with their FF latency. With both corners loaded, the SDC gives the neighbours' clock its SS figure as the maximum and its FF figure as the minimum, and the timer then captures the stream outputs at the FF figure for setup, and launches the stream inputs at it for hold at SS. The stage's first version read top-11's routed database so and saw -115.7 ps of setup and -133.6 ps of hold, neither of them real.

What was tried and dropped
--------------------------

- Delay buffers for hold, routed incrementally, in an earlier form. Only the new buffers were legalised, the nets whose pins changed lost their wires, and the global route was ended incrementally. The detailed route, started on the routed database, took every net as its own again. On top-8 it stood at 671,904 markers 60% of the way through its first iteration, and on lane-15 with 55 buffers, after clearing the guides of every net but the changed ones, at 473,376 markers a third of the way through. Both runs were stopped. The third step above follows the same recipe and converged on top-13 (below). What made the difference has not been isolated. The third step keeps every net's guides (the lane-15 trial had cleared them), sets the global route stage's layer capacities before the incremental global route, and holds every placed cell while it legalises; the record of the top-8 trial does not say how it stood on the last two.
- ``repair_design`` for the slew pins, inside the incremental global route. It stopped at once with ``[ERROR RSZ-0074] Failed to build tree from global routes for pin '_22703_/Y' and net 'u_sequencer.u_tile_gate.enable'``, since the global route of this session holds no route for nets it has not routed itself. The step sizes the drivers by hand instead.
- Extraction in the ECO's own session. It changes the database it runs on, and the database saved after it gave top-11's final rule report 3,544 reserved-track and 1,149 clock-trunk violations, against 0 and 135 on the routed database. The extraction now runs apart, and the rule report after the ECO equals the routed one.

Run lane-15e: setup on lane-15
------------------------------

Lane-15's routed database missed setup by 6.2 ps on four clock-gate enables. The stage read the same figure and mended it with seven swaps in three rounds::

    before: setup -6.2 ps, hold 11.4 ps
    before: 4 setup and 0 hold endpoints below 0
    round 1: 6 setup endpoints under 3 ps, 5 cells to a faster flavour
    round 2: 2 setup endpoints under 3 ps, 1 cells to a faster flavour
    round 3: 1 setup endpoints under 3 ps, 1 cells to a faster flavour
    step 1: 7 cells to a faster Vt flavour, 2 refused for hold; setup 3.3 ps

``signoff run --only slack,electrical`` on its final database read ``setup_slack_ns=0.003297 hold_slack_ns=0.011629``, so the slack check had nothing left to fail, and flagged the pending row as stale. That database was saved after the stage's own extraction (the first version above), so lane-15e is a timing trial only and was not taken further. A second trial on lane-15 with the hold step's margin raised to 14 ps, to give it work, moved 62 cells to a slower flavour in two rounds and raised hold from 11.4 to 14.0 ps, with setup unchanged at 3.3 ps.

Run top-11
----------

On top-11's routed database::

    before: setup 15.4 ps, hold -24.5 ps
    before: 0 setup and 254 hold endpoints below 0
    step 1: 0 cells to a faster Vt flavour, 0 refused for hold; setup 15.4 ps
    round 1: 408 hold endpoints under 3 ps, 231 cells to a slower flavour
    round 2: 212 hold endpoints under 3 ps, 2 cells to a slower flavour
    round 3: 212 hold endpoints under 3 ps, 1 cells to a slower flavour
    round 4: 212 hold endpoints under 3 ps, 0 cells to a slower flavour
    step 2: 234 cells to a slower Vt flavour, 0 refused for setup; hold -17.4 ps
    after: setup 14.9 ps, hold -17.4 ps

The 212 endpoints left have no cell that can go slower: their paths are already RVT, hold buffers included (``u_sequencer.beat_count`` into ``u_spine.centre_beat``, ``u_merge`` write data into its entries, and the stream inputs into ``head_data`` and the skid buffer). They need delay, which the stage cannot add, so the flow's own hold repair was widened for the next run (``runs/top-11.rst``).

Run top-13e: step 3 on top-13
-----------------------------

The first version of step 3 (hold margin 6 ps, drivers sized up, no spacing change) ran on a copy of top-13's routed database::

    step 2: 61 cells to a slower Vt flavour, 0 refused for setup; hold -17.8 ps
    step 3: 26 hold endpoints below 0 and 107 under 6 ps at FF, 2 pins over 294 ps of slew at SS, 1 clock nets over 66 ps at SS
    step 3: 110 cells added, 3 resized (1 steps on clock drivers, 4 on slew drivers), 110 new nets, 4 nets lose their wires
    step 3: detailed route 0 violations
    after: setup 5.9 ps, hold 6.0 ps

The detailed route went from 151 markers after its first iteration to 15, 8, 1, 1 and 0, in about 28 minutes on eight threads. The final stage read setup +6.65 ps on the extracted routes. ``signoff run --only routing,parasitics,slack,clocks,electrical`` on that database passed slack, clocks (clock slew included), electrical and parasitics, whose only fails were their pending rows, now stale. Routing failed on two M6 spacing markers, each between a wire that this step had routed and a trunk wire on the wide rule, 64 nm apart where the LEF asks 72 nm: ``net11520`` (a new hold buffer's output) beside ``clock_tree100_clock``, and ``clknet_1_0__leaf_ring_clock_register_clock`` (the input of the sized clock driver) beside ``clock_north_normal_register_2_clock``. The rule's spacing is raised in the step since.

A first version also tried ``repair_design`` for the slew pins, and kept the lanes' pins in the slew list. The lanes' scan and reset inputs read 300 to 1,200 ps there, since the lane's view gives them no limit, and the repair stopped with ``RSZ-0074``; both are changed as described above.

Run top-14, first pass
----------------------

On top-14's routed database the first version read the same figures as above, with 82 buffers and three drivers in step 3, routed to 0 markers. Sign-off's slack, clocks, electrical, grid, power, IR, placement and parasitics checks (``--only``) then read hold -0.04 ps at FF on one endpoint (``u_sequencer.beat_count[9]`` to ``u_spine.centre_range[4]/D``), where the step had estimated +4.0 ps with the new wires unextracted, and clock slew 64.1 ps at TT on ``u_ring_stop.status_bank[70]/CLK`` (4 pins over 60 ps), after the leaf driver had moved up one size. The hold margin was therefore raised to 10 ps, and the clock step now copies the driver beside the far registers instead of sizing it.

Run top-14, second version
--------------------------

With the 10 ps margin, the copy of the clock leaf's driver, the trunk rule's spacing raised and a second pass by swaps alone, top-14's ECO ended at hold -3.0 ps on two ring stop endpoints and routed its 534 changed nets from 545 markers to 0 in six iterations (``runs/top-14.rst``). Sign-off then passed clocks, electrical and IR, read hold -2.5 ps at FF on those two endpoints, and found four M6 spacing markers on one net that the ECO's router had taken up again, 64 nm from two wide trunk wires where the LEF asks 72 nm. Raising the rule's spacing did not keep the router off that figure.

Run top-15: M6 and M7 closed, and a hold pass
---------------------------------------------

On top-14's routed database again, with M6 and M7 closed to the step's global route, a second pass with hold buffers and the ring inputs timed 50 ps early (``runs/top-15.rst``): the first pass put 395 hold buffers and the clock copy in, routed 745 nets from 1,484 markers to 0 in seven iterations (1,966 s), and left seven of them with M6 wires, two with M6 in their guides and five outside them. The second pass, on the extracted routes, read hold -4.2 ps on five endpoints, moved 10 cells to a slower flavour, put 7 hold buffers in at a 4 ps margin and routed 14 nets from 111 markers to 0 (1,380 s). Sign-off then passed slack at every corner (hold +5.4 ps at FF), clocks and electrical, and found five M6 spacing markers beside wide trunk wires: three on two of the seven nets, and two on two nets that the step had not changed and the router took up again. Closing the layers in the global route does not keep the router off a trunk wire that stands.

Run top-16: the trunk nets routed again (trial)
-----------------------------------------------

With ``ECO_REROUTE_TRUNKS=1`` the step also strips the 77 wide-rule trunk nets after its global route, so that the detailed route routes them together with the changed nets (``runs/top-16.rst``). In both passes the route converged (3,757 markers to 0 in seven iterations, 2,893 to 0 in four), and sign-off's routing check found no marker: the router keeps the LEF's spacing beside a wide wire that it routes in the same run. But the second pass routed the trunk nets again after its hold repair, on which sign-off read -8.8 ps of hold at FF on 53 endpoints. The setting therefore stays off by default, and the default flow is top-15's.


Run top-17: the trunk nets routed again in the first pass alone
---------------------------------------------------------------

The top's first pass now runs with ``ECO_REROUTE_TRUNKS=1`` and the second with it off
(``flow/dvu/flow.mk``, ``runs/top-17.rst``). The first pass converged as on top-16 (3,757 markers
to 0 in seven iterations, 2,940 s on a shared machine). The second pass read hold -0.1 ps at FF on
the extracted trunk wires, mended it with six swaps and six hold buffers, and routed their 12 nets
alone (97 markers to 0 in four iterations, none on M6 or M7). Sign-off's routing check found no
marker, and hold read +5.6 ps at FF, setup +14.7 ps at SS. The lane's ECO is unchanged: the setting
is off there.
