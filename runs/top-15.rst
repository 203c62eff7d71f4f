Top level run top-15: top-14's routes through the ECO stage again
=================================================================

Top-15 is top-14's routed database (``5_route.odb``, the same tree, global and detailed route on lane-16's views) through a changed ECO stage (``flow/eco.tcl``, ``runs/eco.rst``), the final stage and a whole sign-off run. Top-14's sign-off had failed on three things that the ECO stage made or left (``runs/top-14.rst``):

- four M6 spacing markers, where a net that the ECO's detailed route had routed again ran 64 nm from two wide trunk wires;
- hold -2.5 ps at FF on two ring stop endpoints under the leaf whose input net the ECO's clock copy had lengthened, which the swaps-only second pass could not mend;
- in the project's flat timing, hold -15.4 ps at FF from the ring inputs, which the block's own run passed.

Three changes:

- The ECO's global route gives no capacity on the layers where the trunk rule widens the wire (M6 and M7), so the nets it routes are guided below them.
- The second pass (``make eco2-top``, ``ECO_STEPS=hold``) adds hold buffers as well as swaps, at a 4 ps margin, on the first pass's extracted routes, the clock copy's input net included.
- The flat difference was traced (below), and the ECO stage now reads ``flow/dvu/flow.sdc``, which times the ring inputs' hold 50 ps before the SDC's reference.

The ring inputs in flat timing
------------------------------

The SDC times ``ring_in`` against the register nearest the mean ``ring_clk`` arrival (``at_mean_arrival``, from sign-off's ``sdc.tcl``). At this level the lanes are hardened blocks, so the mean is the top's own 304 ring registers. In ``make flat-timing`` every register counts, and the lanes' 1,152 ring registers come earlier than the top's. A session on top-14's flat netlists and parasitics at FF (the script's inputs, with the reference and the arrivals printed) read:

- the top's ring registers: 323.8 to 365.0 ps, mean 343.9 ps;
- the lanes' ring registers: 280.9 to 302.2 ps, mean 290.4 ps;
- the flat mean over all 1,456 pins: 301.6 ps, with ``u_lane2/ring_out_reg[18]/CLK`` chosen as the reference (279.0 ps early arrival on the hold path);
- the path ``ring_in[4]`` into ``u_ring_stop.reg_address[4]/D``: data at 388.1 ps, capture clock at 388.9 ps through the top's ring register tree, hold required 403.5 ps, slack -15.4 ps.

So the flat reference is about 42 ps earlier than the block's, and the ring stop registers that take the ring inputs sit near the top's mean. The flow's ECO now repairs the ring inputs' hold 50 ps before the SDC's reference (42 ps and 8 ps more for the spread of that difference between corners and runs), in a file that only the ECO stage reads; sign-off and the hand-off views keep the SDC as it is. The ring inputs' setup budget (9,000 ps of 20,000 ps) is not affected. Balancing the top's ring registers with the lanes', the cause itself, needs the tree stage and a new route, and has not been tried.

ECO stage
---------

First pass (``make eco-top``), 1,966 s on eight threads::

    before: setup -2.5 ps, hold -17.7 ps
    before: 1 setup and 36 hold endpoints below 0
    step 1: 1 cells to a faster Vt flavour, 0 refused for hold; setup 10.4 ps
    step 2: 78 cells to a slower Vt flavour, 0 refused for setup; hold -10.9 ps
    step 3: 16 hold endpoints below 0 and 391 under 10 ps at FF, 2 pins over 294 ps of slew at SS, 1 clock nets over 64 ps at SS
    step 3: no new routes on M6, M7 (layers where a non-default rule widens the wire)
    step 3: 396 cells added, 1 resized (1 clock drivers to a faster flavour and 1 copied beside their far registers; 2 slew drivers to a faster flavour and 1 size steps), 396 new nets, 347 nets lose their wires here, 745 nets without wires go to the detailed route
    step 3: detailed route 0 violations
    step 3: 7 of 745 nets routed here have wires on M6, M7
    after: setup 10.4 ps, hold 4.0 ps

Nine more endpoints than top-14's start under 0 and 28 more under the 10 ps margin: the ring inputs, now timed 50 ps early. The detailed route went from 1,484 markers after its first iteration to 75, 74, 5, 4, 4 and 0 (top-14: 545 to 0 in six). Seven of the 745 nets still have M6 wires: two of them had M6 in their guides all the same, and five (``_06678_`` and ``_06802_`` among them) were routed there outside their guides.

Second pass (``make eco2-top``), 1,380 s::

    before: setup 10.3 ps, hold -4.2 ps
    before: 0 setup and 5 hold endpoints below 0
    step 2: 10 cells to a slower Vt flavour, 0 refused for setup; hold -1.3 ps
    step 3: 3 hold endpoints below 0 and 10 under 4 ps at FF, 0 pins over 294 ps of slew at SS, 0 clock nets over 64 ps at SS
    step 3: hold buffers alone in this pass, at a margin of 4 ps
    step 3: 7 cells added, 0 resized (...), 7 new nets, 0 nets lose their wires here, 14 nets without wires go to the detailed route
    step 3: detailed route 0 violations
    step 3: 0 of 14 nets routed here have wires on M6, M7
    after: setup 10.3 ps, hold 4.0 ps

