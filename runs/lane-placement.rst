Lane placement at REF_CELLS = 6
================================

The figures in the first two sections are from run lane-3; the last row of the table is lane-4, the current database (core 86.454 x 169.020 um, 51.96%, placement 313 s), whose worst endpoints are again scan enables (-0.3 ps).

``make place-lane`` on eight threads: synthesis 63 s, floorplan 10 s, placement 234 s. The placement stage swaps every flop for its scan twin, places globally with timing, stitches the chains by location, repairs design rules, runs ``repair_timing -setup`` and legalizes. Timing is read at SS with the functional SDC, ideal clocks, 28 ps uncertainty and 5% derates.

Floorplan
---------

The outline comes from the synthesized netlist at 52% by the specification's definition (standard-cell area over the core less the macros and their halos), kept near 2:1 on the row and site grid.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - core
     - 86.832 x 169.560 um (1,608 sites by 628 rows)
   * - die
     - 88.992 x 171.720 um
   * - macros and halos
     - 6,402.6 um2
   * - standard cells
     - 29,288 cells, 4,323.5 um2
   * - utilization (specification's definition)
     - 51.96%
   * - scan chains
     - 1,225, 1,226, 1,225 and 1,225 flops on ``clk``, 143 on ``ring_clk``

Timing
------

From ``build/dvu_lane/reports/3_place_timing.txt``::

    worst slack max -2.07
    tns max -47.25
    worst slack min 11.14

Every failing endpoint is a scan enable pin reached from the ``scan_en`` port, whose input budget in the functional mode is 40% of the period, through a five-deep buffer tree::

     slack_ps depth  startpoint   endpoint
         -2.1     5  scan_en      u_engine0.u_threshold.product_cut[31]/SE
         -1.9     6  scan_en      u_packer.entry[177]/SE

The worst functional path, ``u_engine1.lagging_sample[30]`` to ``u_engine1.lagging[71]/D`` (the sorted window's update), has +105.6 ps with 11 cells.

Before and after
----------------

The first placement of the lane missed by 301.6 ps. The worst paths ended on the SRAM data pins: in one ABC pass over the whole lane, the accumulator's write-back add had been mapped as a ripple chain, which met the cycle only before wires and the macro's 50 ps setup. Synthesis now maps the logic in front of the SRAM inputs in a pass of its own before the rest of the lane.

.. list-table::
   :header-rows: 1

   * - run
     - N
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - first placement, one ABC pass
     - 8
     - 30,191
     - -301.6
     - -195,843
     - +15.7
   * - SRAM inputs mapped first
     - 8
     - 31,939
     - +48.0
     - 0
     - +8.7
   * - SRAM inputs mapped first
     - 6
     - 29,288
     - -2.1
     - -47.3
     - +11.1
   * - registered take in the bank crossing (lane-4)
     - 6
     - 28,876
     - -0.3
     - -1.3
     - +8.2

Not checked at this stage: hold at FF, the clock tree and its insertion delay, routing congestion, and the clock-layer rule (no clock net is routed yet, so the rule script had nothing to judge there). The rule script found no violation of the padding rule or of the reserved M6 tracks on the placed database.
