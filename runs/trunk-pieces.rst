Clock trunk pieces off their layers
===================================

The requirements' manufacturability rules put every clock net above the last buffer level on M5 to M6 in the lane and on M6 to M7 at the top. The rule script (``scripts/rules.py``) takes as a trunk every clock net that feeds a buffer, an inverter, a delay cell or a clock gate, and counts each of its wire segments below those layers that is longer than the 1 um it allows a pin's access. Release 1.0 (commit 9db3004, lane-16 and top-17) reads 61 such pieces in the lane and 307 at the top. This record sorts them, traces where they come from, and lists what was tried in this round.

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

None of this reached a routed database that closes, so the flow stays as in release 1.0. ``TRUNKS_FIRST=1`` is kept as the switch for the lane's trial, off by default, and the wide rule stays at 96 nm on M7.

Open
----

The ``rules`` row stays in ``signoff/pending`` with release 1.0's figures, 61 and 307. The small pieces at tree pins need the trunk nets to climb before the signal nets take the tracks above the tree cells, while the router keeps the room the neighbouring pins need for their access. The next step is the trunk route above with its markers judged on the trunk wires alone, once the obstructions are gone, and every trunk net in a marker then given back to the detailed route with its guides, rather than held. Nothing in the cell geometry forces these pieces: in lane-17's trunk route 839 of the 848 trunk nets that stand have no piece. At the top, the north feeds' long pieces follow from the 96 nm rule on M7. With a 32 nm M7 width the feeds went back on M7 and the wide nets' pieces fell from 114 to 71 at the detailed route (top-18), which has not been timed or signed off.
