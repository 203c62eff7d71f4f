First synthesis and the choice of REF_CELLS
===========================================

The architecture planned ``REF_CELLS`` (N, reference cells a window side) at 8 and accepts 6 to 12 after trial synthesis, taking the value that brings the lane nearest 28,000 cells. We synthesized the lane with the flow's own script (``flow/synth.tcl``: Yosys with ``read_slang``, Kogge-Stone carry map, Booth multipliers, ABC against the SS libraries of all three Vt flavours at 938 ps), once at the default and once with ``SYNTH_PARAMS="REF_CELLS=6"``.

.. list-table::
   :header-rows: 1

   * - level
     - N
     - cells
     - flops
     - clock gates
     - SLVT share
   * - ``dvu_lane``
     - 8
     - 31,939
     - 5,324
     - 84
     - 13.8%
   * - ``dvu_lane``
     - 6
     - 29,288
     - 5,044
     - 76
     - 17.2%
   * - ``dvu`` (own logic, lanes as black boxes)
     - (none)
     - 15,938
     - 6,757
     - 110
     - 9.0%

N = 6 is 1,288 cells from 28,000 and N = 8 is 3,939 away, so we set 6. A pass then takes 16 × (64 + 6 + 3 + 2) = 1,200 cycles. Scratch syntheses of the engine alone gave 9,253 cells at N = 6, 10,852 at N = 8 and 15,382 at N = 12, so 12 was not tried on the whole lane.

What grew beyond the plan:

- The engines. Each sorted window holds N entries with their ages, and the merge keeps 31 comparators of 32 bits. The kit's flops have only an inverted output, which adds about 1,250 inverters an engine.
- The top's merge. Eight receive buffers of eight 44-bit entries are 2,816 flops before their read muxes, against 3,500 cells planned for the merge and the FIFO together. The top's own logic stays under the locked ceiling of 28,000 cells with the planned repeaters added.

The counts are Yosys's after mapping, before scan (the scan swap is one for one) and before placement buffering. The lane's count at N = 6 is from a scratch synthesis under ``build/``; the committed RTL now carries N = 6 and every later run synthesizes it.
