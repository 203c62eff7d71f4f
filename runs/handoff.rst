Hand-off views of lane-14 and top-8
===================================

The latest views are those of the release 1.1 run (last section), and the rule reports below are that run's. The sections in between record the earlier runs as they stood.

``make handoff`` wrote the views of both levels from the final databases of runs lane-14 and top-8, read each view back once, and ran the rule script on both routed databases. Every OpenROAD and OpenSTA session ran on four threads, one after the other. The last whole run, from an empty ``build/handoff``, took 1,060 s and passed, while other jobs kept the machine's load between 12 and 16. An earlier whole run without the SDC read-back took 765 s on a quieter machine. A second call with nothing changed takes 13 s, most of it the read-backs' self-test.

.. list-table:: Steps of the 1,060 s run
   :header-rows: 1

   * - level
     - step
     - wall time
   * - ``dvu_lane``
     - SPEF at SS, TT and FF (one extraction)
     - 24 s
   * - ``dvu_lane``
     - SDC of ``func`` and of ``shift``, each for SS, TT and FF
     - 92 s and 65 s
   * - ``dvu``
     - LEF abstract
     - 113 s
   * - ``dvu``
     - Liberty at SS, TT and FF
     - 68 s, 62 s and 66 s
   * - ``dvu``
     - SPEF at SS, TT and FF (one extraction)
     - 34 s
   * - ``dvu``
     - SDC of ``func`` and of ``shift``, each for SS, TT and FF
     - 119 s and 75 s
   * - both
     - copies, rule reports, read-backs and their self-test
     - 342 s

The lane's LEF and Liberty are the ones that ``make lane-views`` wrote for top-8, copied as they stand.

A layer outside the kit in the block's GDS
------------------------------------------

The first read-back of top-8's GDS failed::

    read: 47 layers with shapes, 46 in the kit's table: ...
    not read: layers the kit does not define: 31/0 (8 shapes)
    GDS_READBACK FAIL: 1 layers outside the kit's table

The eight shapes sit in the top cell, one under each lane, from y = 11.88 um to 16.20 um. They are the fence regions ``lane0_spine`` to ``lane7_spine`` of the top's floorplan. The kit's KLayout template streams DEF regions onto a layer named ``REGIONS``, which its layer map lacks, so KLayout gave it the free number 31/0. The lane has no regions, and its GDS was clean.

``flow/lib/stream.sh`` now turns region output off in the technology file it generates, and the top's GDS was streamed again from the same final DEF (40 s). Apart from the eight region boxes, every layer keeps its shape count.

.. list-table::
   :header-rows: 1

   * - top-8 GDS
     - before
     - after
   * - layers with shapes
     - 47
     - 46
   * - shapes on 31/0
     - 8
     - 0
   * - GDS read-back
     - FAIL
     - PASS

The sign-off run of top-8 (DRC and LVS) saw the GDS with the region boxes. The GDS streamed again has not been through sign-off. The stamp of ``make gds-top`` takes in ``stream.sh``, so the next flow run of the top streams its GDS with the fix.

Read-backs
----------

