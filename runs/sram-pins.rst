SRAM pin access and M4.S.2
==========================

Top-11's sign-off drew 102 M4.S.2 markers (40 nm of horizontal M4 spacing) inside the lanes, each where a route ends on one of the SRAM's signal pins next to one of its supply bars. The kit's abstract of ``fakeram_256x64`` puts its 139 signal pins on M4 at the left edge, each 24 nm long (x 0.000 to 0.024), and its VSS and VDD bars on M4 from x 0.048 across the macro. 35 of the pins lie on the track of a bar, so the pin itself ends 24 nm from the bar. The macro has no layout, and sign-off draws its supply bars as metal, so the marker falls between our wire's end and the bar.

``tests/sram_pins/run.sh`` routes one SRAM with 64 read buffers on four threads, once with the kit's abstract and once with each of two run-time copies, and measures the end of the M4 wire on each of the 35 pins against the bar. The M4.S.2 rule of the flow's deck is then run on the GDS with the SRAM's bars drawn, and again with its pins drawn as well.

.. list-table::
   :header-rows: 1

   * - abstract given to the router
     - routed
     - wire end from the macro's edge
     - ends under 40 nm from a bar
     - M4.S.2, bars drawn
   * - the kit's (pins 0.000 to 0.024)
     - 35 of 35, all along the M4 track
     - 0.012 um (the pin's centre), 36 nm from the bar
     - 35
     - 35 places (each reported as two edges)
   * - pins narrowed to 0.000 to 0.008
     - none: ``[ERROR DRT-0073] No access point for sram/rd_out[0]``, since the router skips a pin shape narrower than the layer's 24 nm
     -
     -
     - not run
   * - pins shifted to -0.008 to 0.016
     - 35 of 35
     - 0.004 um, 44 nm from the bar
     - 0
     - none

With the pins drawn too, each routed variant keeps the same 35 places inside the macro, between the pin's end at 0.024 and the bar at 0.048. Any wire that covers such a pin therefore ends within 40 nm of the bar. The shifted copy passes only because its wire overlaps the real pin by 4 nm, and an SRAM joined by a 4 nm overlap is weaker than one joined across its pin, so we do not use it in the flow. The markers stay open in ``signoff/pending`` as a property of the kit's SRAM abstract. The lanes' own sign-off runs draw 36 of their 162 windows, none of them on an SRAM's pin edge, so the lane's DRC pass does not cover these pins (section Coverage of the lane's DRC below).

Coverage of the lane's DRC
--------------------------

To find out whether the lane's own DRC sees these pins at all, we ran its ``drc`` check alone on release 1.0's lane database (commit 9db3004, built from an empty ``build/`` by ``make release``) with seeds 1 to 26, one run at a time on four cores. Seed 7, which lane-16 had already run, was included as a repeat. Every run ended as below, with no judged rule.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 331 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: the deck ran on 36 of the die's 162 windows; --seed draws others

Sign-off divides the lane's die into 9 by 18 windows of 9.894 x 9.540 um and runs the deck on 36 of them. Its report does not say which, so ``scripts/drc_windows.py`` identifies each drawn window from the GDS that the run cut for it, and places the SRAMs' signal pins from the DEF and the kit's abstract. The west stack (banks 0 to 3, flipped) has its pin edge at x 17.776 to 17.800 um in window column 1, and the east stack (banks 4 to 7) at x 71.246 to 71.270 um in column 7. Each edge is 41.6 um long, so 36 windows hold a pin edge, and rows 4, 8 and 13 of each column hold the edges of two SRAMs. ``signoff`` has no option that picks a window, so ``--seed`` is the only way to reach them.

Coverage was not reached. The 26 runs drew 107 of the 162 windows, but only 8 of the 36 on a pin edge, and we stopped there. The draw favours windows that hold more signal wires, and columns 1 and 7 are mostly SRAM. Of the 936 windows drawn, 913 lay in the five columns of logic (all 90 of their windows were drawn) and only 14 in columns 1 and 7. At that rate, about 1.5% for each pin edge window and seed, drawing all 36 would take some 260 seeds, or about a day of runs. The release's own lane runs on the default seed drew none of them.

.. list-table::
   :header-rows: 1

   * - draw
     - windows drawn
     - pin edge windows drawn
     - M4.S.2 in ``violations.txt``
     - M4.S.2 edges in the deck's reports at the pins
   * - default seed (release runs, plain and ``--release``)
     - 36 of 162
     - 0 of 36
     - 0
     - 0
   * - seeds 1 to 26
     - 107 of 162
     - 8 of 36
     - 0
     - 122 (61 places)

The deck does find the bar-track pins. In each drawn pin edge window its report has one M4.S.2 place for each such pin, two edges 24 nm apart, for example on bank 4:

.. code-block:: text

   <value>edge: (71.27,21.096;71.27,21.072)</value>
   <value>edge: (71.294,21.072;71.294,21.096)</value>

These edges are the pin's own inner end and the supply bar, not our wire. At the lane, sign-off draws the SRAM as all of its LEF pins, so the wire that covers a pin merges with it, and the 36 nm from the wire's end to the bar that the top reports cannot appear. None of these markers, nor the M4.S.3 markers beside them, reaches sign-off's ``violations.txt``, so the lane's verdict does not count them. The only markers kept at the pin edges are supply via markers of stock rules (V4.M5.AUX.2 and V5.M6.AUX.2), which are not judged.

