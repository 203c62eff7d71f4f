Release run 1.2 (lane as lane-22, top-25)
==========================================

Release 1.2 is commit dbddc6f. It was built by ``make release`` in a fresh clone of that commit,
with ``build/`` a link to an empty folder, on the machine of lane-22 (15 cores, 48 GB), started
2026-12-24 10:42:43 UTC. Beside it ran only single-thread probes on lane-22's and top-24's
databases in its first 20 minutes and a trunk piece listing of its routed lane. ``build/signoff/logs/release_run.txt`` reads::

    commit dbddc6f0e9aefef24804e6afd370da1d1cbd5bc7
    start 2026-12-24T10:42:43+00:00
    end 2026-12-24T13:37:03+00:00
    wall_s 10460
    make_status 2

The commit differs from top-24's flow in one line: the top's hand-built trunk nets' wide rule
(``TRUNK_WIDE``, ``flow/dvu/setup.tcl``) asks 72 nm of spacing on M6, where it asked 64 nm. The
lane's flow is lane-22's, and the lane came out the same: every stage stamp from synthesis to the
global route matched lane-22's build, its sign-off figures equal lane-22's but for the bench's run
time, and ``scripts/trunk_pieces.py`` lists the same 52 pieces line for line
(``runs/trunk-pieces-lane-22.csv``).

**The design is not signed off.** The lane has SIGNOFF PASS; the block has SIGNOFF FAIL.

Why the trunk rule changed
--------------------------

Top-24's five M6 Metal Spacing markers (``runs/hold-signoff.rst``) are each a 64 nm gap between a
96 nm trunk wire and a stream input net. The technology LEF's M6 spacing table asks 72 nm beside
any wire wider than 33 nm, and the rule asked 64 nm; sign-off holds nets of a rule to the LEF's
spacing. The rule now asks 72 nm on M6. On M7 the trunk wire is of minimum width, where 64 nm is
twice the LEF's spacing.

Verdicts
--------

::

    SIGNOFF PASS dvu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record    (684 s)
    SIGNOFF PASS dvu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults            (--release, 812 s)
    SIGNOFF FAIL dvu (not signed off): 26 passed; failed: routing, electrical; open: drc; not applicable: frozen, antenna, rebuilt, faults, record   (2,712 s)
    SIGNOFF FAIL dvu (not signed off): 27 passed; failed: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, faults               (--release, 3,353 s)

    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M6: 3 in .../signoff/dvu/routing/violations.txt: clock_tree100_clock and net10416 at
            433.637 8.064 um, clock_tree1_clock and net10415 at 428.892 8.256 um, clock_tree1_clock and net10416 at 431.652 8.256 um
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst clkbuf_0_ring_clock_register_clock/A 0.3543 ns (at most 0.32)
            (the same pin at TT, 0.3509 ns, and FF, 0.3501 ns, in both modes)
    OPEN  drc          3 of 4 items passed
            fail rule/M4.S.2: 106 of 'Min. horizontal spacing between M4 : 40nm' ... [open: the dvu:drc row]

**Routing.** The three markers lie where top-24's did, at the south edge (x 428 to 434 um, y 8.0
to 8.3 um), in the 64 nm gaps on either side of one signal wire between two 96 nm trunk wires.
``net10415`` and ``net10416`` are nets of hold buffers that the fourth ECO pass put in (they are in
``5_6_eco.def`` and in no earlier stage). The main detailed route ended with 0 violations and each
ECO route with 0 at the router, so the router held the new nets of the incremental route to 64 nm
beside the existing trunk wires whatever the rule asks. The fix of the rule therefore does not
reach wires that an ECO pass lays. Not mended in this run.

**Electrical.** One pin over the 320 ps slew limit at every corner: the input of the ring clock
register root's first tree buffer, ``clkbuf_0_ring_clock_register_clock``, 354.3 ps at SS. Top-24
had no pin over. The net from ``ring_clock_register`` (at x 413 um, by the north feed) to that
buffer (at x 193 um) is not one of the wide-rule nets: in top-25's final DEF it is 220.8 um of
minimum-width M6 and 10.2 um of M7, one BUFx24 driving one BUFx16f input across 220 um. Whether
Top-24 had both cells at the same places, with a BUFx16f as the driver; top-25's first ECO pass
sized one slew driver up, and the driver is now a BUFx24 of SLVT. How top-24 routed the net was
not read in this run. It is not mended.

