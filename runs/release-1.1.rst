Release run 1.1
===============

Release 1.1 is commit 256278d. It was built by ``make release`` in a fresh clone of that commit,
with ``build/`` a link to an empty folder and the lock beside the clone, on a new machine (15
cores, 48 GB), started 2026-12-23 07:39:50 UTC. From its seventh minute two trials ran beside it at the
lowest priority (``nice -n 19``), a lane route on 6 threads and the lane's ``drc`` alone on 4
jobs (``runs/trunk-pieces.rst``, ``runs/sram-pins.rst``), and in its last 15 minutes a top ECO
trial at normal priority on copies of its top databases. ``build/signoff/logs/release_run.txt``
of the run reads::

    commit 256278dfe081c4c6c7585c27bacd8a46434f39cc
    start 2026-12-23T07:39:50+00:00
    end 2026-12-23T09:58:49+00:00
    wall_s 8339
    make_status 2

Release 1.0 (commit 9db3004, ``runs/release.rst``) stands as recorded. Release 1.1 differs from it
in one line of the flow: the top's hand-built trunk nets are 32 nm wide on M7, M7's own width,
where 1.0 had 96 nm (``flow/dvu/setup.tcl``, run top-19). The RTL, the outlines, the floorplans
and the lane's flow are those of 1.0, and the lane came out the same, line for line in its rule
report and with the same sign-off figures. The commits after 9db3004 add records and trial
switches that are off by default (``TRUNKS_FIRST``, ``TRUNK_GAPS``).

