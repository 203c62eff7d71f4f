Run top-18 (trial)
==================

Top-18 is top-17's flow on lane-16's views with one change: the hand-built trunk nets' wide rule keeps 96 nm on M6 and takes M7's minimum width of 32 nm, still 64 nm apart. A 96 nm wire fits on no M7 track between two reserved tracks (``runs/trunk-pieces.rst``), so top-17's router took the vertical runs of those nets below M7, the five north feeds among them. A 32 nm wire on the second or third track after a reserved one keeps 96 nm and 160 nm from the two obstructions. The trial ran in a build of its own from the floorplan through the detailed route, on eight threads and eleven for the route, and stopped there.

.. list-table::
   :header-rows: 1

   * - figure
     - top-17 (release 1.0)
     - top-18
   * - trunk nets with guides off M6-M7 at the global route
     - 32 of 558
     - 30 of 558
   * - setup and hold at the global route, as the flow reads them
     - +13.92 and +9.60 ps
     - +11.90 and +9.98 ps
   * - detailed route
     - 15 min 55 s, 0 violations
     - 17 min 6 s, 0 violations
   * - rule script pieces on the routed database
     - 293
     - 245
   * - of them on the wide nets
     - 114
     - 71
   * - longest piece
     - 192.7 um (a north feed on M5)
     - 7.65 um (M4 beside an H-tree buffer)

``scripts/trunk_pieces.py`` on the routed database::

    dvu: 245 pieces off M6-M7 on 149 of 558 trunk nets (build/dvu/5_route.def)

    kind                         pieces  nets  layers                     length um   to pin um  wide  mixed
    H-tree, tap or feed              74    27  M2:5 M3:7 M4:58 M5:4     1.00-7.65   0.00-84.07     71      0
    first net below a root           63    45  M2:7 M3:17 M4:26 M5:13   1.01-2.93   0.00-5.91       0      0
    delay chain link                 45    38  M2:1 M4:44               1.01-4.86   0.00-3.65       0      0
    leaf level net                   32    11  M2:2 M3:13 M4:12 M5:5    1.04-2.83   0.00-1.71       0      0
    clock gate output                24    23  M2:8 M3:14 M4:2          1.01-1.91   0.00-0.38       0      0
    tree level net                    5     4  M3:4 M4:1                1.02-2.16   0.00-0.22       0      0
    ring entry repeater               2     1  M4:2                     1.30-2.40  14.59-25.49      0      0

The north feeds now run on M7, and the M5 pieces fell from 34 to 4 on the wide nets. The pieces at tree pins stay, as the classification predicts, since the rule does not change how the router joins neighbouring pins.

Not run: the ECO passes, the final stage and sign-off, so hold, the clock report and routing markers were not judged on this rule. The stage's database was lost, since the route script was edited while the run was reading it, and only its DEF survived. The rule stays at 96 nm on M7 in the flow until a whole top run on it has passed.
