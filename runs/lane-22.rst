Lane run lane-22: the global route before the timing constraints
=================================================================

Lane-22 is lane-21 (``runs/lane-21.rst``) with one change in the global route stage (commit
8c323a0): the global route runs before the functional SDC is read, and the SDC is read for the
stage's repair after it. In lane-21 the global router, with the SDC loaded, had laid the
register tree's net ``clknet_1_0__leaf_clk_regs`` on M4 in place of M6, and the detailed route had
left 20 of the lane's 82 clock trunk pieces on it.

The run was made in a build of its own, on lane-21's synthesis, floorplan, placement and tree
stage (the same files, copied from lane-21's build; their stamps matched), with ``make
final-lane`` of commit 8c323a0 on six route threads beside other work. The lane's sign-off and the
top built on its views are those of ``runs/hold-signoff.rst`` (commit b0b8f6c, which reran the
lane's ECO stage for its new DRT-1231 handling and found nothing to mend, as below).

Global route
------------

The stage inserted the same 150 hold buffers as lane-21 and ended at setup +25.2 ps and hold
+15.0 ps on its estimates (lane-21: +25.2 and +15.0 ps). Counting, in ``5_1_grt.odb``, the guides
on M2 to M4 beyond one per pin on the nets that feed only tree cells: lane-21 had 65 such guides on
7 nets, 40 of them on ``clknet_1_0__leaf_clk_regs``; lane-22 has 12 on 5 nets, none on that net,
whose guides are now 66 on M5 and 25 on M6 with M4 only at its 18 pins.

Detailed route and ECO
----------------------

::

    11,464, 2,119, 1,677, 68, 9, 9, 0 markers (4,463 s on 6 threads, beside other runs)

    before: setup 22.3 ps, hold 10.5 ps
    nothing to mend: the routed database is written on unchanged

Clock trunk pieces
------------------

``scripts/rules.py`` counts 52 pieces of clock trunk wire off M5-M6 (lane-16, release 1.1: 61;
lane-20: 92; lane-21: 82), and no reserved-track or padding violation. ``scripts/trunk_pieces.py``
(``runs/trunk-pieces-lane-22.csv``)::

    dvu_lane: 52 pieces off M5-M6 on 42 of 688 trunk nets (build/dvu_lane/6_final.def)

    kind                         pieces  nets  layers                     length um   to pin um  wide  mixed
    first net below a root           20    17  M2:6 M3:1 M4:13          1.02-2.11   0.00-0.56      20      0
    leaf delay chain link            10    10  M2:2 M3:8                1.01-1.39   0.00-0.04       0      0
    leaf level net                    8     7  M2:1 M3:1 M4:6           1.01-1.62   0.00-0.29       0      0
    tree level net                    6     2  M3:5 M4:1                1.19-3.78   0.00-0.95       0      0
    clock gate output                 4     4  M2:2 M4:2                1.00-1.64   0.00-0.07       4      0
    root delay chain link             3     1  M4:3                     1.66-4.84   0.00-0.31       0      0
    other                             1     1  M4:1                     1.54-1.54  17.34-17.34      1      0

    distance to the nearest tree cell pin on the net: within 0.5 um 22, farther 1, touching a tree pin 27, within 2 um 2

The longest piece is 4.84 um (lane-21: 11.61 um). The leaf level pieces fell from 32 to 8; the
other kinds are the 1 to 5 um joins of neighbouring pins below the clock layers that
``runs/trunk-pieces.rst`` describes, which remain.

Sign-off
--------

In the build of ``runs/hold-signoff.rst``, on commit b0b8f6c::

    SIGNOFF PASS dvu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dvu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

.. list-table::
   :header-rows: 1

   * - figure
     - lane-16 (release 1.1)
     - lane-21
     - lane-22
   * - setup at SS / TT / FF
     - +8.9 / +271.3 / +412.0 ps
     - +19.8 / +297.9 / +385.9 ps
     - +22.3 / +286.1 / +389.5 ps (``u_engine0.sample_sum[1]`` to a clock gate enable)
   * - hold at SS / TT / FF
     - +35.0 / +22.1 / +12.7 ps
     - +33.1 / +21.8 / +12.2 ps
     - +33.7 / +21.9 / +12.4 ps (``u_engine0.lagging[9]`` to ``u_engine0.u_merge.kept_value[1001]/D``)
   * - placed cells (sign-off), wire length
     - 32,011, not quoted
     - 31,937, 226,234 um
     - 31,937, 226,246 um
   * - IR drop VDD / VSS, clock slew at TT, port registers from their mean at SS
     - 0.43% / 0.46%, 39.2 ps, 15.0 ps
     - 0.43% / 0.46%, 35.2 ps, 14.8 ps
     - 0.43% / 0.46%, 38.8 ps, 14.0 ps
   * - power at SS on the workload
     - 50.97 mW
     - 50.95 mW
     - 50.95 mW
   * - clock trunk pieces off M5-M6
     - 61 on 55 nets
     - 82 on 47 nets
     - 52 on 42 nets