Every read-back passed. From the LEF read-back of the block (OpenROAD, beside the kit's tech LEF)::

    read: macro dvu, class BLOCK, 796.23 x 213.03 um
    read: supply pin VDD, 9 shapes on M9
    read: supply pin VSS, 10 shapes on M9
    read: north edge, M5: 67 pins, m_axis_tdata (64), m_axis_tlast, m_axis_tready, m_axis_tvalid
    read: south edge, M5: 360 pins, clk, rst_n, s_axis_tdata (256), ..., scan_in (44), scan_out (44), test_mode
    read: west edge, M4: 66 pins, ring_clk, ring_in (32), ring_out (32), ring_rst_n
    read: 493 netlist ports of dvu, 493 with a pin
    read: 2489 of 2489 reserved M7 tracks open
    read: 5368 of 5368 reserved M6 tracks open over 8 placements of dvu_lane
    not read: 8 of them lie within a spacing of the block's edge and are open only up to it
    LEF_READBACK PASS: build/handoff/dvu/dvu.lef

The lane's LEF has its 203 signal pins on M5 (89 south, 114 north) and 8 VDD and 8 VSS pins on M6, and all 203 netlist ports have a pin.

From the Liberty read-back of the block at FF (OpenSTA, the model in a chip netlist of its own under ``constraints/dvu/func.sdc``)::

    read: 493 signal pins, 493 netlist ports of dvu
    read: arcs min clock tree path 2, max clock tree path 2, Reg Clk to Q 141, hold 344, setup 346
    not timed: 4 pins without an arc: scan_en, test_mode, m_axis_tdata[39], m_axis_tdata[38]
    worst: neighbour_clk setup into the block +211.0 ps at block/s_axis_tvalid, 0 endpoints below 0
    worst: neighbour_clk hold out of the block +7.3 ps at m_axis_tdata[26], 0 endpoints below 0
    LIB_READBACK PASS: build/handoff/dvu/dvu_FF.lib

.. list-table:: Worst ``neighbour_clk`` slack of the block's model
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup into the block
     - +37.7 ps
     - +150.2 ps
     - +211.0 ps
   * - setup out of the block
     - +102.5 ps
     - +235.3 ps
     - +305.6 ps
   * - hold into the block
     - +190.5 ps
     - +167.2 ps
     - +133.3 ps
   * - hold out of the block
     - +128.0 ps
     - +47.1 ps
     - +7.3 ps

The model reads output hold at FF as met by 7.3 ps, where sign-off of top-8 reads -3.6 ps on six outputs, ``m_axis_tdata[26]`` the worst. The difference of about 11 ps on the same path has not been traced. Until it is, the model's boundary figures are estimates and sign-off's stand. The lane's models read 203 pins each, with ``test_mode`` and ``cell_cfg[10]`` (always 0 at ``REF_CELLS`` = 6) without an arc. The lane's SDC has no neighbour clock and counts every budget from the mean register arrival, which a model has no registers for, so the lane's boundary is timed at the top by sign-off and not here.

The GDS read-back (KLayout) found one top cell in each file, each within its abstract's outline, every layer in the kit's table, and no layout for ``fakeram_256x64``, which the kit does not ship. In the block's GDS ``dvu_lane`` is placed 8 times with 347,577 shapes of its own.

The SDC read-back loads each written SDC with nothing but the delivered netlist, SPEF and Liberty of one corner. Its worst paths are sign-off's, and the slack agrees to within 0.8 ps (sign-off's reports of lane-14 and top-8):

.. list-table:: Worst slack from the delivered views against sign-off
   :header-rows: 1

   * - level, mode, corner
     - setup, read-back
     - setup, sign-off
     - hold, read-back
     - hold, sign-off
   * - ``dvu_lane``, ``func``, SS
     - +4.2 ps
     - +4.2 ps
     - +26.8 ps
     - +27.0 ps
   * - ``dvu_lane``, ``func``, FF
     - +390.5 ps
     - +391.1 ps
     - +9.4 ps
     - +9.4 ps
   * - ``dvu``, ``func``, SS
     - -1.0 ps
     - -1.0 ps
     - -25.1 ps
     - -25.1 ps
   * - ``dvu``, ``func``, FF
     - +175.6 ps
     - +174.8 ps
     - -88.4 ps
     - -88.4 ps

Both hold misses of the block are the ring's hop from ``ring_link[6]`` into ``u_lane0``, the open row ``dvu:slack`` in ``signoff/pending``.

The first SDC written for the block took the flow's convention of 595 ps for setup and 422 ps for hold on ``neighbour_clk`` in one file. Read at SS, it put ``s_axis_tready`` at -79.9 ps of setup, because the capture of an output uses the clock's early latency. The SDC is now written once for each corner, with that corner's latency as sign-off sets it, and the read-back at SS gives sign-off's -1.0 ps.

