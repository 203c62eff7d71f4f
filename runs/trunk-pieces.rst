Clock trunk pieces off their layers
===================================

The requirements' manufacturability rules put every clock net above the last buffer level on M5 to M6 in the lane and on M6 to M7 at the top. The rule script (``scripts/rules.py``) takes as a trunk every clock net that feeds a buffer, an inverter, a delay cell or a clock gate, and counts each of its wire segments below those layers that is longer than the 1 um it allows a pin's access. Release 1.0 (commit 9db3004, lane-16 and top-17) reads 61 such pieces in the lane and 307 at the top, and release 1.1 (commit 256278d, lane-16 and top-19) 61 and 281. This record sorts them, traces where they come from, and lists what was tried.

Classification
--------------

``scripts/trunk_pieces.py`` finds the trunk nets as the rule script does and lists every piece with its layer, length, the net's kind and driver, whether the net has a non-default rule, its tree and register loads, and the distance from the piece to the nearest pin of a tree cell on the same net. Its lists for the release run's final databases are ``runs/trunk-pieces-lane-16.csv`` and ``runs/trunk-pieces-top-17.csv``, and its summaries read::

    dvu_lane: 61 pieces off M5-M6 on 55 of 868 trunk nets (build/dvu_lane/6_final.def)

    kind                         pieces  nets  layers                     length um   to pin um  wide  mixed
    first net below a root           24    18  M2:2 M3:3 M4:19          1.01-2.83   0.00-4.83      24      0
    leaf delay chain link            22    22  M2:6 M3:14 M4:2          1.01-1.46   0.00-0.27       0      0
    clock gate output                 6     6  M2:4 M4:2                1.15-1.48   0.00-0.12       6      0
    leaf level net                    5     5  M2:2 M3:2 M4:1           1.01-1.46   0.00-0.00       0      0
    tree level net                    3     3  M2:2 M3:1                1.22-2.02   0.00-0.00       0      0
    root delay chain link             1     1  M3:1                     1.44-1.44   0.02-0.02       0      0

    distance to the nearest tree cell pin on the net: touching a tree pin 33, within 0.5 um 25, within 2 um 1, farther 2

    dvu: 307 pieces off M6-M7 on 173 of 558 trunk nets (build/dvu/6_final.def)

    kind                         pieces  nets  layers                     length um   to pin um  wide  mixed
    H-tree, tap or feed             110    51  M2:10 M3:15 M4:54 M5:31  1.03-192.77 0.00-65.75    107      0
    first net below a root           68    45  M2:7 M3:18 M4:31 M5:12   1.01-3.96   0.00-8.76       0      0
    leaf level net                   60    13  M2:5 M3:14 M4:26 M5:15   1.01-152.79 0.00-21.40      0      0
    delay chain link                 33    30  M2:1 M4:32               1.03-4.86   0.00-3.84       0      0
    clock gate output                24    24  M2:10 M3:12 M4:2         1.01-1.91   0.00-0.43       0      0
    tree level net                   10     9  M3:5 M4:4 M5:1           1.06-2.16   0.00-15.73      0      0
    ring entry repeater               2     1  M4:2                     5.66-6.14   0.12-21.29      0      0

    distance to the nearest tree cell pin on the net: touching a tree pin 108, farther 59, within 0.5 um 122, within 2 um 18