The run rebuilt everything from the committed files: the kit's Liberty unpacked, the rule tables,
both syntheses, both flows to GDS, the lane's views, both levels' sign-off runs plain and with the
release bars, the hand-off views and every check of the project's own. Make's status is 2
because the top's sign-off, the rule script and the flat timing do not pass; the verdicts follow.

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
     - ``SIGNOFF PASS dvu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
     - 586 s
   * - ``dvu_lane``
     - ``--release``
     - ``SIGNOFF PASS dvu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
     - 676 s
   * - ``dvu``
     - plain, ``--record``
     - ``SIGNOFF OPEN dvu (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record``
     - 2,608 s
   * - ``dvu``
     - ``--release``
     - ``SIGNOFF FAIL dvu (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults``
     - 3,362 s

Unlike 1.0's run, this one compared the lock: ``lock`` passed at both levels (no locked file
missing or changed, every locked limits file included), which adds one passed check to each
verdict. The only check open or failed at either level is the block's ``drc``::

    OPEN  drc          3 of 4 items passed, 2608 s
            fail rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' at (374.52, 18.44) in dvu,
            (374.56, 18.44) in dvu, (72.55, 18.44) in dvu and 99 more; stock blocks have none [open: ...]
            note: the deck ran on 352 of the die's 1760 windows; --seed draws others

These are the same 102 markers at the lanes' SRAM pins as in 1.0 (``runs/sram-pins.rst``).
``levels`` passed at the top (the lane's report says PASS). The release bars make a pending row a
failure, which is why the block's release run fails where its plain run is open.

The project's checks, on the same databases (``build/signoff/logs/``): hand-off views written and
read back (693 s), power sources, utilization, floorplan, Vt mix, clock report, scan shift,
four-state and the top's IR pass; the rule script and the flat timing fail.

Figures
-------

The lane's figures equal those of lane-16 and release 1.0. ``runs/signoff.csv`` now holds this
run's record.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - limit
   * - lane setup at SS, hold at FF (sign-off)
     - +8.949 ps, +12.666 ps
     - +8.949 ps, +12.666 ps
     - 0
   * - lane power, IR, port skew, clock slew
     - 50.97 mW; 0.43% and 0.46%; 15.0 ps; 39.2 ps
     - the same
     - IR 0.75%, skew 46.9 ps, slew 60 ps
   * - top setup at SS (sign-off)
     - +14.7 ps
     - +9.4 ps (``u_reset_tree.u_core_sync.stage2`` to ``m_axis_tvalid``)
     - 0
   * - top hold at SS, TT and FF (sign-off)
     - +29.2, +18.8 and +5.6 ps
     - +28.4, +19.1 and +3.0 ps
     - 0
   * - top port registers from their mean, SS, TT and FF
     - 35.0, 27.0 and 32.9 ps
     - 38.3, 28.9 and 29.9 ps
     - 46.9 ps
   * - top clock slew at TT
     - 38.2 ps
     - 38.5 ps
     - 60 ps
   * - top IR (sign-off), VDD and VSS
     - 0.89% and 0.77%
     - 0.89% (5.64 mV at ``clock_south_normal_gate_4``) and 0.77% (4.86 mV at ``clock_tree1``)
     - 2.25%
   * - top IR with each lane's current at its own cuts (``make top-ir``)
     - VDD 1.11% top, 1.03% lane 0; VSS 0.93% top, 1.05% lane 7
     - the same
     - 2.25%
   * - block power at SS on the workload
     - 416.6 mW
     - 416.7 mW
     - measured
   * - top cells placed, wire
     - 22,938; 423,322 um
     - 22,968; 423,410 um
     - about 14,000 at synthesis (15,926)
   * - clock insertion and spread over both levels (``make clock-report``), SS, TT and FF
     - 561.7, 436.3 and 365.7 ps; 81.2, 60.7 and 53.6 ps
     - 573.8, 447.2 and 376.1 ps; 79.8, 63.9 and 56.9 ps
     - 595 ps; 100 ps
   * - flat timing (``make flat-timing``), setup at SS, hold at SS and FF
     - +9.0 ps; +26.3 and +5.6 ps
     - +7.9 ps; +23.8 and **-0.2 ps** (one endpoint, both modes)
     - 0
   * - SLVT share, top
     - 8.0% of 22,938
     - 7.9% of 22,968
     - 28%
   * - scan shift, four-state
     - 44 chains, 4,412 shift cycles; 4 of 4 and 5 of 5 outputs known
     - the same
     -
   * - rule script, lane and top
     - 61 and 307
     - 61 and 281
     - 0
   * - top detailed route, ECO passes
     - 0 markers in nine iterations; 396 and 6 cells
     - 0 markers in seven iterations (13,849, 2,363, 1,818, 148, 43, 1, 0); 406 and 19 cells, 0 markers
     - 0

Every figure of 1.0's table still passes in 1.1 but one: flat hold at FF, -0.2 ps on
``scan_in[41]`` to ``u_skid_buffer.spare_data[25]/SI`` (and +1.0 ps on ``scan_in[42]``), in the
functional and the shift mode alike. The block's own sign-off reads +6.6 ps on the same path. The
SDC references the input delay to the register whose clock arrival lies nearest the mean
(``at_mean_arrival clk``). In the block's view that is a top register
(``u_merge.gen_buffer[6].u_buffer.entries[300]``); in the flat view, with the lanes' 39,384
register clock pins in the mean, it is a lane register (``u_lane6/u_engine1.u_threshold.product_carry[47]``,
318.4 ps at FF on the early path), so the flat view gives the port's external delay an earlier
edge and the path 6.8 ps less hold. 1.0's flat run gave +5.6 ps as its worst hold at FF; what it
read on this path was not kept, so how far the new rule moved it is not known. The second ECO
pass repairs hold to 4 ps on the block's view, and nothing in the flow reads the flat one. The
miss stands in ``signoff/pending`` (row ``flat_timing``).

Stage times
-----------

From the databases' times and the router's logs:

- Lane: floorplan 07:40, placement 07:42, tree 07:44, global route 07:46, detailed route 08:13
  (``DRT-0267``: elapsed 00:26:32 on 14 threads, peak 15.2 GB; 12,127, 2,108, 1,681, 52 and 0
  violations), ECO 08:14 (setup -2.0 to +8.9 ps by seven Vt swaps, hold +11.5 ps), GDS and views
  08:14.
- Top: floorplan 08:15, placement 08:20, tree 08:22, global route 08:32 (setup +11.90 ps, hold
  +9.98 ps as the flow reads), detailed route 08:45 (elapsed 00:12:17), first ECO pass 08:53
  (before: setup -3.8 ps, hold -21.4 ps on 44 endpoints; two swaps to a faster and 83 to a slower
  flavour, 406 cells added, one ring clock leaf driver copied, 77 trunk nets routed again, 0
  violations; after: setup +10.3 ps, hold +4.0 ps), second pass 09:01 (before: hold -10.8 ps on 50
  endpoints; 19 swaps and 19 hold buffers, 0 violations; setup +7.5 ps, hold +4.5 ps), GDS 09:02.
- Sign-off: the lane's plain and release runs beside the top's flow; the top's from 09:02, beside
  the hand-off views and checks, to 09:58 (the release run's ``drc`` the last, 3,362 s).

The top's flow repeats top-19's stage by stage: the same marker counts in every router iteration,
the same ECO steps and the same rule script count.

Pending rows carried into the release
-------------------------------------

``signoff/pending`` at the release commit:

- ``dvu:drc``: the 102 M4.S.2 markers at the lanes' SRAM pins, as in 1.0.
- ``rules``: at the release commit the row still gave 1.0's figures (61 and 307); the release
  reads 61 and 281, and the row now says so.

The ``flat_timing`` row was added after the run, from its result. No row's reason starts with
'tool:'.