In ``shift`` the read-back of the block lists 8,157 unconstrained endpoints, mostly SI and D pins of registers behind clock gates. The kit's sequential views give the clock gates' arcs a ``when`` condition. Read with the copies that sign-off and ``make flat-timing`` use, which drop it, the warning goes and the worst slack stays the same (+331.7 ps setup, -25.1 ps hold at SS). The read-back keeps the kit's views, as chip integration will have them, and the integration notes say so.

``make test-handoff``, which also runs on every landing, reads each broken view in ``tests/cases/handoff`` and requires exactly these lines::

    LEF_READBACK FAIL: supply pin VDD has shapes on M5, not M6 only; 1 pins without shapes; 1 netlist ports without a pin; 1 pins of the wrong direction
    LIB_READBACK FAIL: 1 netlist ports without a pin; 1 pins not in the netlist; 1 pins of the wrong direction; no timing arcs
    GDS_READBACK FAIL: top cells dvu_lane, stray, not dvu_lane alone; layout outside the abstract's outline; 1 layers outside the kit's table

Rule reports
------------

``scripts/rules.py`` on the routed databases of the release 1.1 run (commit 256278d, ``make release`` from an empty ``build/``, lane-16 and top-19 rebuilt), as kept under ``build/handoff``, first and last lines::

    rules on build/dvu_lane/6_final.def (dvu_lane)
    clock trunks on M5-M6                             61
    padding of 1 site                                  0
    reserved M6 tracks (1 in 4)                        0
    ...
    clock: net clknet_1_0__leaf_u_engine0.level\[0\].u_level_gate.gated_clk: 1.33 um on M2
    clock: net clknet_0_u_packer.g_entry\[14\].entry_clk: 2.84 um on M4
    clock: ... 41 more

    RULES FAIL (61 violations)

    rules on build/dvu/6_final.def (dvu)
    clock trunks on M6-M7                            281
    padding of 1 site                                  0
    reserved M7 tracks (1 in 5)                        0
    dvu_lane M6 tracks (1 in 4)                        0
    ...
    clock: net ring_tree010_clock: 4.57 um on M4
    clock: net ring_tree010_clock: 7.42 um on M4
    clock: net ring_tree010_clock: 4.00 um on M4
    clock: ... 261 more

    RULES FAIL (281 violations)

Release 1.0 (commit 9db3004, lane-16 and top-17) read 61 and 307 here.

The pieces are sorted by kind, layer and length in ``runs/trunk-pieces.rst``. These are the figures of ``signoff/pending`` (row ``rules``). The hand-off keeps a report that ends in its verdict and goes on, while ``scripts/signoff.sh`` still fails on it.

Not checked
-----------

- The netlists and SPEF are read only together with the SDC. The three SPEF files of a level differ only in their date line, and the three SDC files of one of the lane's modes only in their first line.
- The SDC read-back times SS and FF, the corners that sign-off judges, and not TT.
- The block's abstract opens the lanes' M6 tracks only for lanes in R0 in one row. Its writer and the read-back stop on any other placement.
- ``write_timing_model`` gives VDD and VSS as plain input pins in both levels' Liberty. The read-back sets them apart by name.

Hand-off views of lane-16 and top-13
------------------------------------

``make handoff`` ran again from an empty ``build/handoff`` on the final databases of lane-16 (rebuilt) and top-13, on four threads beside the block's sign-off run, and took about 24 minutes. Every read-back passed::

    GDS_READBACK PASS: build/handoff/dvu/dvu.gds
    LEF_READBACK PASS: build/handoff/dvu/dvu.lef
    LIB_READBACK PASS: build/handoff/dvu/dvu_SS.lib (and TT, FF)
    SDC_READBACK PASS: build/handoff/dvu/dvu_func_SS.sdc (and func FF, shift SS, shift FF)
    GDS_READBACK PASS: build/handoff/dvu_lane/dvu_lane.gds
    LEF_READBACK PASS: build/handoff/dvu_lane/dvu_lane.lef
    LIB_READBACK PASS: build/handoff/dvu_lane/dvu_lane_SS.lib (and TT, FF)
    SDC_READBACK PASS: build/handoff/dvu_lane/dvu_lane_func_SS.sdc (and func FF, shift SS, shift FF)