"wide" counts pieces on nets with a non-default rule (the tree builder's double spacing on the lane's root nets, and the top's 96 nm trunk rule on its hand-built nets), and "mixed" pieces on nets that also clock registers directly. No net with a piece drives a register, so every piece lies between tree cells. Note that the lane's pieces run up to 2.83 um, not 1.7 um as the earlier records read off the first 20 lines of the rule report.

By length, the lane's pieces are 57 of 1 to 2 um and 4 of 2 to 5 um. The top's are 179 of 1 to 2 um, 90 of 2 to 5 um and 38 longer, and 29 of the long ones lie on the wide nets.

Where they come from
--------------------

The rule report's count through closure:

.. list-table::
   :header-rows: 1

   * - run
     - lane
     - run
     - top
     - step that changed it
   * - lane-14
     - 33
     - top-8
     - 143
     -
   * - lane-15
     - 63
     - top-11
     - 135
     - lane: leaf delay chains in front of early leaves (``runs/lane-15.rst``)
   * - lane-16
     - 61
     - top-13
     - 279
     - top: the 96 nm rule on the hand-built trunk nets (105 pieces on them)
   * -
     -
     - top-14, top-15
     - 308, 317
     - top: the strips' tree and the lanes' delay chains rebuilt
   * -
     -
     - top-17
     - 307
     - top: the first ECO pass routes the wide nets again

Inside top-17, the detailed route left 293 pieces and the first ECO pass raised them to 307. That pass took the leaf level pieces from 36 to 60, among them a 152.8 um M4 wire of ``clknet_1_0__leaf_ring_clock_register_clock`` along the north strip, and the wide nets' pieces from 114 to 107. The lane's ECO changed none (61 after the detailed route and 61 at the end).

Causes
------

**Neighbouring pins joined below the clock layers.** In both levels most pieces are 1 to 4 um long and touch, or lie within 0.5 um of, a tree cell's pin. The router climbs from one pin to M2, M3 or M4, runs to the via stack of a neighbouring pin of the same net, and climbs to the clock layers only there. For example, ``clkbuf_4_8_0_ring_clk`` and ``clkbuf_4_9_0_ring_clk`` stand in one row 1.35 um apart, and lane-16 joins their inputs with a 1.22 um M4 wire at y = 161.58 um before a single stack takes ``clknet_0_ring_clk`` up to M5 at x = 54.30 um. The global route guides that net below M5 only in each pin's own routing cell (0.57 um square), so the M4 wire leaves its guide, and no M5 strap stands over the first pin (the straps are at x = 52.38 and 52.57 um). The leaf delay chains are the clearest case: each link is a one-load net between two BUFx2 that stand side by side, 1.0 to 1.5 um apart, and 22 of them are joined on M2 or M3. The clock gates' outputs and the first nets below each root (the root's 4 to 16 loads clustered around it) behave the same way.

**A 96 nm wire has no M7 track between two reserved tracks.** The top's hand-built trunk nets carry a rule of 96 nm width and 64 nm spacing on M6 and M7. Every fifth M7 track (320 nm apart) carries a 32 nm routing obstruction for chip routing, and the technology LEF asks 72 nm beside any M7 wire wider than 32 nm. A 96 nm wire on the second track after a reserved one leaves 64 nm to that obstruction, and on the third leaves 64 nm to the next one::

      reserved         track 2          track 3          reserved
         |                |                |                |
    x:   0      48 64   128 ... 176      192 ... 240      304  320  (nm)
       [obs]<-- 64 -->[ 96 nm wire ]                        [obs]
       [obs]                            [ 96 nm wire ]<-- 64 -->[obs]
                         72 nm needed on each side

