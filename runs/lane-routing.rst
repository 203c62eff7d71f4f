Lane clock tree and routing
===========================

These runs take the lane from the placed database of the frozen RTL through the clock tree, global and detailed routing to the final database and GDS. Each stage runs on eight threads and saves its database, so a run that failed restarts from the stage before. Timing is read at SS and FF together in the flow, with the functional SDC read again on the built tree, 28 ps of setup uncertainty and 5% derates.

Clock tree
----------

The tree builder first put the eight SRAM clock pins on a macro tree of their own and clocked them about 80 ps before the flops. We now take the SRAM pins off the clock net before the tree is built and hang each on the nearest leaf that clocks flops and reaches the ``clk`` pin through buffers alone. A first version of that rule also accepted the clock gates' own nets, one level up the tree, and gave 197 to 237 ps at the SRAMs against 275 to 350 ps at the flops, with 252 ps of skew in ``report_clock_skew``. Restricting it to flop leaves moved the SRAMs to 321 to 344 ps, and the register arrivals spread over 272 to 344 ps, about 72 ps, on placement estimates at SS.

About 3,800 hold buffers go in at the tree stage, with a margin of 15 ps at FF. Nearly all of them sit on scan paths: 2,259 drive an SI pin directly and 1,121 more are in strings that end on one. The chains are stitched by location before the tree, so neighbours on a chain can sit on leaves up to 70 ps apart. Re-stitching the chains by leaf after the tree would save most of them, and has not been tried.

Routing
-------

The first two detailed routes of the frozen RTL (lane-5 with 1,606 sites across the core, lane-6 with 1,607) stopped in the first iteration with ``DRT-0255``, each on about 20 pins of the east SRAM stack only::

    [ERROR DRT-0255] Maze Route cannot find path of net u_accumulator.u_bank4.read_data\[9\] in worker of routeBox ( 67830 0 ) ( 71820 3990 ).

The macro's pins are 24 nm squares on M4 at its west edge, inside its own M4 obstruction, and lie on no M4 track (``DRT-0418`` for every one). The west stack is mirrored, so its pins face east, and no M5 track crosses them: the router reaches all of them along M4 from outside the macro. The east stack stands unmirrored, and with those site counts an M5 track crossed its pins, so the router took some of them from M5, through the macro's M4 obstruction. Lane-6 had aligned the pins with the M3 tracks instead, which changed nothing. The floorplan now adds sites until no M5 track crosses the east stack's pins either (1,609 sites), and lane-7 routed without ``DRT-0255``.

Lane-7's detailed route, on eight threads with ``-save_guide_updates``, went from 10,669 violations after the first iteration to 1,576, 1,202, 70 and 8, and then stopped in its post-processing::

    Error: u_accumulator.u_bank5.read_data\[0\] 1 pin not visited #guides = 16
    Error: checkConnectivity break, net u_accumulator.u_bank5.read_data\[0\]
    [ERROR DRT-0206] checkConnectivity error.

The three nets are ``rd_out[0]`` of banks 5 to 7, the pin 48 nm above the edge where each east macro abuts the one below. Nothing was saved. The iterations took 22, 31, 26, 17 and 4 minutes, with other runs sharing the machine. Lane-8 repeated the route from lane-7's global route on ten threads and without ``-save_guide_updates``, the only option that lane-7's route did not need. It gave the same violations after every iteration (10,669, 1,576, 1,202, 70 and 8) and stopped in the same way, with ``DRT-0206`` on the same three nets, after 95 minutes. The router's result does not depend on the thread count here, and the fault does not depend on the guide updates.

The top's route of run top-5 went on past a fifth iteration with 9 violations to a clean eighth, so the lane's stop is not the end of the iterations; the connectivity break appears in the lane's fifth iteration. Lane-9 asked the router to end after iteration 4 (``-droute_end_iter 4``), meaning to stop before the step that breaks the nets and repair the rest in a second route. The router counts that limit from 0, so it still ran its fifth pass, which its log calls a guides-tiles iteration::

    [INFO DRT-0195] Start 4th guides tiles iteration.
    [INFO DRT-0180] Post processing.
    [ERROR DRT-0206] checkConnectivity error.

