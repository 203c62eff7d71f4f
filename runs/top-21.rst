Top level run top-21: the core inputs' hold repaired against the whole block's mean
===================================================================================

Top-21 is a trial of one flow change after release 1.1, on copies of that run's databases in a
build of their own: the top's ECO stages read the core inputs' hold budget 12 ps earlier than the
SDC's reference (``flow/dvu/flow.sdc``), as they already did for the ring inputs by 50 ps. The
SDC, which sign-off and the hand-off views read, is unchanged.

Why: in release 1.1 flat timing at FF read -0.2 ps of hold on ``scan_in[41]`` into
``u_skid_buffer.spare_data[25]/SI``, where the block's own sign-off read +6.6 ps. The SDC times
the stream inputs, ``m_axis_tready`` and the core scan inputs against the register nearest the
mean ``clk`` arrival. At FF the top's 6,470 register clock pins average 351.7 ps and the whole
block's 45,854 343.8 ps (``make clock-report`` of release 1.1), so the flat view's reference is
7.9 ps earlier (1.6 ps at SS, 5.4 ps at TT). The flow now repairs these inputs 12 ps earlier:
the 7.9 ps and 4 ps for its change between runs. The lines carry ``-add_delay``; a first try
without it removed the same ports' delays against ``neighbour_clk`` (the first ECO pass read +17.7
ps of setup before its repair, against -3.8 ps) and was stopped.

The run repeated release 1.1's top from its first ECO pass (``make final-top`` in the trial's
clone, on the release's routed top and lane views), then a whole ``signoff run signoff/dvu.toml
-j 12`` and ``make flat-timing`` on its sign-off netlist and parasitics, with the release's lane
sign-off run beside it. The clone had no lock beside it, so ``lock`` was not applicable there.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (top-19)
     - top-21
   * - first ECO pass
     - 44 hold endpoints below 0 before; 406 cells added; setup +10.3, hold +4.0 ps after
     - 46 before; 419 cells added, 0 router markers; setup +10.3, hold +4.0 ps after
   * - second ECO pass
     - 19 swaps, 19 cells; setup +7.5, hold +4.5 ps
     - 30 swaps, 34 cells, 0 router markers; setup +6.9, hold +4.1 ps
   * - sign-off verdict
     - ``SIGNOFF OPEN dvu (not signed off): 28 passed; open: drc``
     - ``SIGNOFF OPEN dvu (not signed off): 28 passed; open: drc`` (lock not applicable); ``record`` 16 of 16 against release 1.1's record
   * - setup at SS, hold at SS, TT and FF (sign-off)
     - +9.4; +28.4, +19.1 and +3.0 ps
     - +9.1; +28.4, +19.1 and +2.7 ps
   * - port registers from their mean at SS and FF, clock slew
     - 38.3 and 29.9 ps; 38.5 ps
     - 38.6 and 30.9 ps; 38.5 ps
   * - IR, VDD and VSS (sign-off)
     - 0.89% and 0.77%
     - 0.90% and 0.77%
   * - DRC
     - 102 M4.S.2 at the lanes' SRAM pins
     - the same 102
   * - flat timing: setup at SS, hold at SS and FF
     - +7.9; +23.8 and -0.2 ps
     - +7.3; +28.4 and +2.7 ps, in both modes (``FLAT_TIMING PASS`` in all four sessions)
   * - rule script, top
     - 281
     - 276

The flat view's worst hold at FF is now a path inside the top
(``u_merge.gen_buffer[7].u_buffer.write_data[27]`` to ``entries[115]``, +2.7 ps), the same path
that the block's sign-off reads as its worst. The change is on main for the next release; release
1.1 does not carry it, and no release run has been made with it.
