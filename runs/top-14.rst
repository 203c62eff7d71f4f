Top level run top-14: the first rail over the lanes, scan order and a buffer ECO
==============================================================================

Top-13's whole sign-off failed on three items that the flow could reach (``runs/top-13.rst``): hold at FF on the top's own paths, one slew pin and one clock pin, and the VSS drop on one row of cells above the lanes. Top-14 runs on the same lane views (lane-16) with three changes:

- Grid (``flow/dvu/pdn.tcl``). The strips' M5 straps and their stacks stop short of each lane's north and south edge so that the router can reach the lanes' M5 pins. That keep-out reached 9 nm past the first rail of cells above each lane (y = 190.08 um), so that VSS rail lost every stack over the lanes and was fed along M1 and M2 from the channels. Top-13's sign-off read VSS 7.07% on that one row, at 926 nodes from x = 208.8 to 579.3 um, and no other row of either net over 0.8%. The keep-out now ends 27 nm short of the rail, and the rail keeps its stacks (the floorplan's straps end at y = 190.053 um, and its VIA45 spans 190.057 to 190.103 um).
- Scan order at the tree stage (``flow/dvu/clock.tcl``). The walk along a chain now goes 16 buffers deep, so chain 40's report lists all 2,156 of its flops (top-13: 340), and the whole chain is in tree order.
- ECO stage (``flow/eco.tcl``, ``runs/eco.rst``): a third step puts hold buffers, faster or larger slew drivers and a copy of a clock leaf's driver beside its far registers on the routed database, and routes only the nets it changes.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - top-13
     - top-14
   * - tree: hold buffers
     - 3,184 (186 in front of the stream outputs)
     - 1,962 (190 in front of the stream outputs)
   * - tree: setup at SS / hold
     - -44.6 / +9.95 ps
     - -44.58 / +9.95 ps
   * - global route
     - no overflow; setup +10.9 ps, hold +8.1 ps
     - no overflow; setup +13.9 ps, hold +9.6 ps; 1,073 buffers for slew, 448 hold buffers behind stream inputs and 36 more for hold; stream outputs' hold +29.6 ps at FF
   * - detailed route
     - 3,063 s, eight iterations to 0
     - 3,334 s, nine iterations (14,869, 2,606, 1,824, 191, 97, 28, 25, 25, 0 markers)
   * - ECO
     - setup -5.9 to +6.2 ps, hold -22.9 to -17.8 ps at FF (Vt swaps only)
     - 1,822 s; see below

ECO stage
---------

The ECO stage's third step (``runs/eco.rst``) ran on top-14's routed database with a 10 ps hold margin, after a first pass with 6 ps (also in ``runs/eco.rst``)::

    before: setup -2.5 ps, hold -17.7 ps
    before: 1 setup and 27 hold endpoints below 0
    step 1: 1 cells to a faster Vt flavour, 0 refused for hold; setup 10.4 ps
    step 2: 59 cells to a slower Vt flavour, 0 refused for setup; hold -9.6 ps
    step 3: 11 hold endpoints below 0 and 363 under 10 ps at FF, 2 pins over 294 ps of slew at SS, 1 clock nets over 64 ps at SS
      clock net driven by clkbuf_leaf_21_ring_clock_register_clock: 77.9 ps at u_ring_stop.status_bank[70]/CLK
      clkbuf_leaf_21_ring_clock_register_clock: 2 of 4 registers to a copy beside them
      u_merge.gen_buffer[0].u_buffer.write_data[12]/D: 275.3 ps at SS, driver place5935 now BUFx4_ASAP7_75t_SL
      u_merge.gen_buffer[0].u_buffer.write_data[11]/D: 278.4 ps at SS, driver place5937 now BUFx3_ASAP7_75t_SL
      rule TRUNK3W2S on M6: spacing 0.064 to 0.072 um, as the LEF asks beside its width
      rule TRUNK3W2S on M7: spacing 0.064 to 0.072 um, as the LEF asks beside its width
    step 3: 265 cells added, 1 resized (1 clock drivers to a faster flavour and 1 copied beside their far registers; 2 slew drivers to a faster flavour and 1 size steps), 265 new nets, 267 nets lose their wires here, 534 nets without wires go to the detailed route
    step 3: detailed route 0 violations
    after: setup 10.4 ps, hold 4.0 ps

The detailed route went from 545 markers after its first iteration to 59, 58, 4, 4 and 0. The slew figures after a swap and the clock pin's figure after the copy are the timer's before the new wires exist, and the final "after" line too. The final stage, on the extracted routes at SS, reads setup +10.42 ps and hold +24.78 ps.

The second pass (``make eco2-top``, swaps only) read the first pass's extracted routes::

    before: setup 10.4 ps, hold -3.6 ps
    before: 0 setup and 4 hold endpoints below 0
    step 2: 5 cells to a slower Vt flavour, 0 refused for setup; hold -3.0 ps
    step 3: 2 hold endpoints below 0 and 37 under 10 ps at FF, 0 pins over 294 ps of slew at SS, 0 clock nets over 64 ps at SS
    step 3: not run in this pass (swaps only)
    after: setup 10.4 ps, hold -3.0 ps

The endpoints left are in the ring stop (``u_ring_stop.alpha[14]`` into ``u_ring_stop.u_settings_crossing.staged_bank[25]/D``, and ``u_ring_stop.k[4]`` into ``ring_link[24]/SI``). Both capture registers hang from ``clkbuf_leaf_11_ring_clock_register_clock``, whose input net ``clknet_1_0__leaf_ring_clock_register_clock`` also feeds the copy of ``clkbuf_leaf_21_ring_clock_register_clock`` that the first pass added for clock slew. That net gained a load and was routed again, after the pass had put its hold buffers in on estimates, so the capture clock came out later than the pass assumed. The final stage reads setup +10.42 ps and hold +28.68 ps at SS. A copy's input net therefore wants its parasitics estimated before the hold repair, or the clock step a pass of its own ahead of it; neither is in the flow yet.

The first pass's database (``5_3_eco.odb``) was written by the commit before the second pass was added. That commit only made the stage's input and output names and its steps settable, with the first pass's defaults unchanged, so the stamp of ``5_3_eco`` was brought up to date by ``make build/dvu/5_3_eco.sha256`` instead of a second 30-minute run; a rebuild from the committed files runs it again.

Sign-off
--------

``signoff run signoff/dvu.toml -j 13 --record`` took about 70 minutes on the final database after the second ECO pass, on lane-16's whole run::

    SIGNOFF FAIL dvu (not signed off): 26 passed; failed: routing; open: drc, slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - top-13
     - top-14
   * - setup at SS
     - +6.2 ps
     - +10.4 ps (``s_axis_tvalid`` into the skid buffer's head gate)
   * - hold at SS / TT / FF
     - met / -2.9 ps / -19.2 ps (27 endpoints)
     - +28.7 / +17.8 / -2.5 ps (2 endpoints, 3.75 ps in all: ``u_ring_stop.k[4]`` into ``ring_link[24]/SI``, ``u_ring_stop.alpha[14]`` into ``u_settings_crossing.staged_bank[25]/D``)
   * - stream outputs' hold at FF
     - met
     - +15.0 ps (``s_axis_tready``)
   * - port registers from their mean, SS / TT / FF
     - 45.0 / 35.2 / 31.7 ps
     - 33.4 / 26.1 / 32.0 ps (at most 46.9)
   * - slew
     - 1 pin, 0.370 ns
     - pass (worst 0.2775 ns at SS)
   * - clock slew at TT
     - 60.5 ps on one pin
     - 37.6 ps (``u_ring_stop.status_bank[85]/CLK``)
   * - IR at the worst cell
     - VSS 7.07%
     - VDD 0.894% (5.63 mV at ``clock_south_normal_gate_4``), VSS 0.770% (4.85 mV at ``clock_tree1``), against 2.25%
   * - routing
     - pass
     - 4 M6 spacing markers (below)
   * - DRC
     - 100 M4.S.2 markers
     - 102 M4.S.2 markers, the same SRAM pins (``runs/sram-pins.rst``)
   * - power at SS
     - 416.6 mW
     - 416.6 mW
   * - placed cells (taps and lanes aside)
     - 23,783
     - 22,801

The four routing markers are M6 spacing at (443.745, 8.096) and (443.745, 8.192) um: ``u_spine.centre_data[245]$_DFF_P_.Q``, which the ECO's detailed route had taken up and routed again, runs on M6 between the wide trunk wires of ``clock_tree1_clock`` and ``clock_tree100_clock``, 64 nm from each, where the LEF asks 72 nm beside a 96 nm wire. The step had raised the trunk rule's spacing to 72 nm before that route, and the router still counted 0 markers; it evidently keeps neither figure beside a wide wire that it did not route in the same run, which has not been looked into further. Keeping the ECO's nets off M6 and M7 in its global route, or routing the ECO with the trunk nets' wires held as special wires, are the next things to try; neither has been run.

The project's checks on the same databases: ``make flat-timing`` reads setup +9.0 ps and hold +1.6 ps at SS, and hold -15.4 ps at FF in both modes (7 endpoints, -37.3 ps in all), led by the ring inputs (``ring_in[4]`` into ``u_ring_stop.reg_address[4]/D``), which the block's own run passes at FF; that difference has not been traced. ``make clock-report`` passes at every corner: insertion 556.6, 431.5 and 361.0 ps and spread 79.4, 58.1 and 51.5 ps at SS, TT and FF. ``make scan-shift`` passes all 44 chains, and chain 40's report now lists all 2,156 flops. ``make four-state`` passes, and ``make vt-mix`` reads 8.1% SLVT of 22,801 cells at the top. The rule script reads 308 pieces of clock trunk wire off M6-M7, 114 of them on the wide nets (top-13: 279 and 105). ``make top-ir`` reads VDD 1.11% at the top's cells (``hold8795``) and at most 1.03% at a lane, and VSS 0.93% and at most 1.05%: both pass, so its pending row goes.