Figures
-------

From the plain sign-off run unless named:

- Top: setup +3.4 ps at SS (``m_axis_tready`` to ``u_output_fifo.count[3]/D``; +130.3 ps at TT on
  ``s_axis_tvalid`` to the head gate); hold +24.3, +16.9 and +6.0 ps at SS, TT and FF; port
  registers within 41.2 ps of their mean at SS (``u_skid_buffer.spare_data[115]``, limit 46.9),
  33.2 ps at TT and 28.0 ps at FF; clock slew 41.0 ps at TT; IR 1.01% VDD (6.39 mV at
  ``clock_south_port_gate_4``) and 0.81% VSS; 22,822 placed cells; wire 421,996 um; power
  416.3 mW.
- Lane: as lane-22 (``runs/lane-22.rst``): setup +22.3 ps, hold +33.7, +21.9 and +12.4 ps,
  31,937 placed cells, IR 0.43% and 0.46%, clock slew 38.8 ps, port registers within 14.0 ps,
  power 50.95 mW.
- Block: 8 x 31,937 + 22,822 = 278,318 placed cells.
- Top ECO: the first pass found hold at -51.3 ps (85 endpoints under 0) and setup at +3.6 ps,
  put in 365 hold buffers and left hold at +6.0 ps; the second left +4.1 ps, the third nothing,
  the fourth (hold buffers at 10 ps) +7.6 ps, the fifth nothing; setup +3.4 ps after the second
  (the ECO's own timing). Top-24's first pass had put in 171 cells.
- The top's detailed route: 12,420 violations in the first iteration, 0 in the eighth.

The project's checks on the release's databases: flat timing PASS (setup +3.4 ps, hold +24.3 ps
at SS and +6.0 ps at FF), clock report PASS (insertion 560.4 ps and spread 78.0 ps at SS, 441.2
and 68.7 ps at TT, 373.4 and 63.5 ps at FF), top IR PASS (VDD 1.23% at the top's cells and at
most 1.04% at a lane, VSS 0.94% at the top's cells and at most 1.05% at a lane), Vt mix PASS
(SLVT 6.9% of 31,937 lane cells, 4.2% of 22,822 top cells), scan shift PASS (44 chains, 4,424
shift cycles), four-state PASS, hand-off views PASS, power sources, utilization and floorplan
PASS; the rule script FAIL (lane 52 pieces, top 237 on 162 nets, 1.00 to 44.96 um,
``runs/trunk-pieces-top-25.csv``).

Port skew and insertion
-----------------------

Top-24's port registers reached 45.9 ps from their mean and its insertion 592.8 ps, both at one
register, ``head_data[62]``. A probe on top-24's routed database at SS (the sign-off SPEF, outside
the repository) put the skid buffer's head registers 35 to 40 ps after the other port registers
once routed, where the tree stage's estimate had them 10 ps apart. Their branch runs from
``clock_south_port_gate_4`` over a 121.7 um M6 net of minimum width (``clock_south_port_gate_4_clock``,
not a wide-rule net) to the branch's tree, and that net came out slower than the estimate while
the wide-rule branches came out faster. The same branch clocks the head gate, whose enable from
``s_axis_tvalid`` was top-24's worst setup path: a faster net there takes that path's room, so it
was left. In top-25 the worst port register is ``u_skid_buffer.spare_data[115]`` (41.2 ps) and the
insertion 560.4 ps.

Open
----

- ``routing``: three M6 spacing markers beside the trunk wires on nets of the fourth ECO pass.
- ``electrical``: one clock buffer input at 354 ps of slew.
- ``drc``: ``rule/M4.S.2``, 106 markers at the lanes' SRAM pins (the ``dvu:drc`` row).
- ``rules``: lane 52 and top 237 pieces of clock trunk wire off the clock layers.
- Timing passes with less room than top-24: setup +3.4 ps at SS.
