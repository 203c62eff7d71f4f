Top level run top-16: the ECO routes the trunk nets again (trial)
==================================================================

Top-16 is top-15's ECO with one more change, run from the same routed database (top-14's ``5_route.odb`` on lane-16's views) in a build of its own: after the step's incremental global route, the 77 trunk nets on the wide rule (``TRUNK3W2S``) also lose their wires, and the detailed route takes them again on their guides together with the changed nets. It is now the setting ``ECO_REROUTE_TRUNKS=1`` of ``flow/eco.tcl``, off by default, and top-16 ran it in both ECO passes (``make eco2-top``). The reason: beside a trunk wire that stands, the ECO's router kept only 64 nm on M6 where the LEF asks 72 nm beside a 96 nm wire (four sign-off markers on top-14, five on top-15), whereas in the route stage, where it routes both wires, sign-off's routing check has found none.

ECO and final stage
-------------------

First pass, 2,278 s: the same swaps and the same 396 cells as top-15 (``runs/top-15.rst``); 822 nets went to the detailed route (745 changed and 77 trunk nets), from 3,757 markers after the first iteration to 85, 79, 5, 4, 4 and 0. Five of the 745 changed nets still have M6 wires. On its extracted routes the second pass read setup +14.7 ps and hold -0.1 ps at FF on one endpoint (top-15: +10.3 and -4.2 ps on five), moved six cells to a slower flavour and put six hold buffers in at its 4 ps margin, then routed the trunk nets again with its own 12 nets (2,893 markers to 15, 9 and 0; 1,957 s) and read hold +4.5 ps on estimates. The final stage reads setup +8.19 ps and hold +27.66 ps at SS on the extracted routes (top-15: +10.32 and +28.23 ps).

Sign-off
--------

``SIGNOFF_JOBS=11 SIGNOFF_RECORD=1 bash scripts/signoff.sh top`` ran on the final database, with lane-16's sign-off run of this session. The lines that decide the trial::

    PASS  clocks       16 of 16 items passed, 2140 s
    FAIL  slack        31 of 33 items passed, 1522 s
            fail hold/func/FF: -0.008825 ns (at least 0), u_merge.gen_buffer[1].u_buffer.write_data[34]/QN to u_merge.gen_buffer[1].u_buffer.entries[122]/D; 53 of 14563 endpoints miss, by 0.1784 ns in all
            fail hold/shift/FF: (the same)
    FAIL  routing      6 of 7 items passed, 3744 s
            fail pending/*: nothing fails under the pending row dvu:routing: remove the row
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

- Routing: no marker. With the trunk nets routed in the same run as the changed nets, the router kept the LEF's spacing beside them, and the routing check fails only because its pending row (top-15's five markers) had nothing under it.
- Hold at FF: -8.8 ps on 53 endpoints (178.4 ps in all), in the merge buffers among others, where the second pass had estimated +4.5 ps. The second pass timed and repaired hold on the first pass's extracted trunk wires, and then routed the trunk nets again, so the clock that sign-off times is not the one that the pass repaired against. The first pass's own trunk reroute had moved the clock far less (hold -0.1 ps on its extracted routes).
- Electrical, parasitics, clocks, IR, LVS, grid, placement and power pass.

The whole run ended::

    SIGNOFF FAIL dvu (not signed off): 26 passed; failed: routing, slack; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

DRC is unchanged (the same 102 M4.S.2 markers at the lanes' SRAM pins). Of the project's checks, 10 of 13 passed. The failures were sign-off, the rule script (315 trunk pieces off M6-M7 at the top, 61 in the lane) and flat timing: hold -8.8 ps at FF on 59 endpoints (-189.7 ps in all) in both modes, with setup +4.9 ps at SS. The clock moved with the rerouted trunk wires: ``make clock-report`` reads insertion 576.5, 450.5 and 379.6 ps and spread 96.0, 74.5 and 67.5 ps at SS, TT and FF (top-15: 557.1, 431.9 and 361.4 ps; 79.8, 58.5 and 51.8 ps). That still passes, but it leaves 4 ps of the 100 ps spread at SS. A reroute of the trunks on their old guides does not give back the old trunk wires. Top-16 is not taken on: top-15 stays the block's last whole run. The trunk reroute serves routing, but the clock must be timed on the wires that stand at the end. A first pass that routes the trunk nets again, followed by a second pass that times them as extracted and then routes only its own few nets beside trunk wires that stand, is the next thing to try; it has not been run.
