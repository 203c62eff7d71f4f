Top run top-24: the block on lane-22's views
============================================

Top-24 is the top level of the mended RTL on lane-22's views (``runs/lane-22.rst``), built by
``make signoff RELEASE=1 SIGNOFF_RECORD=1`` in the build of ``runs/hold-signoff.rst``: commit
b0b8f6c through the third ECO pass, and commit a4b72eb for the fourth and fifth passes. Top-23,
the same top on lane-21's views (``make release`` of 6949e2e), had stopped in its first ECO pass on
DRT-1231 (``runs/lane-21.rst``); commit b0b8f6c is the answer to that: the stage records the pin,
and ``flow/lib/eco_retry.sh`` runs it again in a new session with that pin's net unrouted first.

Stages
------

Synthesis, floorplan, placement (274 s), tree (136 s, 8 hold buffers) and global route (474 s, 34
hold buffers; setup +18.5 ps, hold +10.2 ps on estimates) as in top-22's flow. The detailed route
converged in seven iterations::

    13,583, 2,467, 2,009, 95, 11, 11, 0 markers (1,136 s on 14 threads, beside the lane's sign-off)

ECO passes
----------

Each pass reads the extracted routes of the one before. Setup is at SS and hold at FF, both as
the ECO's timer reads them with SS and FF loaded.

.. list-table::
   :header-rows: 1

   * - pass
     - before
     - what it did
     - after (new wires on estimates)
   * - 1 (all steps)
     - setup -7.7 ps, hold -36.9 ps (73 endpoints below 0)
     - swaps; 171 cells (hold buffers) and the 77 wide-rule trunk nets routed again; route 0 markers (584 s)
     - setup -69.6 ps, hold +4.9 ps
   * - 2 (hold)
     - setup +2.9 ps, hold -16.5 ps (187 below 0)
     - 46 cells to a slower flavour, 26 hold buffers at 4 ps; route 0 markers (435 s)
     - setup +10.1 ps, hold +4.1 ps
   * - 3 (swaps)
     - setup +10.1 ps, hold -3.8 ps (5 below 0)
     - nothing: no cell could move to a slower flavour
     - unchanged
   * - 4 (hold, 10 ps)
     - setup +10.1 ps, hold -3.8 ps
     - first session stopped on DRT-1231 at ``u_merge.gen_buffer[7].u_buffer.entries[99]/SE``; the second took that net's wires off first and added 123 hold buffers; route 0 markers (878 s for both sessions)
     - setup +10.1 ps, hold +10.0 ps
   * - 5 (swaps)
     - setup +9.9 ps, hold +7.2 ps (0 below 0)
     - nothing to mend
     - unchanged

The hold that the second pass left was on merge buffer entries: the worst,
``u_merge.gen_buffer[7].u_buffer.entries[214]/D``, read -6.4 ps with FF alone loaded, behind a hold
buffer and an inverter that drives eight entries over 15 ps of wire, where the pass had read +4.1 ps
on its estimates. The fourth and fifth passes were added to the flow for this (commit a4b72eb). In
this build the first and second passes were run again by ``make`` after that commit's change to
``flow/eco.tcl`` and gave the same reports; the third pass's database was then read by the fourth.

Clock trunk pieces
------------------

``scripts/trunk_pieces.py`` on top-24's ``6_final.def`` (``runs/trunk-pieces-top-24.csv``)::

    dvu: 239 pieces off M6-M7 on 156 of 540 trunk nets (build/dvu/6_final.def)

    kind                         pieces  nets  layers                     length um   to pin um  wide  mixed
    first net below a root           83    54  M2:13 M3:16 M4:24 M5:30  1.01-4.93   0.00-5.19       0      0
    H-tree, tap or feed              64    28  M2:9 M3:4 M4:48 M5:3     1.01-60.47  0.00-61.80     61      0
    delay chain link                 38    31  M2:1 M4:37               1.03-5.54   0.00-4.25       0      0
    clock gate output                26    26  M2:6 M3:13 M4:3 M5:4     1.01-2.52   0.00-0.39       0      0
    leaf level net                   16    11  M2:1 M3:9 M4:5 M5:1      1.04-2.30   0.00-0.32       0      0
    ring entry repeater               7     1  M4:7                     3.84-3.94  10.76-62.65      0      0
    tree level net                    5     5  M2:1 M3:2 M4:2           1.08-2.65   0.00-4.07       0      0

Top-22 had 227 pieces, the longest 99.28 um; top-24 has 239, the longest 60.47 um. The top was not
worked on for this rule in this run; its global route also reads the SDC before routing, and
whether its clock nets lose their layers as the lane's did has not been measured.

Sign-off
--------

``SIGNOFF FAIL dvu (not signed off): 27 passed; failed: routing; open: drc``, and with the release
bars ``28 passed; failed: routing, drc``: five M6 spacing markers between wide-rule H-tree nets and
stream input nets at the south edge, and the open ``rule/M4.S.2`` item. The figures and the
project's checks are in ``runs/hold-signoff.rst``.
