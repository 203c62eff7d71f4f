Runs
====

One row a run that reached a stage of the flow. Slack is at SS with the functional SDC, 28 ps of setup uncertainty and 5% derates, with ideal clocks before the clock tree and estimated parasitics before detailed routing; hold is the worst of SS and FF once both are loaded. Area is the standard-cell area reported by the stage named. Runs lane-5 to lane-18 and top-5 to top-21 are on the frozen RTL, and lane-19 and later and top-22 and later on the RTL with the STATUS, ``COMMIT`` and stream port mends.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - hold buffers
     - placed cells
     - record
   * - lane-1
     - ``dvu_lane``, N = 8, one ABC pass
     - placement
     - -301.6
     - -195,843
     - +15.7
     - not routed
     - not routed
     - 9,275 (72% of the core, macros included)
     - not recorded
     - not recorded
     - ``lane-placement.rst``
   * - lane-2
     - ``dvu_lane``, N = 8, SRAM inputs mapped first
     - placement
     - +48.0
     - 0
     - +8.7
     - not routed
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - ``lane-placement.rst``
   * - lane-3
     - ``dvu_lane``, N = 6
     - placement
     - -2.1
     - -47.3
     - +11.1
     - not routed
     - not routed
     - 10,028 (68% of the core, macros included)
     - not recorded
     - not recorded
     - ``lane-placement.rst``
   * - lane-4
     - ``dvu_lane``, N = 6, registered crossing take
     - placement
     - -0.3
     - -1.3
     - +8.2
     - not routed
     - not routed
     - 9,983 (68% of the core, macros included)
     - not recorded
     - not recorded
     - ``lane-placement.rst``
   * - lane-5
     - ``dvu_lane``, frozen RTL, 1,606 sites
     - detailed routing, stopped by ``DRT-0255`` on the east SRAM stack
     - +0.4 (clock tree)
     - 0
     - +12.1
     - 0
     - not finished
     - 71% of the core after the clock tree
     - not recorded
     - not recorded
     - ``lane-routing.rst``
   * - lane-6
     - ``dvu_lane``, 1,607 sites (east pins on M3 tracks)
     - detailed routing, stopped by ``DRT-0255`` again
     - +0.01 (global route)
     - 0
     - +15.0
     - 0
     - not finished
     - 71% of the core
     - not recorded
     - not recorded
     - ``lane-routing.rst``
   * - lane-7
     - ``dvu_lane``, 1,609 sites (no M5 track over the east pins)
     - detailed routing, stopped by ``DRT-0206`` after its fifth iteration (8 violations left)
     - +2.2 (global route)
     - 0
     - +15.0
     - 0
     - 8 before the stop
     - 10,469 um2 (71% of the core) after the clock tree
     - not recorded
     - not recorded
     - ``lane-routing.rst``
   * - lane-8
     - ``dvu_lane``, lane-7's global route, ten threads, no guide updates
     - detailed routing, stopped by ``DRT-0206`` again (8 violations left)
     - +2.2 (global route)
     - 0
     - +15.0
     - 0
     - 8 before the stop
     - as lane-7
     - not recorded
     - not recorded
     - ``lane-routing.rst``
   * - lane-9
     - ``dvu_lane``, as lane-8 with ``-droute_end_iter 4``, twelve threads
     - detailed routing, stopped by ``DRT-0206`` again (8 violations left)
     - +2.2 (global route)
     - 0
     - +15.0
     - 0
     - 8 before the stop
     - as lane-7
     - not recorded
     - not recorded
     - ``lane-routing.rst``
   * - lane-10
     - ``dvu_lane``, as lane-7, two detailed routes (``-droute_end_iter 3``, then a repair route), six threads
     - detailed routing, first pass saved with 70 violations; second pass stopped by hand
     - +2.2 (global route)
     - 0
     - +15.0
     - 0
     - 70 after the first pass
     - as lane-7
     - not recorded
     - not recorded
     - ``lane-routing.rst``
   * - lane-11
     - ``dvu_lane``, macros of a stack one row apart
     - detailed routing, stopped by ``DRT-0206`` after the first iteration (an east pin reached by a via beside it)
     - +0.4 (global route)
     - 0
     - +15.0
     - 0
     - 8,011 before the stop
     - not recorded
     - not recorded
     - not recorded
     - ``lane-routing.rst``
   * - lane-12
     - ``dvu_lane``, as lane-7 with M5 obstructions over the SRAM pin columns
     - detailed routing, stopped by ``DRT-0206`` after the first iteration (a west pin reached by a via beside it)
     - +2.6 (global route)
     - 0
     - +15.0
     - 0
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``lane-routing.rst``
   * - lane-13
     - ``dvu_lane``, stacks lifted 24 nm so that the SRAM pins lie on M4 tracks
     - routed, filled, GDS and views
     - +0.25 (global route); -2.2 at sign-off
     - 0; -2.2 at sign-off
     - +15.0 (global route)
     - 0
     - 6 (M4 spacing to the SRAM obstruction at the abutments)
     - not recorded
     - not recorded
     - not recorded
     - ``lane-routing.rst``
   * - lane-14
     - ``dvu_lane``, macros of a stack 0.288 um apart, SRAM clock buffers, single cuts on trimmed straps, port registers renamed, repair margins
     - routed, filled, GDS, views and two whole sign-off runs (SIGNOFF OPEN: IR, clocks)
     - +11.6 (global route); +4.2 at sign-off
     - 0 at sign-off
     - +15.0 (global route); +9.4 at FF at sign-off
     - 0
     - 0
     - 4,794 um2 of cells at sign-off
     - 3,684 (3,557 at the tree, 127 at global route)
     - 33,882
     - ``lane-routing.rst``
   * - lane-15
     - ``dvu_lane``, M6 pins every 22 reserved groups and M5 straps every 2.7 um, leaf delay buffers, scan chains stitched again by clock leaf, supply pins in pieces in the abstract
     - routed, filled, GDS, views and a whole sign-off run
     - +10.7 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - 0
     - not recorded
     - 1,180 (1,119 at the tree, 61 at global route), and 622 leaf delay buffers
     - 31,998
     - ``lane-15.rst``
   * - lane-16
     - ``dvu_lane``, chains start behind the port buffers, 25 ps of setup margin at global route, and the ECO stage
     - routed, ECO, filled, GDS, views and a whole sign-off run (SIGNOFF PASS)
     - +8.9 (sign-off; -2.0 routed, before the ECO's seven Vt swaps)
     - 0
     - +12.7 (sign-off, FF)
     - 0
     - 0
     - 4,661.8 (sign-off)
     - 1,181 (1,117 at the tree, 64 at global route), and 622 leaf delay buffers
     - 32,011
     - ``lane-16.rst``
   * - top-0
     - ``dvu``, lanes from lane-3's abstract
     - placement
     - -185.7
     - -2,437.9
     - +9.5
     - not routed
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - ``top-placement.rst``
   * - top-1
     - ``dvu``, timing repair after legalization
     - placement
     - +56.3
     - 0
     - +9.5
     - not routed
     - not routed
     - 131,724 (76% of the core, lanes included)
     - not recorded
     - not recorded
     - ``top-placement.rst``
   * - top-2
     - ``dvu``, own tie cells, registered crossing take, placement from the quick placement
     - placement
     - +5.7
     - 0
     - +12.4 (FF before repair +0.9)
     - not routed
     - not routed
     - 17,471 placed cells
     - not recorded
     - not recorded
     - ``top-placement.rst``
   * - top-3
     - ``dvu``, mesh on the lanes' M6 pins, placed lane views
     - placement
     - -145.8
     - not recorded
     - +8.5
     - not routed
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - ``top-3.rst``
   * - top-4
     - ``dvu``, planned clock trees, stand-in lane latency
     - detailed routing, stopped at iteration 3 (obsolete lane outline)
     - -80.7 (clock tree), -99.3 (global route)
     - -248
     - -22.2 at FF (clock tree)
     - 0
     - 981 at iteration 2
     - 127,345 um2 with the lanes
     - not recorded
     - not recorded
     - ``top-4.rst``
   * - top-5
     - ``dvu``, frozen RTL and lane outline, lane views from lane-7's global route
     - routed and filled (no GDS: no lane GDS yet)
     - -3.2 (clock tree), -38.9 (global route)
     - -98.3
     - +9.7 (clock tree)
     - 0
     - 0
     - 127,059 um2 with the lanes (76%)
     - not recorded
     - not recorded
     - ``top-5.rst``
   * - top-6
     - ``dvu``, port register names, shift resets held, lane views of lane-13's global route
     - routed, filled, GDS, whole sign-off run
     - -33.8 (global route); -28.0 at sign-off
     - -60.1 (global route)
     - -124.8 at SS and -79.8 at FF at sign-off
     - 0
     - 0
     - not recorded
     - not recorded
     - not recorded
     - ``top-6.rst``
   * - top-7
     - ``dvu``, reworked clock trees and hold repair, interim lane views of lane-10
     - global route (estimates; not routed)
     - -92.4 (far ``scan_out`` ports)
     - not recorded
     - +4.6 at FF (one-corner sessions)
     - 0
     - not routed
     - not recorded
     - not recorded
     - not recorded
     - ``top-7.rst``
   * - top-8
     - ``dvu``, top-7's clock trees with lane pins balanced, scan outputs under the lanes, strip VDD straps, six-row grid stacks; lane-14's final views
     - routed, filled, GDS, whole sign-off run (SIGNOFF FAIL: IR without a row; open slack, clocks, electrical, levels)
     - -67.4 (global route); -1.0 at sign-off
     - -1.0 at sign-off
     - +7.9 (global route); -88.4 at FF at sign-off
     - 0
     - 0
     - 4,364 um2 of cells at sign-off
     - 7,057 (6,917 at the tree, 140 at global route)
     - 25,929
     - ``top-8.rst``
   * - top-ir
     - ``dvu``, top-8's routed database with its supply wires rebuilt by this grid (dense M8 rows, M9 every 5 um, landings every 0.16 um, 20 by 5 bumps alternating both ways)
     - IR drop on a copy of top-8 (``make top-ir``); a rebuild on the grid stopped in detailed routing
     - -69.3 (global route)
     - -69.3 (global route)
     - +7.1 (global route)
     - 0
     - 118 router violations when stopped, M5 in the strips
     - not recorded
     - not recorded
     - not recorded
     - ``top-ir.rst``
   * - top-9
     - ``dvu``, H-trees with a buffer per child for clk and ring_clk, port registers at the top's mean, scan chains in tree order, margins closed beside the outer lanes; lane-14's final views
     - global route (estimates; not routed)
     - +11.6 (global route)
     - 0
     - +10.0 at FF (global route)
     - 0
     - not routed
     - 126,673 um2 with the lanes (tree stage)
     - 2,018 at the tree (global route not recorded)
     - not routed
     - ``top-9.rst``
   * - top-10
     - ``dvu``, top-9's clock trees and the grid of top-ir together, on lane-15's routed views with the supply pins in pieces
     - detailed route not converged (105 to 173 markers on M5 and M6 from the fifth to the 27th iteration)
     - +19.6 (global route)
     - 0
     - +10.1 (global route)
     - 0
     - 105 to 173 router markers, stopped
     - not recorded
     - 1,964 (1,950 at the tree, 14 at global route)
     - not routed
     - ``top-10.rst``
   * - top-11
     - ``dvu``, top-10 with the strips' M5 straps and stacks kept 1.08 um from the lanes' pin edges, and the ECO stage, on lane-15
     - routed, ECO, filled, GDS and a whole sign-off run (SIGNOFF FAIL, 22 passed)
     - +14.9 (sign-off)
     - 0
     - -17.0 (sign-off, FF)
     - 0
     - 0 (seven iterations)
     - 4,053.2 (sign-off)
     - 1,971 (1,950 at the tree, 21 at global route) and 190 in front of stream outputs
     - 21,161
     - ``top-11.rst``
   * - top-12
     - ``dvu``, top-11's flow on lane-16's views, with hold margins, input hold buffers, a 40% slew margin, late tree cells' supplies and the scan crossing entry (passes a to d)
     - global route (no pass routed)
     - -16.8 (global route, pass d; c: -16.8, b: -36.1)
     - -
     - +9.9 (global route, pass d)
     - 0
     - not routed
     - not recorded
     - 3,050 at the tree, 515 behind stream inputs and 81 at global route (pass d); 11,863 at the tree in pass b
     - not routed
     - ``top-12.rst``
   * - top-13a
     - ``dvu``, the trunk nets on a wide rule (96 nm, 64 nm apart) and a 535 ps floor under the register target, on views of lane-16's global route
     - routed, ECO (clock judged, not signed off)
     - +6.1 (after the ECO; -1.2 routed, -4.9 at global route)
     - -
     - +1.7 (after the ECO; -5.8 routed)
     - 0
     - 0 (seven iterations)
     - not recorded
     - 2,047 at the tree, 200 in front of stream outputs, 813 behind stream inputs
     - not recorded
     - ``top-13.rst``
   * - top-13
     - ``dvu``, as top-13a on lane-16's routed views, with the global route's estimate taken without the wide rule
     - routed, ECO, filled, GDS, hand-off views and a whole sign-off run (SIGNOFF FAIL, 24 passed)
     - +6.2 (sign-off; -5.9 routed, +10.9 at global route)
     - 0
     - -19.2 (sign-off, FF; -22.9 routed, +8.1 at global route)
     - 0
     - 0 (eight iterations)
     - 4,342.1 (sign-off)
     - 3,184 at the tree, 186 in front of stream outputs, 449 behind stream inputs and 83 at global route
     - 23,783
     - ``top-13.rst``
   * - top-13e
     - ``dvu``, top-13's routed database through the ECO stage's first buffer step (6 ps hold margin)
     - ECO and final stage; ``--only routing,parasitics,slack,clocks,electrical``
     - +6.65 (final stage)
     - 0
     - met in sign-off's slack check
     - -
     - 0 (router); sign-off 2 M6 spacing markers between new wires and wide trunk wires
     - not recorded
     - top-13's, and 110 more in the ECO
     - not recorded
     - ``eco.rst``
   * - top-14
     - ``dvu``, as top-13 with the first rail over the lanes kept on its stacks, chains in full tree order, and the buffer ECO (10 ps hold margin) with a second pass by swaps
     - routed, ECO, filled, GDS and a whole sign-off run (SIGNOFF FAIL, 26 passed; failed: routing; open: drc, slack)
     - +10.4 (sign-off; +13.9 at global route)
     - 0
     - -2.5 (sign-off, FF, two ring stop endpoints; +9.6 at global route)
     - 0
     - 0 (nine iterations, and six after the ECO's buffers)
     - 4,274.9 (sign-off)
     - 1,962 at the tree, 190 in front of stream outputs, 448 behind stream inputs and 36 at global route, 264 in the ECO
     - 22,801
     - ``top-14.rst``
   * - top-15
     - ``dvu``, top-14's routes through the ECO stage with M6 and M7 closed to its new routes, a second pass with hold buffers, and the ring inputs' hold repaired against the flat mean arrival
     - ECO, filled, GDS, hand-off views, the project's checks and a whole sign-off run (SIGNOFF FAIL, 26 passed; failed: slack, on a stale pending row alone; open: routing, drc)
     - +10.3 (sign-off)
     - 0
     - +5.4 (sign-off, FF; +28.2 at SS, +18.8 at TT); flat +5.4 at FF
     - 0
     - 0 (router, 1,484 markers to 0 in seven iterations, and 111 to 0 in the second pass); sign-off 5 M6 spacing markers beside wide trunk wires
     - 4,284.9 (sign-off)
     - top-14's at the tree and global route, 395 in the ECO's first pass and 7 in its second
     - 22,939
     - ``top-15.rst``
   * - top-16
     - ``dvu``, as top-15 with the wide-rule trunk nets routed again in both ECO passes (``ECO_REROUTE_TRUNKS=1``), a trial in a build of its own
     - ECO, filled, GDS and a whole sign-off run (SIGNOFF FAIL, 26 passed; failed: routing, on its stale pending row alone, and slack; open: drc); flat hold -8.8 ps at FF, clock spread 96.0 ps at SS
     - +8.19 (final stage)
     - 0
     - -8.8 (sign-off, FF, 53 endpoints; the second pass routed the trunk nets after its hold repair)
     - 0
     - 0 (router); sign-off's routing check: no marker
     - not recorded
     - top-14's at the tree and global route, 395 in the ECO's first pass and 6 in its second
     - not recorded
     - ``top-16.rst``
   * - top-17
     - ``dvu``, as top-15 with the wide-rule trunk nets routed again in the first ECO pass alone; the second pass times them as extracted and routes only its own nets
     - ECO, filled, GDS, hand-off views, the project's checks and a whole sign-off run (SIGNOFF FAIL, 28 passed; failed: routing, on its stale pending row alone; open: drc)
     - +14.7 (sign-off); flat +9.0
     - 0
     - +5.6 (sign-off, FF; +29.2 at SS, +18.8 at TT); flat +5.6 at FF
     - 0
     - 0 (router, 3,757 markers to 0 in seven iterations, and 97 to 0 in the second pass); sign-off's routing check: no marker
     - 4,284.9 (sign-off)
     - top-14's at the tree and global route, 395 in the ECO's first pass and 6 in its second
     - 22,938
     - ``top-17.rst``
   * - release 1.0
     - ``dvu_lane`` and ``dvu`` from an empty ``build/`` by ``make release`` on commit 9db3004: lane-16's and top-17's flow, 14 route threads
     - both levels to GDS, hand-off views, the project's checks, and ``signoff run`` plain and ``--release`` on each level (lane SIGNOFF PASS 27 and 28 passed; top SIGNOFF OPEN, 27 passed, open: drc, and with ``--release`` SIGNOFF FAIL, 28 passed, failed: drc); 8,876 s in all
     - lane +8.9, top +14.7 (sign-off); flat +9.0
     - 0
     - lane +12.7, top +5.6 (sign-off, FF); flat +5.6 at FF
     - 0
     - 0 at both levels (router; lane in five iterations, top in nine and 0 after both ECO passes); sign-off's routing check: no marker
     - lane 4,661.8, top 4,284.9 (sign-off)
     - as lane-16 and top-17 (ECO: 396 cells in the top's first pass, 6 in its second)
     - lane 32,011, top 22,938
     - ``release.rst``
   * - lane-17 (trial)
     - ``dvu_lane``, lane-16's global route with the trunk nets routed alone first (``TRUNKS_FIRST=1``) and held through the detailed route
     - detailed route, stopped after 8 iterations
     - not timed
     - not timed
     - not timed
     - 0
     - trunk route 138 (34 not against its temporary obstructions); detailed route 390 (252 M1 and 136 M2 spacing), not closed
     - not measured
     - as lane-16 (its global route)
     - as lane-16 (its global route)
     - ``trunk-pieces.rst``
   * - top-18 (trial)
     - ``dvu``, top-17's flow on lane-16's views with the trunk rule 32 nm wide on M7
     - detailed route
     - +11.90 (global route)
     - 0.00
     - +9.98 (global route)
     - 0
     - 0 (router)
     - not measured
     - not recorded
     - not measured
     - ``top-18.rst``
   * - top-19
     - ``dvu``, release 1.0's flow with the trunk rule 32 nm wide on M7, on release 1.0's lane (commit 340dd61)
     - sign-off
     - +9.4 (sign-off)
     - 0.00
     - +3.0 at FF (sign-off)
     - 0
     - 0 at the router and after both ECO passes; sign-off's routing check: no marker; drc open on 102 M4.S.2
     - 4,287 (sign-off)
     - 406 and 19 cells in the two ECO passes
     - 22,968
     - ``top-19.rst``
   * - lane-18 (trial)
     - ``dvu_lane``, release 1.0's global route with the trunk gaps closed for the detailed route (``TRUNK_GAPS=1``)
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - see ``trunk-pieces.rst``
     - not measured
     - as lane-16 (its global route)
     - as lane-16 (its global route)
     - ``trunk-pieces.rst``
   * - top-20 (trial)
     - ``dvu``, top-19's global route with the trunk gaps closed for the detailed route (``TRUNK_GAPS=1``)
     - detailed route, stopped in its fifth iteration
     - not timed
     - not timed
     - not timed
     - 0
     - 40,336, 8,615, 6,062 and 2,124 after four iterations (top-19: 13,849, 2,363, 1,818 and 148)
     - not measured
     - as top-19 (its global route)
     - as top-19 (its global route)
     - ``trunk-pieces.rst``
   * - release 1.1
     - both levels from an empty ``build/`` by ``make release`` (commit 256278d): lane-16 and top-19 rebuilt
     - sign-off, hand-off and the project's checks
     - lane +8.9, top +9.4 (sign-off)
     - 0.00
     - lane +12.7, top +3.0 at FF (sign-off); flat -0.2 at FF
     - 0
     - 0 at the router at both levels; drc open at the top on 102 M4.S.2
     - 4,287 (top, sign-off)
     - 406 and 19 cells in the top's two ECO passes
     - 32,011 a lane, 22,968 at the top
     - ``release-1.1.rst``
   * - top-21 (trial)
     - ``dvu``, release 1.1's routed top with the core inputs' hold repaired 12 ps earlier in the ECO (``flow/dvu/flow.sdc``)
     - sign-off and flat timing
     - +9.1 (sign-off)
     - 0.00
     - +2.7 at FF (sign-off); flat +2.7 at FF
     - 0
     - 0 after both ECO passes; drc open on 102 M4.S.2
     - 4,289 (sign-off)
     - 419 and 34 cells in the two ECO passes
     - not counted
     - ``top-21.rst``
   * - lane-19 (trial)
     - ``dvu_lane``, release 1.1's flow on the mended RTL
     - ECO, stopped in its incremental detailed route (DRT-1231)
     - +19.2 (routed, ECO stage)
     - 0.00
     - +3.6 at FF (routed, ECO stage)
     - 0
     - 0 at the router in seven iterations
     - not measured
     - 9 in the ECO, not routed
     - not counted (29,329 at synthesis)
     - ``lane-19.rst``
   * - lane-20
     - ``dvu_lane``, the mended RTL, hold mended to 25 ps on the global routes (commit ecb947b)
     - sign-off
     - +19.7 (sign-off)
     - 0.00
     - +16.7 at FF (sign-off)
     - 0
     - 0 at the router in eight iterations; sign-off's routing and drc checks: no marker
     - 4,955 (sign-off)
     - 1,046 at the tree stage, 4,296 at the global route, none in the ECO
     - 36,083
     - ``lane-20.rst``
   * - top-22
     - ``dvu``, the mended RTL on lane-20's views, with a third ECO pass by swaps (commits ecb947b to d62fd11)
     - sign-off
     - +4.2 (sign-off; -21.9 before the third pass)
     - 0.00
     - +3.7 at FF (sign-off); flat +3.7 at FF
     - 0
     - 0 at the router and after both ECO routes; sign-off's routing check: no marker; drc open on 100 M4.S.2
     - 4,220 (sign-off)
     - 171 and 13 cells in the first two ECO passes, 9 swaps in the third
     - 22,453
     - ``top-22.rst``, ``mend-signoff.rst``
   * - lane-21
     - ``dvu_lane``, hold mended on the global routes to 15 ps at the registers and 25 ps at the SRAM inputs (commit 6949e2e, ``make release``)
     - sign-off
     - +19.8 (sign-off)
     - 0.00
     - +12.2 at FF (sign-off)
     - 0
     - 0 at the router in seven iterations; sign-off's routing and drc checks: no marker
     - 4,653 (sign-off)
     - 1,046 at the tree stage, 150 at the global route, none in the ECO
     - 31,937
     - ``lane-21.rst``
   * - top-23 (stopped)
     - ``dvu``, on lane-21's views (commit 6949e2e, ``make release``)
     - first ECO pass, stopped in its incremental detailed route (DRT-1231)
     - -0.3 (routed, before the ECO)
     - not measured
     - -40.5 at FF (routed, before the ECO)
     - 0
     - 0 at the router; the ECO's route did not run
     - not measured
     - none placed
     - not counted
     - ``lane-21.rst``
   * - lane-22
     - ``dvu_lane``, as lane-21 with the global route before the timing constraints (commit 8c323a0)
     - sign-off
     - +22.3 (sign-off)
     - 0.00
     - +12.4 at FF (sign-off)
     - 0
     - 0 at the router in seven iterations; sign-off's routing and drc checks: no marker
     - 4,653 (sign-off)
     - 1,046 at the tree stage, 150 at the global route, none in the ECO
     - 31,937
     - ``lane-22.rst``
   * - top-24
     - ``dvu``, on lane-22's views, with the ECO's DRT-1231 sessions and five ECO passes (commits b0b8f6c, a4b72eb)
     - sign-off
     - +9.9 (sign-off)
     - 0.00
     - +3.4 at FF (sign-off); flat +3.4 at FF
     - 0
     - 0 at the router and after each ECO route; sign-off's routing check: 5 M6 spacing markers; drc open on 100 M4.S.2
     - not quoted
     - 171 and 26 cells in the first two ECO passes, 123 in the fourth
     - 22,703
     - ``top-24.rst``, ``hold-signoff.rst``
   * - top-25
     - ``dvu``, release 1.2 (``make release`` of commit dbddc6f from an empty ``build/``; its lane came out as lane-22), the trunk rule at 72 nm spacing on M6
     - sign-off
     - +3.4 (sign-off)
     - 0.00
     - +6.0 at FF (sign-off); flat +6.0 at FF
     - 0
     - 0 at the router in eight iterations and after each ECO route; sign-off's routing check: 3 M6 spacing markers on nets of the fourth ECO pass; drc open on 106 M4.S.2
     - 4,249 (sign-off)
     - 365 in the first ECO pass
     - 22,822
     - ``top-25.rst``
   * - top-26
     - ``dvu``, commit fc75ae2 on a copy of release 1.2's build (its lane as lane-22), from the clock stage: the ECO's rectangles beside the standing trunk wires, the ring roots on the wide rule
     - sign-off
     - +4.0 (sign-off)
     - 0.00
     - +9.8 at FF (sign-off); flat +9.8 at FF
     - 0
     - 0 at the router in seven iterations and after each ECO route; sign-off's routing check: no marker; drc open on 100 M4.S.2
     - 4,249 (sign-off)
     - 321 in the first ECO pass, 24 in the fourth
     - 22,806
     - ``top-26.rst``
   * - top-27
     - ``dvu``, probe on a copy of top-26's build from the global route stage, with ``flow/dvu/global_route.tcl`` reading the SDC after the global route instead of before it (as the lane's does); not committed
     - detailed route
     - -11.2 (global route stage, estimate; top-26: +21.2)
     - -11.2
     - +9.5 (global route stage)
     - 0
     - 0 at the router in six iterations; 239 trunk pieces on the routed database (top-26's at the same stage: 200)
     - not quoted
     - 454 and 36 at the global route stage
     - not quoted
     - ``trunk-pieces.rst``
