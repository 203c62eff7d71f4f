Release run
===========

Release 1.0 is commit 9db3004. It was built by ``make release`` in a fresh clone
of that commit, with ``build/`` a link to an empty folder, on a new machine (15 cores, 48 GB),
started 2026-12-22 17:27:46 UTC with nothing else running. ``build/signoff/logs/release_run.txt``
of the run reads::

    commit 9db30048e036ff3f04000f5f09a4269c9bcba2ad
    start 2026-12-22T17:27:46+00:00
    end 2026-12-22T19:55:42+00:00
    wall_s 8876
    make_status 2

The run rebuilt everything from the committed files: the kit's Liberty unpacked, the rule tables,
both syntheses, both flows to GDS, the lane's views, both levels' sign-off runs plain and with the
release bars, the hand-off views and every check of the project's own. Make's status is 2 because
the top's sign-off and the rule script do not pass; the verdicts follow.

**The design is not signed off.** The lane has SIGNOFF PASS, plain and with the release bars. The
block has SIGNOFF OPEN, and SIGNOFF FAIL with the release bars, on one row: ``drc``.

Verdicts
--------

From ``build/signoff/logs/`` of the run:

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict line
     - time
   * - ``dvu_lane``
     - plain, ``--record``
     - ``SIGNOFF PASS dvu_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
     - 683 s
   * - ``dvu_lane``
     - ``--release``
     - ``SIGNOFF PASS dvu_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
     - 737 s
   * - ``dvu``
     - plain, ``--record``
     - ``SIGNOFF OPEN dvu (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record``
     - 2,666 s
   * - ``dvu``
     - ``--release``
     - ``SIGNOFF FAIL dvu (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults``
     - 3,300 s

The only check open or failed at either level is the block's ``drc``::

    OPEN  drc          3 of 4 items passed, 2658 s
            fail rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' at (374.52, 18.44) in dvu,
            (374.56, 18.44) in dvu, (72.55, 18.44) in dvu and 99 more; stock blocks have none [open: ...]
            note: the deck ran on 352 of the die's 1760 windows; --seed draws others

``levels`` passed at the top (1 of 1). ``lock`` was not applicable in this run: the clone stood in
a folder with no lock beside it, as in CI, so the run compared no limits with the lock; the limits
files it read are the committed ones. The release bars make a pending row a failure, which is why
the block's release run fails where its plain run is open.

The project's checks, on the same databases (``build/signoff/logs/summary_top.txt``): hand-off
views written and read back (704 s), power sources, utilization, floorplan, Vt mix, clock report,
scan shift, four-state, flat timing and the top's IR pass; the rule script fails.

Figures
-------

Every figure of the run equals that of lane-16 and top-17, which it rebuilt from the same
commit's files; ``runs/signoff.csv`` now holds the release run's record.

- Lane: setup +8.949 ps, hold +12.666 ps (sign-off), power 50.966 mW, 29,104 cells at synthesis,
  IR 0.43% VDD and 0.46% VSS against 0.75%, clock spread 30.9 ps and port skew 15.0 ps at SS, clock
  slew 39.2 ps.
- Top: setup +14.729 ps, hold +5.572 ps at FF, power 416.643 mW, 15,926 cells at synthesis, 22,938
  placed; IR 0.89% VDD (5.63 mV at ``clock_south_normal_gate_4``) and 0.77% VSS against 2.25%;
  port skew 35.0 ps; clock slew 38.2 ps; wire 423,322 um.
- Flat timing (``build/timing/flat_*.txt``): setup +9.0 ps at SS and hold +5.6 ps at FF in the
  functional and shift modes; hold +26.3 ps at SS.
- Clock report: insertion 561.7, 436.3 and 365.7 ps and spread 81.2, 60.7 and 53.6 ps at SS, TT
  and FF, against 595 and 100 ps.
- Top IR with each lane's current at its own cuts: VDD 1.11% at the top's cells and at most 1.03%
  at a lane (lane 0), VSS 0.93% at the top's cells and at most 1.05% at a lane (lane 7).
- Vt mix: SLVT 6.8% of 32,011 lane cells, 8.0% of 22,938 top cells. Scan shift: 44 chains, 4,412
  shift cycles. Four-state: 4 of 4 lane outputs and 5 of 5 top outputs known after reset.
- Rule script: lane 61 and top 307 pieces of clock trunk wire off their layers; no reserved-track
  or padding violation.

Stage times
-----------

From the databases' times and the router's logs:

- Lane: floorplan 17:28, placement 17:31, tree 17:33, global route 17:35, detailed route 18:05
  (``DRT-0267``: elapsed 00:29:15 on 14 threads, peak 15.3 GB; five iterations to 0 violations),
  ECO 18:06 (setup -2.0 to +8.9 ps by seven Vt swaps, hold +11.5 ps), GDS and views 18:07.
- Top: floorplan 18:07, placement 18:11, tree 18:14, global route 18:23 (setup +13.92 ps, hold
  +9.60 ps as the flow reads), detailed route 18:40 (elapsed 00:15:55, nine iterations to 0
  violations), first ECO pass 18:51 (before: setup -2.5 ps, hold -17.7 ps on 36 endpoints; one
  swap to a faster and 78 to a slower flavour, 396 cells added, 77 trunk nets routed again,
  detailed route 0 violations), second pass 18:59 (six swaps, six hold buffers, 0 violations;
  setup +14.7 ps, hold +4.5 ps), GDS 19:00.
- Sign-off: the lane's plain and release runs beside the top's flow (18:07 to 18:24); the top's
  from 19:00 to 19:55, beside the hand-off views and checks.

The whole run took 2 h 28 min; the rehearsal's estimate of about 5 hours came from a slower
machine, where the lane's detailed route alone took 81 minutes on 14 threads.

Pending rows carried into the release
-------------------------------------

``signoff/pending`` at the release commit:

- ``dvu:drc``: 102 M4.S.2 markers inside the lanes at the left edge of their SRAMs, where a route
  ends on a signal pin 36 nm from the SRAM's supply bar. The kit's SRAM abstract puts 35 of its 139
  pins on a bar's track, 24 nm from the bar. Three attempts missed: the kit's abstract, narrowed
  pins (no access point) and shifted pins (a 4 nm overlap with the real pin), ``sram-pins.rst``.
- ``rules``: the project's rule script, lane 61 pieces of clock trunk wire off M5-M6 (1.0 to 1.7 um
  each against a 1 um stub) and top 307 off M6-M7. The flow assigns the trunk nets their layers and
  the script judges the routes as they stand (``lane-16.rst``, ``top-13.rst`` to ``top-17.rst``).

No row's reason starts with 'tool:'.

Clean-build rehearsal on commit 5769916
---------------------------------------

An earlier ``make signoff RELEASE=1 SIGNOFF_RECORD=1`` from an empty ``build/`` on another new
machine was stopped at the top's detailed route when its working session ended. A first start, on
commit fdd8966, had stopped after 77 s: the top's floorplan stamp found no lane LEF, since no top
target asks make for the lane. ``make signoff`` has since built the lane's views and GDS first
(commit 5769916), and the rehearsal then gave the lane SIGNOFF PASS, plain (27 passed, 1,381 s)
and with the release bars (28 passed, 1,615 s), with lane-16's figures.
