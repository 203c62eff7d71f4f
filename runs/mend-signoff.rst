Sign-off of the mended RTL (lane-20, top-22)
============================================

This run gives the figures of the RTL with the STATUS, ``COMMIT`` and stream port mends. It is not
a release: it started as ``make release`` of commit ecb947b in a fresh clone, with ``build/`` a link
to an empty folder and the lock beside the clone (2026-12-23 22:47 UTC), which rebuilt both levels
from the committed files. That run was stopped at 00:47 once the top's sign-off had failed on
setup (``runs/top-22.rst``). In the same build, ``make signoff RELEASE=1 SIGNOFF_RECORD=1`` of
commit 3b50d39 added the top's third ECO pass and the final stage (00:49 to 00:51) and ran the
lane's sign-off again, and after a fix of the top's crossing list (commit d62fd11)
``RELEASE=1 SIGNOFF_RECORD=1 bash scripts/signoff.sh top`` ran the top's part again from 01:30.
Nothing that the lane's or the top's databases depend on changed between these commits, so the
databases are those that a ``make signoff`` of d62fd11 builds. A release from an empty ``build/``
of d62fd11 has not been run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict line
     - time
   * - ``dvu_lane``
     - plain, ``--record``
     - ``SIGNOFF PASS dvu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
     - 789 s
   * - ``dvu_lane``
     - ``--release``
     - ``SIGNOFF PASS dvu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
     - 708 s
   * - ``dvu``
     - plain, ``--record``
     - ``SIGNOFF OPEN dvu (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record``
     - 2,737 s
   * - ``dvu``
     - ``--release``
     - ``SIGNOFF FAIL dvu (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults``
     - 3,514 s (its ``drc``)

The release bars make the pending row a failure, so the block's release run fails on the same
``drc`` item, ``rule/M4.S.2`` (100 markers), on which its plain run is open. The first top sign-off of 3b50d39 failed ``crossings``
on four crossings that the configuration did not list, from the status crossing's held bank to
``u_ring_stop.flags_copy``, the new error flags; commit d62fd11 lists them with the bank's other
destinations, and the run above passes ``crossings`` (8 of 8 items). The only open item is the
deck's M4.S.2 rule::

    OPEN  drc          3 of 4 items passed, 2721 s
            fail rule/M4.S.2: 100 of 'Min. horizontal spacing between M4 : 40nm' at (72.55, 18.44) in dvu,
            (72.59, 18.44) in dvu, (273.87, 18.44) in dvu and 97 more; stock blocks have none [open: ...]

The row in ``signoff/pending`` is keyed by that item alone (``dvu:drc:rule/M4.S.2``), so a marker of
any other rule would fail the check. ``signoff run signoff/dvu.toml --only drc -j 2 --out`` (a
folder of its own) on the same GDS was started to confirm the verdict with that key; see the
closing lines of this record for its result.

The project's checks on the same databases: hand-off views, power sources, utilization, floorplan,
Vt mix, clock report, four-state, flat timing and the top's IR pass; the rule script fails (lane
92, top 227 pieces). The top's scan shift failed in this run on a Verilator build folder that the
stopped run had left half-written (``Vscan_shift_tb.mk: No such file or directory``); with that
folder removed, ``make scan-shift-top`` passed: 44 chains, 4,424 shift cycles, 0 failed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (lane-16, top-19)
     - lane-20, top-22
     - limit
   * - lane setup at SS, hold at SS / TT / FF (sign-off)
     - +8.9 ps; +35.0 / +22.1 / +12.7 ps
     - +19.7 ps; +49.8 / +33.4 / +16.7 ps
     - 0
   * - lane placed cells, power, IR VDD / VSS, port skew, clock slew
     - 32,011; 50.97 mW; 0.43% / 0.46%; 15.0 ps; 39.2 ps
     - 36,083; 51.07 mW; 0.43% / 0.46%; 15.5 ps; 35.3 ps
     - IR 0.75%, skew 46.9 ps, slew 60 ps
   * - top setup at SS (sign-off)
     - +9.4 ps (``u_core_sync.stage2`` to ``m_axis_tvalid``)
     - +4.2 ps (``m_axis_tready`` to ``u_output_fifo.u_output_gate`` enable)
     - 0
   * - top hold at SS, TT and FF (sign-off)
     - +28.4, +19.1 and +3.0 ps
     - +23.4, +17.1 and +3.7 ps
     - 0
   * - top port registers from their mean, SS, TT and FF (``clk``)
     - 38.3, 28.9 and 29.9 ps
     - 12.9, 11.5 and 11.5 ps
     - 46.9 ps
   * - top clock slew at TT
     - 38.5 ps
     - 51.8 ps (``u_ring_stop.status_bank[77]/CLK``)
     - 60 ps
   * - top IR (sign-off), VDD and VSS
     - 0.89% and 0.77%
     - 0.87% (5.46 mV at ``clock_tree100_top``) and 0.73% (4.60 mV)
     - 2.25%
   * - top IR with each lane's current (``make top-ir``), VDD and VSS
     - 1.11% and 1.05%
     - 1.08% (top) and 1.05% (``u_lane7``)
     - 2.25%
   * - top placed cells, wire, block power
     - 22,968; 423,410 um; 416.7 mW
     - 22,453; 416,519 um; 417.1 mW
     -
   * - flat timing: setup at SS, hold at SS and FF, both modes
     - +7.9; +23.8 and -0.2 ps
     - +4.2; +23.4 and +3.7 ps (``u_spine.centre_data[115]`` to ``cell_data[115]``), ``FLAT_TIMING PASS``
     - 0
   * - clock insertion and spread, flat, SS / TT / FF
     - 573.8 / 79.8, 447.2 / 63.9, 376.1 / 56.9 ps
     - 544.9 / 66.9, 438.2 / 69.6, 381.4 / 74.3 ps
     - 595 and 100 ps
   * - SLVT share, lane and top
     - 6.8% and 7.9%
     - 6.1% and 4.3%
     - 28%
   * - rule script, lane and top
     - 61 and 281
     - 92 and 227
     - 0
   * - DRC markers in the top's drawn windows
     - 102 M4.S.2
     - 100 M4.S.2
     - 0

The flat hold miss of release 1.1 is gone: the ECO now repairs the core inputs' hold 12 ps before
the SDC's reference (commit 9ea005b), and the row ``flat_timing`` has left ``signoff/pending``.
Port skew at the top fell from 38.3 to 12.9 ps at SS, and the top's worst setup path is no longer
the combinational path from the core reset synchronizer to ``m_axis_tvalid``, which the mend
removed. ``runs/signoff.csv`` holds this run's record.
