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

Global route of lane-7 (``build/dvu_lane/logs/5_1_grt.log``)::

    M2              233368         80835           34.64%             0 /  0 /  0
    M3              329159        193048           58.65%             0 /  0 /  0
    M4              251298         29566           11.77%             0 /  0 /  0
    M5              304129         76383           25.12%             0 /  0 /  0
    M6              210524          4003            1.90%             0 /  0 /  0
    Total          1328478        383835           28.89%             0 /  0 /  0

After repair on the global routes, setup at SS was +2.2 ps and hold +15.0 ps.
