Top level run top-17: the first ECO pass routes the trunk nets again
====================================================================

Top-17 is top-16's trial with the trunk reroute in the first ECO pass alone. From the same routed
database (top-14's ``5_route.odb`` on lane-16's views), in a build of its own, ``make eco-top``
ran with ``ECO_REROUTE_TRUNKS=1`` and ``make eco2-top`` with it off. The first pass strips the 77
wide-rule trunk nets (``TRUNK3W2S``) after its incremental global route, so that the detailed route
takes them again together with the changed nets and keeps the LEF's 72 nm beside them. The second
pass extracts those new trunk wires, repairs hold on them, and routes only its own nets beside
them. On top-16 the second pass had rerouted the trunks after its hold repair, and hold missed by
8.8 ps at FF. This is now the flow's setting (``flow/dvu/flow.mk``).

ECO and final stage
-------------------

First pass, 2,940 s on 8 threads, beside another 7-thread route on the machine (top-16: 2,278 s):
the same swaps and the same 396 cells as top-15 and top-16. 822 nets went to the detailed route
(745 changed and 77 trunk nets), and its markers went from 3,757 after the first iteration to 85,
79, 5, 4, 4 and 0. Five of the changed nets have M6 wires. It read setup +10.4 ps and hold
+4.0 ps on estimates for the new wires::

    eco: step 3: 77 trunk nets on a wide rule lose their wires, to be routed again on their guides
    eco: step 3: 396 cells added, 1 resized (...), 396 new nets, 347 nets lose their wires here, 822 nets without wires go to the detailed route
    eco: step 3: detailed route 0 violations
    eco: step 3: 5 of 745 nets routed here have wires on M6, M7

Second pass, 1,743 s: on the first pass's extracted routes it read setup +14.7 ps and hold -0.1 ps
at FF on one endpoint. It moved six cells to a slower flavour, put six hold buffers in at its
4 ps margin, and routed their 12 nets alone, none of them on M6 or M7. Its markers went from 97
to 1, 1 and 0::

    eco: step 2: 6 cells to a slower Vt flavour, 0 refused for setup; hold 0.1 ps
    eco: step 3: 6 cells added, 0 resized (...), 6 new nets, 0 nets lose their wires here, 12 nets without wires go to the detailed route
    eco: step 3: 0 of 12 nets routed here have wires on M6, M7
    eco: after: setup 14.7 ps, hold 4.5 ps

The final stage (101 s) read setup +14.73 ps and hold +29.17 ps at SS on the extracted routes.

Sign-off
--------

``SIGNOFF_JOBS=8 bash scripts/signoff.sh top`` ran on the final database, with lane-16's sign-off
run of this session. This was the first run in which flat timing, the clock report and the top's IR
check started once the sign-off run had written their inputs (5 and 28 minutes in) and not after
it. The whole part took 102 minutes (06:59 to 08:41), and the sign-off run was the last to end
(6,118 s on 8 jobs, with a 7-thread route probe on the machine; top-15: 4,513 s on 10).

The lines that decide the run::

    PASS  slack        33 of 33 items passed, 2035 s
    PASS  clocks       16 of 16 items passed, 2602 s
    FAIL  routing      6 of 7 items passed, 4253 s
            fail pending/*: nothing fails under the pending row dvu:routing: remove the row
    OPEN  drc          3 of 4 items passed, 6118 s
            fail rule/M4.S.2: 102 of 'Min. horizontal spacing between M4 : 40nm' ...
    SIGNOFF FAIL dvu (not signed off): 28 passed; failed: routing; open: drc; not applicable: frozen, antenna, rebuilt, faults

- Routing: no marker, no short, no open. The check fails only because its pending row (top-15's
  five markers) had nothing left under it. The row is now removed, so on this database the
  verdict would be SIGNOFF OPEN, with drc open.
- Slack: setup +14.7 ps at SS (``m_axis_tready`` to ``u_output_fifo.count[2]``); hold +29.2,
  +18.8 and +5.6 ps at SS, TT and FF (top-15: +10.3 ps; +28.2, +18.8 and +5.4 ps).
- Clocks: port skew 35.0, 27.0 and 32.9 ps at SS, TT and FF against 46.9 ps; clock slew 38.2 ps at
  TT.
- Electrical, parasitics, corners, IR (VDD 0.89%, VSS 0.77%), LVS, grid, placement, power
  (416.6 mW), levels, goals and record pass. DRC is unchanged: the same 102 M4.S.2 markers at the
  lanes' SRAM pins.

The project's checks, 11 of 13 steps passed. The failures were signoff_dvu (above) and the rule
script (lane 61, top 307 pieces of clock trunk wire off their layers; top-15: 317).

- Flat timing passes at SS and FF in both modes: setup +9.0 ps at SS, hold +5.6 ps at FF.
- Clock report: insertion 561.7, 436.3 and 365.7 ps and spread 81.2, 60.7 and 53.6 ps at SS, TT
  and FF over 45,854 pins. Top-15 read 557.1/431.9/361.4 ps and 79.8/58.5/51.8 ps, and top-16,
  which rerouted the trunks twice, 96.0 ps of spread at SS.
- Top IR: VDD 1.11% at the top's cells and at most 1.03% at a lane.
- Vt mix: SLVT 8.0% of 22,938 top cells.
- Hand-off views written from top-17 and read back (1,114 s). Scan shift, four-state, floorplan
  and utilization pass.

Top-17 is taken on. Its routed database is the block's best, and the README's block picture is
drawn from its hand-off GDS.
