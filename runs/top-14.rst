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