A 96 nm wire would need 240 nm of the 288 nm between the obstructions, centred 160 nm from a reserved track, where no track lies. The global route still guides these nets on M7 (``clock_north_feed_5_clock`` has 193.8 um of M7 guide and 1.1 um on each layer below, in top-17's global route), and the detailed router puts their vertical runs on M5 instead. These are the five north feeds of 183 to 193 um on M5 in the channels between the lanes, and most of the 107 wide-net pieces beside the H-tree buffers.

**The ECO's reroute.** The first ECO pass takes the wires off the wide nets and routes them again, with the repair's incremental global route, which also routed the leaf level net above along the north strip on M4.

Attempts in this round
----------------------

The three earlier attempts (a layer assignment in the flow, the wide trunk rule of top-13, trunk reroutes in the ECO of top-15 to top-17) stand in the earlier records. This round tried three more, on the databases of the release 1.0 run, in a build of its own. Every OpenROAD session below read the databases afresh.

**The trunk nets routed again on the routed lane, with the other nets held.** The 55 lane nets with pieces lost their wires. Every other net (32,586) was held as special wiring, with 652,134 shapes and the 53,185 patches from the DEF, and M1 to M4 were closed within 4 um of each net except 0.2 um around each of its 230 pins. Two router iterations on 8 threads took 6 min 42 s and left 372 violations, all at those pins: 213 metal spacing, 65 shorts, 65 end-of-line keep-out, 16 end-of-line spacing, 10 cut spacing and 3 cut shorts, against the held wires. Once the other nets are routed, the tracks over the tree cells' pins are taken, so a stack cannot climb there without moving them. The router also wrote back no wire for any net it read as special, so the held nets lost theirs. This cannot serve as an ECO.

**The trunk nets first, on the lane** (run lane-17, ``make route-lane TRUNKS_FIRST=1``, a trial). A stage of its own (``flow/route_trunks.tcl``) routes the 868 trunk nets on lane-16's global route before any other net, which keeps its guides aside and so stays unrouted. M1 to M4 are closed over the gaps between pins of one trunk net up to 3 um apart, 0.3 um to either side, except 0.15 um about every trunk pin (90,284 obstructions). The detailed route then routes the other nets with the trunk nets' guides aside, so that the router leaves the trunk wires as they stand.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - trunk route, 5 iterations on 14 threads (516 s)
     - 941, 288, 253, 141 and 138 violations; 104 of the 138 lie against the temporary obstructions and go with them, and the 20 trunk nets in the other 34 lose their wires
   * - rule script on the 848 trunk nets that stand
     - 9 pieces on 9 nets, 1.01 to 1.87 um (lane-16: 61 on 55)
   * - detailed route of the rest, with the 848 held
     - 13,245, 1,825, 1,384, 429, 390 and 390 violations after 8 iterations (about 30 minutes on 14 threads); 252 M1 and 136 M2 spacing markers in the last report. Stopped.

The trunk wires themselves come out nearly on their layers, so the gaps do what they should. A diagnostic rerun of the detailed route to its fourth iteration (429 violations, the same path as above) wrote the markers out. 398 of them touch a held trunk wire, on 145 trunk nets: 129 lie between the trunk wire and a neighbouring cell's own shapes, 122 within the trunk net alone (its M1 and M2 landings), and 147 against another net. So the markers sit on the held trunk wires, on M1 and M2 beside the cells, and a router that may not move a trunk wire cannot clear them. The trunk route's own report ended with 138 markers, so many of these appear only once the other nets are routed; why has not been traced. Two more probes bear on the next step. A detailed route started on a routed database routed it afresh (227 violations 60% into the first iteration, where the database had none), so the trunk wires can only stand through the main route if they are held out of it. On lane-16's routed database, with the trunk nets' guides aside and 1,588 other nets stripped, the router stopped in its third iteration with ``DRT-1231`` (a pin without an access point). Two probes before these seemed to show the closed layers changing nothing; the router had read the design once, at ``pin_access``, and did not see obstructions made after it. The stages above make their obstructions before any router command.

**The trunk rule at M7's minimum width** (run top-18, a trial to the detailed route): 245 pieces against top-17's 293, the north feeds back on M7, and 0 router violations (``runs/top-18.rst``). The pieces at tree pins stay.

None of this reached a routed database that closes, so the flow stayed as in release 1.0 for that round. ``TRUNKS_FIRST=1`` is kept as the switch for the lane's trial, off by default.

The M7 width through the whole flow, and the gaps closed in the whole route
-----------------------------------------------------------------------------

**The trunk rule at M7's own width, top to GDS** (run top-19, ``runs/top-19.rst``). The hand-built trunk nets' rule is now 96 nm on M6 and 32 nm on M7, 64 nm apart on both (``flow/dvu/setup.tcl``). Top-19 took it through the whole top flow, both ECO passes and a whole ``signoff run``, on release 1.0's lane: setup +9.4 ps, hold +28.4, +19.1 and +3.0 ps at SS, TT and FF, port registers 38.8 ps from their mean, clock slew 38.5 ps, routing and IR passing, and ``drc`` open on the same 102 M4.S.2 markers. The rule script reads 245 pieces after its detailed route and 281 at its final stage (release 1.0: 293 and 307). ``scripts/trunk_pieces.py`` on its final database, which the release 1.1 run rebuilt with the same pieces (its list is ``runs/trunk-pieces-top-19.csv``; the release's lane list equals ``runs/trunk-pieces-lane-16.csv`` line for line)::

    dvu: 281 pieces off M6-M7 on 154 of 558 trunk nets (build/dvu/6_final.def)

    kind                         pieces  nets  layers                     length um   to pin um  wide  mixed
    H-tree, tap or feed              82    29  M2:4 M3:7 M4:67 M5:4     1.00-7.87   0.00-98.80     79      0
    first net below a root           64    46  M2:7 M3:18 M4:26 M5:13   1.01-2.93   0.00-5.91       0      0
    leaf level net                   59    13  M2:2 M3:13 M4:31 M5:13   1.04-144.29 0.00-5.65       0      0
    delay chain link                 45    38  M2:1 M4:44               1.01-4.86   0.00-3.65       0      0
    clock gate output                24    23  M2:8 M3:14 M4:2          1.01-1.91   0.00-0.38       0      0
    tree level net                    5     4  M3:4 M4:1                1.02-2.16   0.00-0.22       0      0
    ring entry repeater               2     1  M4:2                     1.30-2.40  14.59-25.49      0      0