It stopped as before, on the same three nets, after 80 minutes. The setting was never part of the committed flow. The next attempt is ``-droute_end_iter 3``, which leaves about 70 violations for a repair route on the saved database, or a floorplan that keeps the first read-data pin of each upper east macro away from the abutment. The lane therefore has no routed database, GDS or views of its own routed layout yet, and the top of run top-5 was built on views written from lane-7's global route.

.. list-table::
   :header-rows: 1

   * - run
     - sites
     - M5 track over east pins
     - result
   * - lane-5
     - 1,606
     - yes
     - ``DRT-0255`` on 23 nets of banks 4 to 7
   * - lane-6
     - 1,607
     - yes (M3 track aligned)
     - ``DRT-0255`` on 23 nets of banks 4 to 7
   * - lane-7
     - 1,609
     - no
     - no ``DRT-0255``; stopped by ``DRT-0206`` after the fifth iteration
   * - lane-8
     - 1,609
     - no
     - the same as lane-7 on ten threads without guide updates
   * - lane-9
     - 1,609
     - no
     - the same, with ``-droute_end_iter 4`` on twelve threads

Pin access to the SRAMs
-----------------------

Three more routes were started from the same synthesis. Lane-10 routed lane-7's floorplan in two passes on six threads, the four optimization iterations first (``-droute_end_iter 3``) and then a second detailed route on the saved wires. The first pass gave lane-7's counts (10,669, 1,576, 1,202 and 70) and saved its database; the second pass had reached 137 violations at 80% of its first iteration when it was stopped by hand, once lane-13 (below) had passed the point where the others failed. Lane-11 set the macros of each stack one row apart, on the idea that the abutment itself was at fault. It stopped after its first iteration, on another net and away from any abutment::

    Error: u_accumulator.u_bank6.read_data\[35\] 1 pin not visited #guides = 13
    frVia: at ( 71244 95760 )
    VIA VIA45 DEFAULT

The route ends on a ``VIA45`` at x = 71.244 um, on the M5 track just west of the east stack's pins, which span 71.246 to 71.270 um. The via's M4 enclosure (46 nm wide) overlaps the pin, but its centre lies 2 nm outside it, and the router's connectivity check does not count the pin as reached. Lane-12 put an M5 routing obstruction over each pin column, wide enough that no ``VIA45`` could overlap a pin. It stopped after its first iteration too, now on a west pin reached by a via at x = 17.820 um, 20 nm beyond the pin, through the obstruction.

The router's pin access report showed the cause. On lane-7's floorplan every one of the 278 distinct macro pins has only via access points, and none is planar::

    #macroGenAp            = 834
    #macroValidPlanarAp    = 0
    #macroValidViaAp       = 278

The pins are 24 nm squares inside the macro's own M4 obstruction, with their centres half-way between M4 tracks when the stacks stand on the core's lower edge. Lifted by 24 nm, every pin centre lies on an M4 track (the pins are 0.288 um apart and the macro is 42 um high, both whole M4 pitches), and the same report gives 278 planar access points and no via access::

    #macroGenAp            = 278
    #macroValidPlanarAp    = 278
    #macroValidViaAp       = 0

The floorplan now lifts both stacks by the amount that puts the pins on M4 tracks (24 nm here). Lane-13 routed that floorplan on eight threads and went through every iteration without ``DRT-0206``. The optimization iterations gave 10,475, 1,576, 1,127 and 21 violations, and the guides-tiles and stubborn-tiles iterations then held at 6 to 9 until the router's last iteration::

    [INFO DRT-0195] Start 60th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 6.
    Total wire length = 224606 um.
    Total number of vias = 360440.

The route took 127 minutes, most of it in the 57 iterations that could not clear the last six. All six are the same case, an M4 spacing marker between the wire on ``rd_out[0]`` of each upper macro and the M4 obstruction of the macro below it (``build/dvu_lane/reports/5_route_drc.rpt``)::

    violation type: Metal Spacing
        srcs: inst:u_accumulator.u_bank6.u_macro net:u_accumulator.u_bank7.read_data\[0\]
        bbox = (71.2460, 127.1040) - (71.2700, 127.1520) on Layer M4

