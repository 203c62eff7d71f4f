Top level run top-19: the trunk rule at M7's own width, the whole flow
======================================================================

Top-19 is the whole top flow of commit 340dd61, synthesis to GDS, on release 1.0's lane (lane-16's
views and GDS), in a build of its own that held a copy of release 1.0's lane folder and no lane
sign-off run. Its one change from release 1.0's flow is the hand-built trunk nets' rule
``TRUNK3W2S``: 96 nm on M6 as before, and 32 nm, M7's own width, on M7, both 64 nm apart
(``flow/dvu/setup.tcl``). Top-18 had taken the same change to the detailed route and lost its
database (``runs/top-18.rst``); top-19 gave the same routed database figures and went on through
both ECO passes, the final stage and a whole ``signoff run`` (``signoff run signoff/dvu.toml
--out build/signoff/dvu -j 8``). The stages ran on the flow's pinned threads (8, and 11 in the
detailed route) beside a 6- to 7-thread lane route trial.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to the tree (1_synth to 4_cts)
     - 409 s
     - as release 1.0
   * - global route
     - 670 s
     - setup +11.90 ps, hold +9.98 ps (release 1.0: +13.92 and +9.60)
   * - detailed route
     - 1,074 s
     - 13,849, 2,363, 1,818, 148, 43, 1 and 0 markers; rule script 245 pieces
   * - first ECO pass
     - 621 s
     - before: setup -3.8 ps, hold -21.4 ps (44 endpoints); 83 swaps to a slower flavour, 406 cells
       added, 841 nets routed with 0 markers; after: setup +10.3 ps, hold +4.0 ps (release 1.0:
       396 cells, +10.4 and +4.0)
   * - second ECO pass
     - 573 s
     - before: hold -10.8 ps (50 endpoints); 19 cells added, 39 nets routed with 0 markers; after:
       setup +7.5 ps, hold +4.5 ps
   * - final stage
     - 66 s
     - setup +9.41 ps, hold +28.36 ps at SS on the extracted routes; rule script 281 pieces

The first ECO pass copies one ring clock leaf driver (``clkbuf_leaf_21_ring_clock_register_clock``,
78.6 ps of slew at ``u_ring_stop.status_bank[70]/CLK``) beside its far registers, as in release 1.0.

Sign-off
--------

The run took 2,422 s on 8 jobs. Its lines::

    PASS  slack        33 of 33 items passed, 891 s
    PASS  clocks       16 of 16 items passed, 1114 s
    PASS  ir           2 of 2 items passed, 1492 s
    PASS  routing      6 of 6 items passed, 1982 s
    OPEN  drc          3 of 4 items passed, 2422 s
            fail rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' at (374.52, 18.44) in dvu, ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail dvu_lane: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 8.9386, recorded as 416.64 (within 8.33)
    SIGNOFF FAIL dvu (not signed off): 26 passed; failed: levels, record; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

``levels`` and ``record`` fail because this build held no sign-off run of the lane: ``levels``
finds no lane run that judged the lane's GDS, and the power figure, 8.94 mW, is the top's own
cells without the lanes' 8 x 50.97 mW that release 1.0's 416.64 mW includes. Neither says anything
of the new rule. Every other check passes but ``drc``, which is open on the same 102 M4.S.2
markers at the lanes' SRAM pins as in release 1.0.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0 (top-17)
     - top-19
   * - setup at SS
     - +14.7 ps
     - +9.4 ps
   * - hold at SS, TT and FF
     - +29.2, +18.8 and +5.6 ps
     - +28.4, +19.1 and +3.0 ps
   * - port registers from their mean
     - 35.0 ps
     - 38.8 ps
   * - clock slew
     - 38.2 ps
     - 38.5 ps
   * - routing
     - no marker
     - no marker
   * - placed cells
     - 22,938
     - 22,968
   * - wire
     - 423,322 um
     - 423,410 um (M7 18,762 um)
   * - rule script pieces
     - 307
     - 281

Trunk pieces
------------

``scripts/trunk_pieces.py`` on the final database::

    dvu: 281 pieces off M6-M7 on 154 of 558 trunk nets (build/dvu/6_final.def)

    kind                         pieces  nets  layers                     length um   to pin um  wide  mixed
    H-tree, tap or feed              82    29  M2:4 M3:7 M4:67 M5:4     1.00-7.87   0.00-98.80     79      0
    first net below a root           64    46  M2:7 M3:18 M4:26 M5:13   1.01-2.93   0.00-5.91       0      0
    leaf level net                   59    13  M2:2 M3:13 M4:31 M5:13   1.04-144.29 0.00-5.65       0      0
    delay chain link                 45    38  M2:1 M4:44               1.01-4.86   0.00-3.65       0      0
    clock gate output                24    23  M2:8 M3:14 M4:2          1.01-1.91   0.00-0.38       0      0
    tree level net                    5     4  M3:4 M4:1                1.02-2.16   0.00-0.22       0      0
    ring entry repeater               2     1  M4:2                     1.30-2.40  14.59-25.49      0      0

The north feeds stay on M7 through both ECO passes. The first pass adds 36 pieces: the wide nets'
pieces go from 74 to 82 when it routes them again, and the leaf level's from 32 to 59, among them
a 144.3 um M4 and M5 run of the leaf net that feeds the copied ring clock driver, which the pass
routes with M6 closed to its new routes (``flow/eco.tcl``). Most of the wide nets' pieces lie in one
row of H-tree buffers (``ring_tree0``, ``ring_tree01`` and ``ring_tree010`` at y = 204.7 um), where
M4 wires of up to 7.9 um join the inputs of neighbouring buffers of one net.