The north feeds stay on M7 through both ECO passes, so the 183 to 193 um M5 pieces are gone, and the longest piece on a wide net is now 7.9 um. Most of the wide nets' 82 pieces lie in one row of H-tree buffers (``ring_tree0``, ``ring_tree01`` and ``ring_tree010`` at y = 204.7 um), where M4 wires join the inputs of neighbouring buffers of one net: the same cause as the lane's pieces, on a wider net. The first ECO pass adds 36 pieces. When it routes the wide nets again their pieces go from 74 to 82, and the leaf level's go from 32 to 59, among them a 144.3 um M4 and M5 run of the leaf net that feeds the copied ring clock driver, which the pass routes with M6 closed to its new routes (``flow/eco.tcl``). Release 1.1 carries this rule; its figures are in ``runs/release-1.1.rst``.

**The gaps closed in the whole detailed route** (``TRUNK_GAPS=1``, off by default; runs lane-18 and top-20, trials on the global routes of release 1.0's lane and of top-19). Lane-17 showed that obstructions over the gaps between neighbouring pins of one trunk net keep the trunk wires on their layers, but that holding those wires made the rest unroutable. The switch keeps the obstructions for the whole detailed route instead, so that every net is routed together and may still move. ``close_trunk_gaps`` (``flow/trunks.tcl``) finds the gaps between pins of one trunk net up to 3 um apart and closes them 0.3 um to either side on M2 up to the layer below the clock layers, leaving holes of 0.25 um about the trunk pins on every such layer, of 0.1 um about other nets' pins on M2, and vertical slots over other nets' pins on M3, so that no pin loses its access. The obstructions are removed after the route, and the stage counts only the router's markers that do not name one.

.. list-table::
   :header-rows: 1

   * - run
     - gaps and obstructions
     - router markers by iteration
     - outcome
   * - lane-16 (release 1.0, no gaps)
     -
     - 12,127, 2,108, 1,681, 52 and 0 (29 min on 14 threads)
     - routed, 61 pieces at the end
   * - lane-18
     - 977 gaps on 868 trunk nets, 38,038 obstruction pieces on M2 to M4 (21 s to make)
     - 18,569, 3,918, 3,361, 473, 106, 24, 16, 15, 15; the ninth iteration's ``stubborn tiles`` pass took about 25 min without a change
     - stopped in the ninth iteration, no database
   * - top-19 (no gaps)
     -
     - 13,849, 2,363, 1,818, 148, 43, 1 and 0
     - routed, 245 pieces at the detailed route
   * - top-20
     - 499 gaps on 558 trunk nets, 32,042 obstruction pieces on M2 to M5
     - 40,336, 8,615, 6,062 and 2,124 after four iterations
     - stopped in the fifth iteration to free the machine, no database

With the gaps closed, the lane's route settles at 15 markers in eight iterations, where release 1.0's reached none in five, and the top's starts at three times its markers and falls more slowly. Neither run wrote a database, so which of the lane's 15 markers lie against the obstructions, and how many pieces such a route leaves, has not been measured. A rerun of lane-18 that stops after eight iterations (``-droute_end_iter 8``, now in ``flow/dvu_lane/route.tcl`` when the switch is on) started beside the release 1.1 run on its lane's global route, at the lowest priority on six threads; it repeated lane-18's first two iterations exactly (18,569 and 3,918 markers) and was stopped after four hours, short of its third, to free the machine. So that measurement is still the next step. The switch stays off in the flow.

On the mended RTL (lane-20 and top-22)
--------------------------------------

Lane-20 and top-22 are the layouts of the RTL with the STATUS, ``COMMIT`` and stream port mends
(``runs/lane-20.rst``, ``runs/top-22.rst``). ``scripts/trunk_pieces.py`` on their final databases
(``runs/trunk-pieces-lane-20.csv``, ``runs/trunk-pieces-top-22.csv``)::

    dvu_lane: 92 pieces off M5-M6 on 60 of 688 trunk nets (build/dvu_lane/6_final.def)

    kind                         pieces  nets  layers                     length um   to pin um
    leaf level net                   31    11  M2:1 M3:4 M4:26          1.01-11.61  0.00-9.95
    first net below a root           25    19  M2:6 M3:1 M4:18          1.00-2.38   0.00-1.17
    leaf delay chain link            20    20  M2:6 M3:13 M4:1          1.01-1.71   0.00-0.31
    tree level net                    8     3  M3:7 M4:1                1.19-3.10   0.00-0.95
    clock gate output                 5     5  M2:3 M4:2                1.00-1.73   0.00-0.10
    root delay chain link             3     2  M3:2 M4:1                1.49-5.13   0.00-1.46

    dvu: 227 pieces off M6-M7 on 152 of 535 trunk nets (build/dvu/6_final.def)

    kind                         pieces  nets  layers                     length um   to pin um
    first net below a root           67    45  M2:4 M3:13 M4:28 M5:22   1.01-3.21   0.00-7.77
    H-tree, tap or feed              52    27  M2:2 M3:2 M4:47 M5:1     1.01-99.28  0.00-55.47
    delay chain link                 39    33  M4:39                    1.03-5.54   0.00-3.90
    clock gate output                30    27  M2:10 M3:13 M4:5 M5:2    1.01-2.52   0.00-0.48
    leaf level net                   19    13  M2:1 M3:6 M4:9 M5:3      1.02-3.89   0.00-26.62
    tree level net                   12     6  M3:3 M4:1 M5:8           1.17-2.28   0.00-3.98
    ring entry repeater               8     1  M4:8                     3.84-4.51  10.91-62.81

The lane has 31 more pieces than lane-16, most of them on leaf level nets: 18 lie on
``clknet_1_0__leaf_clk_regs``, the register tree's first net, which the global route laid on M4
rather than M6 (``runs/lane-21.rst`` traces this; it was not read from the hold buffers, whose
share of the increase is the leaf delay chain links). At the top the 144.3 um leaf run is gone, because this first ECO
pass copied no ring clock driver, but one H-tree net now has a 99.3 um M4 piece. Neither level was
worked on for this rule in these runs.

The lane's hold repair and global route mended (lane-21, lane-22)
-----------------------------------------------------------------

Lane-21 (``runs/lane-21.rst``) keeps lane-20's netlist and tree stage and mends hold on the global
routes to 15 ps at the registers and 25 ps at the SRAM inputs, with 150 hold buffers in place of
4,296. It has 82 pieces on 47 nets (``runs/trunk-pieces-lane-21.csv``): the leaf delay chain links
fell from 20 to 10, and the 20 pieces on ``clknet_1_0__leaf_clk_regs`` stayed. Its guides showed
why: with the functional SDC loaded, the global router gave that net 58 guides on M4 and one on M6,
and without it 66 on M5 and 25 on M6. Lane-22 (``runs/lane-22.rst``) runs the global route before
reading the SDC and has 52 pieces on 42 nets (``runs/trunk-pieces-lane-22.csv``), 1.00 to 4.84 um,
8 of them on leaf level nets; the rest are the neighbouring-pin joins below the clock layers.
Top-24, the top on lane-22's views (``runs/top-24.rst``, ``runs/trunk-pieces-top-24.csv``), has
239 pieces on 156 nets, the longest 60.47 um (top-22: 227, the longest 99.28 um); the top was not
worked on for this rule.

Release 1.2 (``runs/top-25.rst``) rebuilt the lane with the same 52 pieces and laid out the top
again with the trunk rule at 72 nm spacing on M6: top-25 has 237 pieces on 162 nets, 1.00 to
44.96 um (``runs/trunk-pieces-top-25.csv``). The top was not worked on for this rule.

Top-26 (``runs/top-26.rst``), the top laid out again from its clock stage with the ring roots on
the wide rule and the ECO's rectangles beside the standing trunk wires, has 214 pieces on 145 of
540 trunk nets, 1.00 to 49.21 um (``runs/trunk-pieces-top-26.csv``): 82 on first nets below a
root, 58 on H-tree, tap and feed nets (56 of them on wide-rule nets), 26 on delay chain links, 25
on clock gate outputs, 14 on leaf level nets, 5 on tree level nets and 4 on the ring entry
repeaters. The top was not worked on for this rule either; the count moved with the new layout.

Open
----

The ``rules`` row stays in ``signoff/pending``, now with top-26's figures, 52 and 214 (release 1.2: 52 and 237; top-24: 239; lane-20 and top-22: 92 and 227; release 1.1: 61 and 281; release 1.0: 61 and 307). Four different attempts have missed: the ECO's trunk reroutes (top-15 to top-17), the trunk nets routed first and held (lane-17), the trunk rule at M7's own width (top-18 and top-19, now in the flow, which took the north feeds back to M7 and 26 pieces off the top), and the gaps closed through the whole detailed route (lane-18 and top-20, which did not converge). The best figures for routed databases with timing met are lane-22's 52 in the lane and top-26's 214 at the top, and lane-17's 9 pieces for the trunk nets routed alone, on a database whose other nets did not route.

The causes that stand are the two above. The top's global route also reads the SDC before routing, which in the lane took the register tree's first net off the clock layers (``runs/lane-21.rst``); at the top the reverse order was measured once, on a copy of top-26's build from the global route stage (run top-27, not committed): its detailed route has 239 pieces on 156 nets, against 200 on 142 nets in top-26's detailed route (before the ECO), with 16 more on delay chain links and 12 more on leaf level nets, and the global route stage's setup estimate fell from +21.2 to -11.2 ps. The top keeps the SDC before its global route. First, the routers join neighbouring pins of one trunk net below the clock layers, on 1 to 8 um wires beside the tree cells; once the signal nets are routed, the tracks over those cells are taken, and neither holding the trunk wires nor closing the gaps for the whole route has yet given a route that closes. Second, at the top, the first ECO pass reroutes the changed leaf nets with M6 and M7 closed, which laid the 144.3 um M4 and M5 run of the leaf net feeding the copied ring clock driver and 26 more leaf level pieces. Nothing in the cell geometry forces any piece: in lane-17's trunk route 839 of the 848 trunk nets that stand have no piece, so no piece is argued as forced and none is set aside.

The next steps, in order: rerun lane-18's route to its eighth iteration and sort its markers into those against the obstructions and the real ones, and its pieces; in the ECO, route a changed net that feeds a tree cell on the trunk layers rather than below them; and at the top, give the H-tree buffers that stand in one row (``ring_tree0``, ``ring_tree01``, ``ring_tree010``) room above their inputs.