That pin lies 48 nm above the macro's lower edge, so where two macros abut, its wire is 48 nm from the neighbour's obstruction, which the router does not accept. The macro's model has no layout of its own, so the marker is against the abstract only, and the GDS holds no metal of the SRAM there. The fix is a stack with one row between its macros as well as the lift, which still fits in the frozen outline (168.834 um of 169.560). It needs another detailed route of about two hours and is the next lane run. The final stage then placed filler, wrote the netlist, the SPEF and the GDS, and the lane's views were written from that database, one corner a session.

Global route of lane-7 (``build/dvu_lane/logs/5_1_grt.log``)::

    M2              233368         80835           34.64%             0 /  0 /  0
    M3              329159        193048           58.65%             0 /  0 /  0
    M4              251298         29566           11.77%             0 /  0 /  0
    M5              304129         76383           25.12%             0 /  0 /  0
    M6              210524          4003            1.90%             0 /  0 /  0
    Total          1328478        383835           28.89%             0 /  0 /  0

After repair on the global routes, setup at SS was +2.2 ps and hold +15.0 ps.

Lane-14: gapped stacks and the sign-off fixes
--------------------------------------------

Lane-14 takes every item that lane-13's route and sign-off left open in the flow, from a new synthesis of the frozen RTL:

- the macros of a stack stand 0.288 um apart (six M4 pitches, the least whole number that is at least one row), with the 24 nm lift kept, so that every macro pin stays on an M4 track;
- each SRAM's clock pin has a buffer of its own, a copy of the nearest ungated leaf buffer, fed from that leaf's input and placed halfway to the pin (lane-13 hung the pins on the leaf nets, and the four leaves that took them gave their 22 registers 111 ps of clock slew at TT);
- the two VIA56 cuts at each crossing of an M6 pin and an M5 strap become one centred cut where pdngen has trimmed the strap to 60 nm beside the SRAM halos (two cuts stuck out of such a strap and bent its M5, M5.AUX.3);
- the lane's port registers get the ``_reg`` rename that the top's synthesis already had, so that no internal node carries a port's name;
- the global route's repair keeps 10 ps of setup margin and 20% of capacitance margin (lane-13 missed setup on one clock gate enable by 2.2 ps and the capacitance limit on two nets by 10%).

The synthesis gave the same 29,104 cells, and ``scripts/port_names.py`` found no port name left inside the lane. The floorplan check passes, with the stacks' new rule (``make check-floorplan``), and fails on lane-13's abutted stacks. At the tree stage 3,557 hold buffers went in. After the global route's repair, setup at SS was +11.6 ps and hold +15.0 ps, with no overflow.

The detailed route took 7,170 s on eight threads, beside other runs. It gave 10,616, 1,556 and 1,148 violations in the first three optimization iterations, 6 in the guides-tiles iterations, and 0 in the first stubborn-tiles iteration, where it stopped::

    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 220531 um.
    Total number of vias = 358980.

The router's report (``build/dvu_lane/reports/5_route_drc.rpt``) is empty. The final stage, the GDS and the views (one corner a session) followed. The rule script found 33 clock trunk nets with pieces off M5-M6 (lane-13: 49) and no reserved-track violation.

Sign-off of lane-14
-------------------

``signoff run signoff/dvu_lane.toml -j 6 --record`` on the final database of lane-14, with lane-13's pending rows. Every item that those rows covered passed except clock slew and IR, so the run failed on six stale rows (routing, power, DRC, parasitics, slack, electrical). From its report::

    PASS  placement, size, grid, structure, design, lvs, equiv, corners, macros, crossings, rtl, exceptions, constrained, sdc, bench, coverage, gatesim, mutants
    pass  routing      opens 0 of 34513 signal nets, rules 0 violations, shorts 0
    pass  parasitics   SS: 0 of 34512 loaded nets have no or partial parasitics (TT and FF the same)
    pass  slack        setup/func/SS: 0.004151 ns, u_engine0.lagging_sample[0]/QN to u_engine0.u_lagging.slot[1].u_entry_gate.u_icg/ENA
                       hold/func/FF: 0.00943 ns, u_accumulator.update_other[27]/QN to u_accumulator.u_bank2.u_macro/wd_in[59]
    pass  electrical   capacitance/func/SS: 0 pins over; worst _50069_/Y 13.9 fF (at most 23.04); slew/func/SS: worst 0.2479 ns (at most 0.32)
    pass  drc          deck ran 258 rules, on 36 of the die's 162 windows; no judged marker
    pass  power        total 50.79 mW on the run test=workload, mode func, corner SS
    OPEN  clocks       slew/func/TT: 79.089 ps (at most 60), u_accumulator.update_half/CLK; 5 of 5059 pins over
    OPEN  ir           drop/VDD: 2.2605 % (at most 0.75), 14.2 mV at u_accumulator.u_bank7.u_macro (79.606, 149.136)
                       drop/VSS: 2.5792 % (at most 0.75), 16.2 mV at u_accumulator.u_bank2.u_macro (9.44, 106.464)