The block's abstract has its 493 signal pins on the south (360, M5), north (67, M5) and west (66, M4) edges, and all 2,489 reserved M7 tracks and all 5,368 lane M6 tracks open. The GDS holds the eight lane placements and no layout for the SRAM model, which has none. The mean clock arrival at the block's registers that the SDC views carry is 515.2, 398.8 and 330.8 ps on ``clk`` at SS, TT and FF, and 449.3, 354.7 and 298.4 ps on ``ring_clk``. The rule reports read 61 lane and 279 block trunk pieces (``runs/top-13.rst``).

Hand-off views of lane-16 and top-15
------------------------------------

``make handoff`` ran as a step of ``scripts/signoff.sh top`` on the final databases of lane-16 and top-15, on four threads beside the block's sign-off run, in 858 s. It wrote the block's views again (top-15's database changed) and every read-back passed::

    GDS_READBACK PASS: build/handoff/dvu/dvu.gds
    LEF_READBACK PASS: build/handoff/dvu/dvu.lef
    LIB_READBACK PASS: build/handoff/dvu/dvu_SS.lib (and TT, FF)
    SDC_READBACK PASS: build/handoff/dvu/dvu_func_SS.sdc (and func FF, shift SS, shift FF)
    GDS_READBACK PASS: build/handoff/dvu_lane/dvu_lane.gds
    LEF_READBACK PASS: build/handoff/dvu_lane/dvu_lane.lef
    LIB_READBACK PASS: build/handoff/dvu_lane/dvu_lane_SS.lib (and TT, FF)
    SDC_READBACK PASS: build/handoff/dvu_lane/dvu_lane_func_SS.sdc (and func FF, shift SS, shift FF)

The block's abstract has its 493 signal pins on M5 (427) and M4 (66), and all 2,489 reserved M7 tracks and all 5,368 lane M6 tracks open. The mean clock arrival at the block's registers that the SDC views carry is 513.4, 397.5 and 329.8 ps on ``clk`` at SS, TT and FF, and 492.4, 394.4 and 336.2 ps on ``ring_clk``. The rule reports read 61 lane and 317 block trunk pieces (``runs/top-15.rst``). The block picture in the README is drawn from this ``dvu.gds``.

Hand-off views of lane-16 and top-17
------------------------------------

``make handoff`` ran as a step of ``scripts/signoff.sh top`` on the final databases of lane-16 and
top-17, on four threads beside the block's sign-off run, in 1,114 s. It wrote the block's views
again (top-17's database changed) and every read-back passed (GDS, LEF, SS, TT and FF Liberty and
the four SDC sessions at each level, as for top-15 above). The mean clock arrival at the block's
registers that the SDC views carry is 517.1, 400.7 and 332.8 ps on ``clk`` at SS, TT and FF, and
486.2, 388.7 and 330.8 ps on ``ring_clk``. The Liberty read-back's worst ``neighbour_clk`` hold out
of the block is +34.3 ps at ``s_axis_tready``. The rule reports read 61 lane and 307 block trunk
pieces (``runs/top-17.rst``). The block picture in the README is drawn from this ``dvu.gds``.

Hand-off views of release 1.1
-----------------------------

``make handoff`` ran as a step of the release 1.1 run (commit 256278d) on the final databases of
lane-16 and top-19, beside the block's sign-off run, in 693 s. Every read-back passed: GDS, LEF,
SS, TT and FF Liberty and the SDC sessions of both modes at each level. The mean clock arrival at
the block's registers that the SDC views carry is 526.5, 408.2 and 339.4 ps on ``clk`` at SS, TT
and FF, and 499.7, 401.4 and 342.9 ps on ``ring_clk``
(``build/handoff/dvu/dvu_clock_arrival.txt``). The Liberty read-back's worst ``neighbour_clk``
hold into the block is +130.9 ps at ``s_axis_tdata[103]`` at FF, and out of it +42.7 ps at
``s_axis_tready``. The rule reports read 61 lane and 281 block trunk pieces (above). The block
picture in the README is drawn from this run's ``dvu.gds``.