.. list-table::
   :header-rows: 1

   * - SRAM
     - windows on its pin edge (column 1 or 7, rows)
     - drawn, with seeds
     - bar-track pins in drawn windows
     - sign-off markers at the pin edge
     - deck markers at the pin edge
   * - ``u_bank0``
     - 1, rows 0 to 4
     - row 4 (3, 7, 12)
     - 4 of 35
     - none
     - M4.S.2 8, M4.S.3 10, first at (17.752, 38.352)
   * - ``u_bank1``
     - 1, rows 4 to 8
     - row 4 (3, 7, 12)
     - 4 of 35
     - none
     - M4.S.2 8, M4.S.3 15, first at (17.752, 43.440)
   * - ``u_bank2``
     - 1, rows 8 to 13
     - row 11 (5, 14, 18, 20), row 12 (7, 18)
     - 16 of 35
     - V5.M6.AUX.2 14
     - M4.S.2 32, M4.S.3 48, first at (17.752, 105.648)
   * - ``u_bank3``
     - 1, rows 13 to 17
     - row 15 (15)
     - 7 of 35
     - V5.M6.AUX.2 3
     - M4.S.2 14, M4.S.3 25, first at (17.752, 144.144)
   * - ``u_bank4``
     - 7, rows 0 to 4
     - row 2 (4), row 3 (14)
     - 15 of 35
     - V4.M5.AUX.2 25, V5.M6.AUX.2 13
     - M4.S.2 30, M4.S.3 71, first at (71.270, 21.072)
   * - ``u_bank5``
     - 7, rows 4 to 8
     - row 5 (14)
     - 8 of 35
     - V4.M5.AUX.2 12, V5.M6.AUX.2 2
     - M4.S.2 16, M4.S.3 37, first at (71.270, 48.048)
   * - ``u_bank6``
     - 7, rows 8 to 13
     - row 10 (24)
     - 7 of 35
     - V4.M5.AUX.2 13, V5.M6.AUX.2 2
     - M4.S.2 14, M4.S.3 31, first at (71.270, 96.096)
   * - ``u_bank7``
     - 7, rows 13 to 17
     - none
     - 0 of 35
     - not drawn
     - not drawn

Drawing the remaining 28 windows would therefore not bring the M4.S.2 markers into the lane's verdict. The lane's DRC pass does not cover its SRAM signal pins, and with the SRAM judged as a black box at this level it cannot. The markers stay open at the top in ``signoff/pending``. Note that seed 7 draws windows 1,4 and 1,12 on this database, which hold the pin edges of banks 0, 1 and 2, although it counted no marker in them.

The runs and the table come from these commands, with ``build`` a link to the release build and ``OUT`` a folder outside the checkout:

.. code-block:: sh

   signoff run signoff/dvu_lane.toml --only drc --seed N -j 4 --out OUT/seedN
   python3 scripts/drc_windows.py --def build/dvu_lane/6_final.def OUT/seed1 OUT/seed2 ... OUT/seed26

.. list-table::
   :header-rows: 1

   * - seeds
     - wall time of each run
     - pin edge windows drawn
   * - 1, 2, 6, 8 to 11, 13, 16, 17, 19, 21 to 23, 25, 26
     - 311 to 366 s
     - none
   * - 3, 12
     - 326 s, 326 s
     - 1,4
   * - 4
     - 310 s
     - 7,2
   * - 5, 20
     - 317 s, 359 s
     - 1,11
   * - 7
     - 317 s
     - 1,4 and 1,12
   * - 14
     - 333 s
     - 1,11, 7,3 and 7,5
   * - 15
     - 339 s
     - 1,15
   * - 18
     - 325 s
     - 1,11 and 1,12
   * - 24
     - 316 s
     - 7,10

The 26 runs took 8,606 s in all. When a newer lane database is checked, the same seeds 1 to 26 should be run. The draw depends on where the signal wires lie, so the same seeds may reach other windows there. No seed set tried here covers every pin edge window. Only the release's database was run, and no other rule was looked at in the windows drawn.

Further seeds on release 1.1's lane
-----------------------------------

Release 1.1 rebuilt the lane with a GDS identical to release 1.0's (the same sha256,
``a509ca56...``). The lane's ``drc`` alone ran on it with seeds 1 to 31, one run at a time on four
jobs at the lowest priority beside the release run and its trials
(``signoff run signoff/dvu_lane.toml --only drc --seed N -j 4 --out OUT/seedN``), and
``scripts/drc_windows.py`` read the 31 runs. Seeds 1 to 26 drew the same pin edge windows as on
1.0's lane. Seeds 27 to 31 added three:

.. list-table::
   :header-rows: 1

   * - seed
     - pin edge windows drawn
     - SRAMs
   * - 27
     - 1,13
     - ``u_bank2``, ``u_bank3``
   * - 28
     - 1,3
     - ``u_bank0``
   * - 31
     - 7,9
     - ``u_bank6``

In all, 111 of the 162 windows and 11 of the 36 on a pin edge have now been drawn; ``u_bank7``'s
five windows (column 7, rows 13 to 17) have never been drawn. Every run passed with no judged
rule. In the three new windows the deck again marks the bar-track pins' own edges (M4.S.2 16, 6
and 16 edges, M4.S.3 beside them) and sign-off counts none of them; the only markers kept are the
stock supply via rules (V5.M6.AUX.2 and V4.M5.AUX.2), which are not judged. Coverage of every pin
edge window is still not reached: 25 of the 36 remain undrawn, and at the rate seen (three new
windows in five seeds here, 8 in 26 before) reaching them all would take well over a hundred
further seeds. The lane's verdict would not change, for the reason above.
