Top level run top-8: the reworked clock trees routed on the final lane views
============================================================================

Top-8 takes the clock and hold rework of top-7 through detailed routing, fill and GDS, on the views and GDS of the routed lane-14 (``runs/lane-routing.rst``), with the open items of top-6's whole sign-off run (``runs/top-6.rst``) taken into the flow. Every stage ran on eight threads. A trial of the same flow, on interim views written from lane-14's global route, ran first while the lane was routed; its figures decided two of the changes below and are given where they did.

Changes from top-6 and top-7
----------------------------

- **Scan outputs under their lanes.** The far lanes' ``scan_out`` ports stood some 350 um from their lanes, and top-7 read -92.4 ps of functional setup on ``scan_out[2]`` at global route. Each lane's ``scan_out`` pins now stand on the south edge under that lane. The trial put the ``scan_in`` pins there too; its sign-off run (below) met setup but missed hold from those inputs into the lanes' ``scan_in`` pins by up to 76.2 ps at FF, because the flow leaves the inputs out of its hold repair and their wires had become short. The scan inputs went back to the centre. The floorplan check holds both rules, and fails on the trial's placement.
- **VDD in the strips.** Top-6's 2.60% VDD drop lay under the south strip's VSS strap, 10.75 um from the nearest VDD M8 straps. Each strip now gets one more VDD M8 strap (at y = 6.672 and 210.350 um).
- **Grid stacks.** Top-6's DRC found 280 M6.W.2 markers (M6 pads of the M5-M8 stacks 1.536 um tall, at most 0.64) and 15 V7.M7.EN.1 markers (V7 arrays a row longer than the M7 below). The M5-M8 stacks now have six rows at most: 0.444 um of M6, and V6 and V7 arrays of the same six rows.
- **Lane pins balanced.** The routed lane's views give 174.0 to 253.5 ps of clock path inside the lane at SS (213.7 ps mean), some 60 ps less than the views of its global route (230.2 to 314.0 ps). On them the first tree stage of top-8 put the lane registers at a mean of 483.7 ps, against 562.5 ps for the port registers, with the top's registers from 464.8 to 583.1 ps. Each lane pin's buffer now gets a delay chain from its tap, aimed so that the lane's longest clock path ends where the port registers aim. The tree stage's report (placement estimates, SS)::

      clk                            min_ps  mean_ps   max_ps  count
      top registers                   490.4    519.1    582.5   6470
      port registers                  546.5    561.5    582.5    620
      lane registers                  510.0    516.5    535.5      8
      lane registers, own spread      470.2    522.7    575.3      2
      all, lanes' own spread          470.2    519.1    582.5   6472
      lane insertion taken as 213.7 ps (174.0 to 253.5 ps)

  The spread across both levels is 112.3 ps there, against 100, and the lane's own 79.5 ps is most of it.
- **Threads.** The top's stages run on eight threads, as the lane's do.

A timing ECO on the routed database was tried and taken out. On top-6's routed database with lane-13's final views, it read -79.8 ps of hold at FF on 1,989 endpoints (sign-off: -79.8 ps on 1,922) and inserted 1,431 hold buffers, which left -5.6 ps. But the detailed route of the 7,026 nets whose wires it destroyed rose from 78,533 to 417,171 violations within 40% of its first iteration, and was stopped. The top is instead run from its floorplan on the final lane views.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - trial (interim views)
     - top-8 (final views)
   * - tree: setup / hold at SS and FF together
     - -0.3 / +10.0 ps
     - -55.4 / +9.8 ps (m_axis_tready into u_output_fifo.count)
   * - hold buffers, tree stage and global route
     - not recorded
     - 6,917 and 140
   * - global route: overflow, setup / hold
     - 0, +3.5 / +9.2 ps
     - 0, -67.4 / +7.9 ps (scan_in[36] to u_lane7/scan_in[1], a 350 um wire after one buffer)
   * - detailed route
     - 0 violations, 4,107 s on four threads
     - 0 violations, 1,977 s on eight threads, 397,087 um
   * - final stage's own report, setup at SS
     - not run
     - -158.5 ps (m_axis_tready into u_output_fifo.count[1]; sign-off reads -1.0 ps on the same path, a difference that has not been traced)