With the six stale rows removed and the two open rows brought up to date, a second whole run on the same database ended::

    SIGNOFF OPEN dvu_lane (not signed off): 24 passed; open: ir, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Both runs were made in a separate checkout of the same commit, where the locked limits are not found beside the checkout, so the lock check did not run in them (``not applicable: lock``); it ran in the main checkout (``signoff run --only lock,design``).

The lane's port registers keep their port's budget: the stream port registers lie within 23.0 ps of their mean at SS (at most 46.9). The IR drop is the first measured on the lane, since lane-13's parasitics did not fit its layout. Both rails are fed over their eight minimum-width M6 pins, and the worst drop sits at an SRAM of each stack, which draws 2.5 mW as the configuration states. Closing it takes more M6 pins (the top's M8 straps follow them) or more cuts to the SRAMs, and another lane route.

Sign-off of lane-13
-------------------

``signoff run signoff/dvu_lane.toml -j 6 --record`` on the final database of lane-13. The pending list still held the rows written before the lane was routed, so every check that passed failed on its stale row, and the verdict was ``SIGNOFF FAIL``. From its report::

    PASS  size, design, exceptions, constrained, sdc, coverage, bench, mutants
    pass  antenna, placement, structure, grid, equiv, crossings, lvs, corners, macros, rtl (each failed only on its stale pending row)
    OPEN  electrical   capacitance/func/SS: 2 pins over; worst _50061_/Y 25.26 fF (at most 23.04)
    OPEN  parasitics   SS: 78 of 34683 loaded nets have no or partial parasitics: det_data[22], det_data[21], ...
    OPEN  slack        setup/func/SS: -0.002198 ns, u_engine0.lagging_sample[1]/QN to u_engine0.u_lagging.slot[2].u_entry_gate.u_icg/ENA; 1 of 10778 endpoints miss
    OPEN  clocks       slew/func/TT: 111.08 ps (at most 60), in_data[18]/CLK; 80 of 5059 pins over
    OPEN  routing      rules/Metal_Spacing/M4: 6 (the abutment markers above)
    OPEN  power, ir    the parasitics do not fit the layout (pin ring_out[12]:6 not found)
    OPEN  drc          rule/M5.AUX.3: 12 of 'M5 may not bend' at (19.98, 37.75) in dvu_lane and 9 more
    OPEN  gatesim      fails from seed1, seed3: dvu_top_receive_buffer.sv:93: Assertion failed in dvu_tb.dut.u_merge.gen_buffer[6].u_buffer.buffer_room

Hold is met at every corner. The lane's registered outputs carry their ports' names, as the top's did until its synthesis renamed them, so the extracted nodes of those 78 nets clash with the ports, and power and IR drop cannot read the parasitics. The lane's synthesis needs the same rename, which changes its netlist and calls for another route. The gate simulation failures come from the bench's start-up window and are explained in ``runs/top-6.rst``. With the bench's fix, ``signoff run --only gatesim`` passed 24 of 24 runs (``build/signoff/lane_gatesim``). A second whole run (``build/signoff/dvu_lane``), with the bench's fix and the pending list brought up to date, ended::

    SIGNOFF OPEN dvu_lane (not signed off): 19 passed; open: routing, power, ir, drc, parasitics, slack, clocks, electrical

Its gate simulation passed, and every other figure was as in the first run.
