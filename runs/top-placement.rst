Top level placement on the placed lane's abstract
=================================================

``make place-top`` on four threads: synthesis 19 s (lanes as black boxes), floorplan 14 s, placement 604 s. The eight lanes are fixed macros from the LEF abstract and SS Liberty view that ``scripts/abstract.tcl`` wrote from the placed lane (one corner a session, from an SDC without a driving cell). The top's cells are placed in the south and north strips and the channels, and the flow swaps and stitches the top's own scan flops. Timing is read at SS with the functional SDC and ideal clocks.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 813.348 x 216.810 um
   * - core
     - 810.756 x 214.650 um (15,014 sites by 795 rows)
   * - lanes
     - eight in one row, R0, 11.772 um channels, no top cell within 1.08 um of a lane
   * - top cells
     - 15,864 after synthesis, 6,763 flops, 109 clock gates, SLVT 11.1%
   * - scan chains
     - three of 2,153 flops on ``clk`` and one of 300 on ``ring_clk`` (scan bits 40 to 43)
   * - pins
     - 360 on the south edge, 67 on the north, 66 on the west, up to M7

From ``build/dvu/reports/3_place_timing.txt``::

    worst slack max 56.27
    tns max 0.00
    worst slack min 9.54

The worst endpoints are the two stream handshake outputs, which the reset synchronizer's output closes in the first cycle of a reset::

     slack_ps depth  startpoint                              endpoint
         56.3     7  u_reset_tree.u_core_sync.stage2/QN      s_axis_tready
         67.7     8  u_reset_tree.u_core_sync.stage2/QN      m_axis_tvalid

An earlier placement of the same netlist missed by 185.7 ps from the settings crossing's synchronizer through its take logic into the 27 settings flops, over long wires between the ring stop at the west edge and its loads. The placement script now repairs timing after legalization, and the crossing's take has since become a flop in the RTL (``rtl/dvu_bank_crossing.sv``), which the next top synthesis picks up.

The block outline is wider than the plan's 772 um because the lane came out 88.614 um wide at 52% utilization against the 84.24 um of the starting outline. Not checked at this stage: the top's power grid joined to the lanes' M5 straps, clock trees, routing, and timing through the lanes (the lanes' Liberty views leave out their inner paths, so flat timing is a later check).

Run top-2
---------

The last run of the session resynthesized the top with the registered take (15,883 cells, SLVT 9.2%), rewrote the lane views from the lane of run lane-4, gave every constant pin its own tie cell (a single tie cell fed the reset synchronizers and missed the slew limit), held only the spine's second stage in bands under the lanes (banding the merge's registers at the lanes cost 88 ps in the merge), and started the timing-driven placement from the quick placement, since a fresh start diverged twice (GPL-0307). The lanes' positions step on 0.432 um in x and 8.64 um in y so that their pins and reserved M6 tracks fall on the top's tracks.

.. list-table::
   :header-rows: 1

   * - item
     - top-1
     - top-2
   * - die
     - 813.348 x 216.810 um
     - 792.774 x 212.490 um
   * - channels
     - 11.772 um
     - 11.610 um
   * - WNS at SS
     - +56.3 ps
     - +5.7 ps
   * - hold at SS
     - +9.5 ps
     - +12.4 ps (+0.9 ps at FF before any hold repair)
   * - placement time
     - 604 s
     - 465 s

Worst paths of top-2: ``u_skid_buffer.spare_valid`` to ``head_data[226]`` (12 levels, +5.7 ps), ``cell_data[241]`` to ``scan_out[42]`` (+6.5 ps) and ``u_core_sync.stage2`` to ``m_axis_tvalid`` (+6.6 ps). The floorplan check, the rule script (0 violations), ``check_power_grid`` and ``signoff --early`` on the placed top passed. Not run: IR drop (the grid has no feed points at the bumps yet), a DRC of the M5 to M8 via stacks, and timing against lane views with clock latency, since the lane has no clock tree yet.