The flow reports and the trial are estimates against sign-off. The trial's partial sign-off (``signoff run --only ir,clocks,electrical,slack``, on the trial's routed database with the interim views) met setup, missed hold at FF by 76.2 ps on 150 endpoints (the scan inputs above, the ring's hop into lane 0, and merge and spine paths that the interim views timed otherwise), and put 100 pins over the slew limit at SS (worst 0.425 ns). Its IR did not run, because the lane had no GDS yet.

Sign-off
--------

A partial run (``signoff run signoff/dvu.toml --only slack,clocks,electrical,ir,routing,parasitics,power,placement,grid``) gave the pending rows their figures before the whole run; its IR and routing checks were stopped unfinished to free the machine for the whole run. Placement, grid, parasitics and power passed. From its report::

    OPEN  slack        setup/func/SS: -0.000952 ns, m_axis_tready to u_output_fifo.count[1]/D; 1 of 14565 endpoints miss
                       hold/func/FF: -0.088351 ns, ring_link[6]/QN to u_lane0/ring_in[6]; 188 of 14563 endpoints miss
                       output_hold/func/FF: -0.003618 ns, m_axis_tdata_reg[26]/QN to m_axis_tdata[26]; 6 of 141 endpoints miss
    OPEN  clocks       port_skew/func/SS/clk: 0.085181 ns (at most 0.0469), u_sequencer.stall_seen/CLK at 0.5847, mean 0.4995; 460 of 626 port registers over
                       slew/func/TT: 66.529 ps (at most 60), u_ring_stop.status_bank[74]/CLK; 2 of 6774 pins over
    OPEN  electrical   slew/func/SS: 66 pins over; worst cfg_bank[3]/D 0.4315 ns (at most 0.32)

Against top-6: setup from -28.0 to -1.0 ps, hold at SS met (top-6: -124.8 ps in the ring stop), hold at FF -88.4 ps on 188 endpoints (top-6: -79.8 ps on 1,922), stream output hold at FF -3.6 ps on 6 outputs (top-6: -33.2 ps on 68), 66 pins over the slew limit (top-6: 145, with the ring trunk at 0.691 ns). The port registers' spread is new: sign-off takes 626 registers on port paths, whose mean arrival (499.5 ps) lies far below the 561.5 ps that the flow aimed its 620 stream port registers at, so the flow's set and sign-off's differ. That has not been traced yet.

The whole run followed on the same database (``signoff run signoff/dvu.toml -j 14 --record``, in about 63 minutes, DRC 3,783 s of them), in a separate checkout of the same commit, where the locked limits are not found beside the checkout, so its lock check did not run; it ran in the main checkout (``signoff run --only lock,design``). Its verdict line::

    SIGNOFF FAIL dvu (not signed off): 23 passed; failed: ir; open: slack, clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

It failed, not just stayed open, because IR had no pending row: the partial run above had been stopped before its IR finished, and the row was written after the whole run. Slack, clocks and electrical gave the figures above. From its report::

    PASS  drc          3 of 3 items passed, 3783 s
        note: the deck ran on 352 of the die's 1760 windows; --seed draws others
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  ir           drop/VDD: 28.234 % (at most 2.25), 178 mV at u_lane0 (45.819, 98.064)
                       drop/VSS: 23.116 % (at most 2.25), 146 mV at u_lane2 (247.131, 108.816)
    OPEN  levels       dvu_lane: build/signoff/dvu_lane/report.json says OPEN

DRC now passes on its windows: the lanes' single cuts and the top's six-row stacks cleared all three rules of top-6. The IR figure is new in kind. The lanes now carry the power of the lane's own whole run (50.79 mW each; 415.0 mW for the block, against 8.1 mW in top-6, whose lanes carried none), and the analysis reports each lane as a single node on M1 at its centre, while the lane's supply pins are eight M6 wires, each landed on by the top every 1.6 um. Whether the analysis puts a lane's whole current on one point of the grid there has not been traced, and the top's own drop has not been separated from the lanes'.

Own checks
----------

On top-8's and lane-14's final netlists: ``make scan-shift`` shifted all 44 chains (4,412 shift cycles), ``make four-state`` passed at both levels and on the RTL, ``make vt-mix`` gave 6.3% SLVT in the lane (33,882 cells) and 7.0% at the top (25,929), and both floorplan checks pass. The rule script found 33 clock trunk nets with pieces off M5-M6 in the lane and 143 off M6-M7 at the top (top-6: 49 and 442), and no reserved-track or padding violation at either level.

``make flat-timing`` on both levels' sign-off netlists and parasitics (lane-14, top-8)::

    mode   corner   check   worst_ps   violators
    func   SS       setup      -61.7           5   scan_in[35] into a scan flop of lane 7 (SI)
    func   SS       hold        +1.8           0
    func   FF       hold       -72.3         200   ring_link[6] into lane 0's ring registers
    shift  SS       setup     +331.7           0
    shift  FF       hold       -72.3         200

The scan inputs at the centre reach lanes 0 and 7 over some 350 um, which the lane views' setup figures at their ``scan_in`` pins under-state. The ring's hold misses sit at the ring's entry into lane 0, whose ``ring_clk`` registers arrive at 557.6 to 564.1 ps against 344.4 to 406.0 ps for the top's ring registers.

``make clock-report`` (SS, ``build/timing/clocks_dvu_SS.txt``)::

    group         pins   max_ps   min_ps  mean_ps spread_ps
    dvu           6470    584.7    460.7    499.5     124.0
    u_lane0       4923    571.6    503.6    529.5      68.1
    u_lane7       4923    523.4    455.3    481.2      68.1
    all          45854    584.7    455.3    502.4     129.4
    CLOCK_TREE FAIL: clk insertion 584.7 ps (at most 595), spread 129.4 ps (at most 100) at SS

At TT the report reads 454.7 ps of insertion and 104.1 ps of spread (fail), at FF 379.9 ps and 88.0 ps (``CLOCK_TREE PASS``). Insertion now meets 595 ps at SS (top-6: 688.6 ps), and the spread fell from 277.9 to 129.4 ps. Each lane spreads 68.1 ps on its own (lane-13: 94 ps); the lanes' means differ by 48 ps, since each lane's chain stops within half a delay buffer of its target, and the top's own registers spread over 124.0 ps.
