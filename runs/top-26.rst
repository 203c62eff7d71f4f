Top-26: the ECO's trunk rectangles and the ring roots on the wide rule (lane as lane-22)
=======================================================================================

Top-26 is commit fc75ae2, built by ``make signoff RELEASE=1 SIGNOFF_RECORD=1`` in a fresh clone
of that commit, on a copy of release 1.2's ``build/`` (``runs/top-25.rst``). Every stage whose
inputs were unchanged kept release 1.2's result, since the stamps hash the inputs' content: the
lane's stages all stood but its ECO and GDS, which ran again because their stamps list the changed
ECO script and ``Makefile``; the ECO found nothing to mend and wrote the routed database on
unchanged, as in release 1.2. The top ran again from its clock stage, since ``flow/dvu/clock.tcl``
changed. It is not a release: a release starts from an empty ``build/``. Commit f2ffdda, which
adds a CI test and changes no stage input, builds the same. Started 2026-12-24 16:35 UTC, it
wrote the top's GDS at 17:53; beside it ran the end of a single-thread check probe in its first
minutes and a CI dry run (at nice 10) during the first ECO pass.

**The design is not signed off.** The lane has SIGNOFF PASS; the block has SIGNOFF OPEN on one
``drc`` item, ``rule/M4.S.2`` (the ``dvu:drc`` row of ``signoff/pending``). Routing and electrical,
which failed in release 1.2, pass.

What changed
------------

**The ECO's incremental route beside the standing trunk wires.** Release 1.2's three M6 Metal
Spacing markers were 64 nm gaps between 96 nm wide-rule trunk wires and two nets of hold buffers
that the fourth ECO pass added (``net10415``, ``net10416``). The ECO's router had ended with 0
violations. A probe ran the router's own check (``drt::check_drc``) over sign-off's strip
(x 334.056 to 455.979 um, the whole height) of release 1.2's fourth-pass database, outside the
repository:

- on the database as the flow wrote it: none of the three markers (77 markers, all at the strip's
  cut edges, which sign-off's tiling sets aside);
- with the nets read back from the flow's own DEF: none of the three;
- with the nets read back from sign-off's ``routing/nets.def``: all three (80 markers);
- with the flow's DEF and, beside each wide M6 segment of a net on the rule, a ``RECT`` of its
  drawn extent (as sign-off's file gives it): all three (80 markers).

So the router's check lets a new wire stand 64 nm from a standing wire written as a path of a
non-default rule, and flags the same gap when the metal is also given as a rectangle of its drawn
extent, by the LEF's 72 nm. Why the two forms are judged apart was not traced in the router. The ECO (``flow/eco.tcl``) now writes the block's DEF before a pass's
incremental detailed route that leaves the trunks standing, adds those rectangles to the trunk
nets (``flow/lib/trunk_rects.py add``) and reads them in, and after the route takes exactly those
rectangles off again (``strip``) and reads the trunk nets back. The first pass, which routes the
trunk nets again beside its own, needs none of this.

A probe run of release 1.2's fourth pass with the rectangles put ``net10415`` and ``net10416``
elsewhere, ended with 0 router violations and the same hold (+7.6 ps on its estimates), and the
same check over the same strip found none of the three. In top-26 the fourth pass added 24 hold
buffers; the script reported ``79 nets on a non-default rule, 286 rectangles added`` and after the
route ``79 nets on a non-default rule have the wires that they had before the route, 0 were routed
again in part or whole``; the router ended with 0 violations; two of its 48 nets have wires on M6.
Sign-off's routing check passes.

**The ring roots on the wide rule.** Release 1.2's one slew miss was
``clkbuf_0_ring_clock_register_clock/A`` at 354.3 ps at SS (limit 320 ps), at the end of 220.8 um
of minimum-width M6 from ``ring_clock_register``. The nets of the two ring roots beside the ring
tree (``ring_clock_register``, ``ring_clock_gate``) now take the trunk wide rule (79 nets on the
rule, 77 before). No pin is over the slew limit: the worst is ``place4986/A`` at 274.8 ps at SS,
and the first ECO pass found no pin over its 294 ps aim, so it sized no driver (release 1.2's
first pass had put a BUFx24 of SLVT on that net). The top's ring registers now see ``ring_clk``
earlier: mean arrival 424.6, 341.2 and 293.0 ps at SS, TT and FF (release 1.2: 510.0, 419.7 and
367.2 ps).

Verdicts
--------

::

    SIGNOFF PASS dvu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record    (737 s)
    SIGNOFF PASS dvu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults            (--release, 969 s)
    SIGNOFF OPEN dvu (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record   (3,220 s)
    SIGNOFF FAIL dvu (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults                (--release, 3,915 s)

    PASS  routing      6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/M4.S.2: 100 of 'Min. horizontal spacing between M4 : 40nm' at (72.55, 18.44) in dvu,
            (72.59, 18.44) in dvu, (374.52, 18.44) in dvu and 97 more [open: the dvu:drc row]

With the release bars the same item fails, as in every release so far; its ``record`` item
compared this run's figures with ``runs/signoff.csv`` as the plain run wrote them (16 of 16).

Figures
-------

From the plain sign-off run unless named:

- Top: setup +4.0 ps at SS (``m_axis_tready`` to ``u_output_fifo.count[3]/D``; +130.8 ps at TT);
  hold +22.4, +15.8 and +9.8 ps at SS, TT and FF (FF: ``cell_cfg[208]`` to ``cell_data[255]/SI``);
  port registers within 33.7, 24.4 and 24.3 ps of their mean at SS, TT and FF (limit 46.9 ps;
  release 1.2: 41.2 ps at SS); clock slew 41.4 ps at TT; mean ``clk`` arrival at the top's
  registers 526.0, 413.4 and 350.3 ps; IR 1.00% VDD (6.3 mV at ``clock_south_port_gate_4``) and
  0.81% VSS; 22,806 placed cells; wire 421,752 um; power 416.2 mW.
- Lane: as lane-22 (``runs/lane-22.rst``): setup +22.3 ps, hold +33.7, +21.9 and +12.4 ps, 31,937
  placed cells, IR 0.43% and 0.46%, power 50.95 mW.
- Block: 8 x 31,937 + 22,806 = 278,302 placed cells.
- Top flow: the global route stage put 457 hold buffers behind the stream inputs and 33 more; the
  detailed route went from 12,668 violations to 0 in seven iterations. ECO: the first pass found
  hold at -34.4 ps (172 endpoints under 0), moved 125 cells to a slower flavour and put in 321
  hold buffers (three sessions ended on DRT-1231 before the fourth routed); the second found setup
  at -26.3 ps on two endpoints once extracted and mended it by three swaps to +4.0 ps, with hold
  at +4.1 ps; the third nothing; the fourth 24 hold buffers (hold +10.0 ps on its estimates); the
  fifth nothing.

The project's checks on this build: flat timing PASS (setup +4.0 ps, hold +22.4 ps at SS and
+9.8 ps at FF, in both modes), clock report PASS (insertion 562.8 ps and spread 73.1 ps at SS,
437.8 and 59.1 ps at TT, 369.9 and 55.1 ps at FF), top IR PASS (VDD 1.22% at the top's cells and
at most 1.04% at a lane, VSS 0.94% at the top's cells and at most 1.05% at a lane), Vt mix PASS
(SLVT 6.9% of 31,937 lane cells, 4.2% of 22,806 top cells), scan shift PASS (44 chains, 4,424
shift cycles), four-state PASS, hand-off views PASS, power sources, utilization and floorplan
PASS; the rule script FAIL (lane 52 pieces, top 214; ``runs/trunk-pieces-top-26.csv``).

Open
----

- ``drc``: ``rule/M4.S.2``, 100 markers at the lanes' SRAM pins (the ``dvu:drc`` row).
- ``rules``: lane 52 and top 214 pieces of clock trunk wire off the clock layers.
- Setup at SS has +4.0 ps, on a stream input path.
- Top-26 is not a release; a ``make release`` of a commit with these two changes has not been run.
