Sign-off of the lane with its hold repair mended (lane-22, top-24)
=================================================================

This run gives the figures of the lane whose global route stage mends hold to 15 ps at the
registers and 25 ps at the SRAM inputs and routes before reading the SDC, and of the top on its
views. It is not a release from an empty ``build/``:

- ``make release`` of commit 6949e2e (hold margins only) from an empty ``build/`` built and signed
  off lane-21 and stopped in the top's first ECO pass on DRT-1231 (``runs/lane-21.rst``).
- In a build of its own, lane-21's synthesis, floorplan, placement and tree stage files were copied
  (their stamps matched commit 8c323a0's inputs), and ``make final-lane`` of 8c323a0 built lane-22
  from the global route on (``runs/lane-22.rst``).
- In that build, ``make signoff RELEASE=1 SIGNOFF_RECORD=1`` of commit b0b8f6c (the ECO's DRT-1231
  handling) reran the lane's ECO stage (nothing to mend, the same database), wrote the lane's views,
  ran the lane's sign-off, plain and with the release bars, and built the top through its third
  ECO pass. That pass left -3.8 ps of hold at FF, and the top's sign-off was stopped.
- Commit a4b72eb added the fourth and fifth ECO passes. ``make`` ran the first two passes again
  (the same reports), then the third to fifth, the final stage and the GDS, and
  ``RELEASE=1 SIGNOFF_RECORD=1 bash scripts/signoff.sh top`` ran the top's sign-off, plain and
  with the release bars, the hand-off views and the project's checks (``runs/top-24.rst``).

Lane
----

::

    SIGNOFF PASS dvu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record    (716 s)
    SIGNOFF PASS dvu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults            (--release, 955 s)

Setup +22.3 ps at SS, hold +33.7, +21.9 and +12.4 ps at SS, TT and FF, 31,937 placed cells, 52
clock trunk pieces (``runs/lane-22.rst``).

Top
---

::

    SIGNOFF FAIL dvu (not signed off): 27 passed; failed: routing; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL dvu (not signed off): 28 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, faults   (--release, 3,603 s)

    FAIL  routing      5 of 6 items passed, 2356 s
            fail rules/Metal_Spacing/M6: 5 in .../signoff/dvu/routing/violations.txt: clock_tree100_clock and input_hold_380_net
            at 435.900 8.160 um, clock_tree100_clock and s_axis_tdata[228] at 426.324 8.064 um, clock_tree100_top_clock and
            s_axis_tdata[210] at 422.052 7.328 um and 2 more
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    OPEN  drc          3 of 4 items passed, 2842 s
            fail rule/M4.S.2: 100 of 'Min. horizontal spacing between M4 : 40nm' ... [open: ...]

The five M6 spacing markers lie at the south edge (y 7.3 to 8.3 um, x 422 to 436 um), between the
wide-rule H-tree nets ``clock_tree100_clock``, ``clock_tree100_top_clock`` and ``clock_tree1_clock``
and stream input nets and an input hold buffer's net. Top-22's routing check found none. Each
marker is a 64 nm gap beside a 96 nm M6 trunk wire: the technology LEF asks 72 nm beside an M6
wire wider than 33 nm, and the trunk rule asked only 64 nm, to which the detailed router held the
trunk nets' neighbours. The rule now asks 72 nm on M6; top-25 still has three such markers, on nets that its
fourth ECO pass laid (``runs/top-25.rst``), and top-26, whose ECO gives the standing trunk wires
rectangles of their drawn width for its routes, has none (``runs/top-26.rst``). ``drc`` is open on the same ``rule/M4.S.2`` item as top-22, 100 markers, and fails with
the release bars, where a pending row counts as a failure. The item of every other check passed:
timing (33 of 33 slack items), clocks, IR, power, electrical, LVS, crossings, bench, coverage,
mutants.

Figures: setup +9.9 ps at SS (``s_axis_tvalid`` to ``u_skid_buffer.u_head_gate.u_icg/ENA``); hold
+25.9, +18.3 and +3.4 ps at SS, TT and FF (FF: ``u_merge.gen_buffer[7].u_buffer.write_data[10]`` to
``entries[142]/D``); port registers within 45.9 ps of their mean at SS (limit 46.9 ps; top-22:
12.9 ps), 33.8 ps at TT, 31.8 ps at FF; clock slew 41.8 ps at TT; IR 1.02% (VDD, 6.41 mV at
``clock_south_port_gate_4``) and 0.81% (VSS); 22,703 placed cells; wire 418,613 um; power
416.3 mW.

The project's checks on the same databases: flat timing PASS (hold +3.4 ps at FF and +25.9 ps at
SS, setup +9.9 ps), clock report PASS (insertion 592.8 ps and spread 86.9 ps at SS, 466.7 and
75.6 ps at TT, 395.6 and 72.0 ps at FF), top IR PASS (VSS at most 1.05% at ``u_lane7``), Vt mix
PASS (SLVT 6.9% in the lane, 4.2% at the top), scan shift PASS (44 chains, 4,424 shift cycles),
four-state PASS, hand-off views PASS, power sources, utilization and floorplan PASS; the rule
script FAIL (lane 52, top 239 pieces, the ``rules`` row).

The port register skew at SS, 45.9 ps of the 46.9 ps allowed, and the clock insertion at SS,
592.8 ps of the 595 ps allowed, pass with less room than top-22's (12.9 ps and 544.9 ps). Both
come from one register, ``head_data[62]``, in the skid buffer's head branch, whose path to the
registers runs through ``clock_south_port_gate_4`` and a 121.7 um M6 net of minimum width to the
branch's tree (``runs/top-25.rst``).