Its detailed route went from 111 markers to 1, 1 and 0. The final stage reads setup +10.32 ps and hold +28.23 ps at SS on the extracted routes.

Sign-off
--------

``SIGNOFF_JOBS=10 SIGNOFF_RECORD=1 bash scripts/signoff.sh top`` ran the top's part of the new ``make signoff`` on the final database, after ``scripts/signoff.sh lane`` on lane-16 (SIGNOFF PASS, 1,307 s on six threads, beside the ECO). The top's ``signoff run`` took 4,513 s on ten threads beside ``make handoff`` and the checks that need no sign-off output; flat timing, the clock report and the top's IR check then ran side by side. The part took about 2 h 5 min in all::

    SIGNOFF FAIL dvu (not signed off): 26 passed; failed: slack; open: routing, drc; not applicable: frozen, antenna, rebuilt, faults, record

Slack fails only because its pending row (top-14's -2.5 ps) had nothing left under it: every slack item passed.

.. list-table::
   :header-rows: 1

   * - check
     - top-14
     - top-15
   * - setup at SS
     - +10.4 ps
     - +10.3 ps (``s_axis_tvalid`` into the skid buffer's head gate)
   * - hold at SS / TT / FF
     - +28.7 / +17.8 / -2.5 ps
     - +28.2 / +18.8 / +5.4 ps (``u_ring_stop.alpha[2]`` into ``u_settings_crossing.staged_bank[13]/D``)
   * - stream outputs' hold at FF
     - +15.0 ps
     - +15.0 ps (``s_axis_tready``)
   * - port registers from their mean, SS / TT / FF
     - 33.4 / 26.1 / 32.0 ps
     - 33.5 / 26.1 / 32.0 ps (at most 46.9)
   * - slew
     - pass (0.2775 ns)
     - pass (worst 0.2893 ns at SS, ``u_merge.gen_buffer[0].u_buffer.write_data[12]/D``)
   * - clock slew at TT
     - 37.6 ps
     - 38.2 ps (``u_ring_stop.status_bank[85]/CLK``)
   * - IR at the worst cell
     - VDD 0.894%, VSS 0.770%
     - VDD 0.895% (5.64 mV at ``clock_south_normal_gate_4``), VSS 0.770% (4.85 mV at ``clock_tree1``)
   * - routing
     - 4 M6 spacing markers
     - 5 M6 spacing markers (below)
   * - DRC
     - 102 M4.S.2 markers
     - 102 M4.S.2 markers, the same SRAM pins (``runs/sram-pins.rst``)
   * - power at SS
     - 416.6 mW
     - 416.6 mW
   * - cell area
     - 4,274.9 um2
     - 4,284.9 um2
   * - placed cells (taps, fill and lanes aside)
     - 22,801
     - 22,939

The five routing markers are again M6 spacing, 64 nm from a 96 nm trunk wire where the LEF asks 72 nm: ``_06073_`` beside ``clock_tree100_clock`` at (442.116, 8.352) um, ``_06678_`` beside ``clock_tree100_top_clock`` at (432.457, 7.360) and ``clock_tree1_clock`` at (432.529, 7.936), ``_06802_`` beside ``clock_tree1_clock`` at (384.852, 8.096), and ``net5936`` beside ``clock_north_normal_register_2_clock`` at (229.420, 190.240). ``_06678_`` and ``_06802_`` are two of the seven nets above, routed onto M6 outside their guides; ``_06073_`` and ``net5936`` were not among the nets the step changed, and the router took them up again. Sign-off's note says that nets on a non-default rule are held to the LEF's spacing, not the rule's. Closing the layers in the global route therefore cut the ECO's M6 wires to seven nets but did not keep the router off standing trunk wires.

The project's checks on the same databases (``build/signoff/logs/summary_top.txt``): ``make flat-timing`` passes in both modes at SS and FF (setup +9.0 ps; hold +5.4 ps at FF, the same ring stop endpoint as the block's run, and +14.8 ps at SS in the shift mode), so the flat ring input miss is gone. ``make clock-report`` passes: insertion 557.1, 431.9 and 361.4 ps, spread 79.8, 58.5 and 51.8 ps at SS, TT and FF. ``make top-ir`` passes: VDD 1.11% at the top's cells and at most 1.03% at a lane, VSS 0.93% and at most 1.05%. Scan shift (44 chains), four-state, Vt mix (7.9% SLVT of 22,939 cells), utilization, floorplan, the bump points and ``make handoff`` (views written from top-15 and read back, 858 s) pass. The rule script reads 317 pieces of clock trunk wire off M6-M7 at the top (114 on the wide nets, as in top-14) and 61 in the lane.
