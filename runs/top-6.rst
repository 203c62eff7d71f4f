Top level run top-6: routed on the views of the routed lane's outline
======================================================================

Top-6 is the top's flow of top-5 from a new synthesis, with two changes from the constraints and the netlist. Top synthesis now gives every register that carries a port's name a ``_reg`` suffix (``m_axis_tdata_reg[10]`` in place of ``m_axis_tdata[10]``), and checks with ``scripts/port_names.py`` that no instance or internal net is named like a port. That check fails on the old netlist (62 instances) and on a seeded case (``tests/cases/port_names/clash.v``). The shift SDC holds ``rst_n`` and ``ring_rst_n`` high, as the tester and the scan shift simulation do, in place of a reset bound that ran into the outputs' 5 ns budgets (-4.29 ns in top-5). The run used four threads.

The lane views came from the globally routed database of run lane-13 (``runs/lane-routing.rst``), written one corner a session. The abstract written later from lane-13's final database is identical to it, so the layout rests on the final LEF. Sign-off reads the Liberty views written from the final database. The flow's own slack figures below rest on the global-route views and are estimates.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - minutes
   * - placement
     - +3.1
     - 0
     - +13.6
     - 8.1
   * - clock tree
     - +0.2
     - 0
     - +9.6
     - 6.9
   * - global route
     - -33.8
     - -60.1
     - -175.7
     - 4.2
   * - detailed route
     - not timed
     - 
     - 
     - 55.4
   * - final
     - -50.5
     - -197.0
     - -341.2
     - 1.6

Hold is the worst of the two-corner session, where the stream outputs are timed against ``neighbour_clk`` with its SS latency and FF data (R12, see top-5). The clock stage put in 6,975 hold buffers. Its clock report (``build/dvu/reports/4_cts_clock.txt``) gave the top registers 457.4 to 694.5 ps at SS against the 595 ps limit, with the lane insertion read from the SS view as 276.2 ps, so the clock targets are further off than in top-5 (651.7 ps).

Global routing had no overflow. The detailed route went from 9,679 violations to 0 in eight iterations (9,679, 1,430, 898, 30, 8, 7, 7, 0) in 53 minutes, with 404,350 um of signal wire. The GDS was streamed with the lanes' GDS of lane-13.

The rule script on the final database (``scripts/rules.py``, with the fix for routed patches) gives::

    rule                                      violations
    clock trunks on M6-M7                            442
    padding of 1 site                                  0
    reserved M7 tracks (1 in 5)                        0
    dvu_lane M6 tracks (1 in 4)                        0

The five clock shapes on the lanes' reserved M6 tracks that top-5 reported were read at twice their place by the script's patch bug, and are gone with the fix. The 442 clock-layer misses are the same kind as top-5's: short trunk nets above the last buffer level, most on the ``ring_clk`` trees, which the router put on M2 to M5.

.. image:: ../doc/images/dvu_top_routed.png

Own checks on the routed netlists
---------------------------------

``make scan-shift`` shifted every chain of both levels on the routed netlists (lane 5 of 5, top 44 of 44, 4,412 shift cycles). ``make four-state`` found no control output unknown after reset on the lane's and the top's routed netlists.

``make flat-timing`` read both levels' netlists and parasitics as sign-off extracted them (lane-13 and top-6) and timed the block flat::

    mode   corner   check   worst_ps      tns_ps   violators
    func   SS       setup      -28.0      -176.0          19
    func   SS       hold      -164.3    -41685.8         670
    func   FF       hold       -92.5    -87715.5       2557
    shift  SS       setup     +631.4           0           0

The setup misses are the merge buffers' read-select paths into the output FIFO's entries. The SS hold misses are the ring stop's ``ring_clk`` registers fed from ``ring_in`` and from the ring reset synchronizer, as in top-5. The FF hold misses are mostly the lanes' ``det_data`` outputs into the top's merge buffers (up to -89.0 ps across the lane boundary). The flow repaired hold against the lane views of the global route, and the views of the routed lane give those outputs less clock-to-output delay.

``make clock-report`` on the same inputs measured the clock from the ``clk`` pin at SS (``build/timing/clocks_dvu_SS.txt``)::

    group         pins   max_ps   min_ps  mean_ps spread_ps
    dvu           6470    688.6    460.5    599.3     228.1
    u_lane0       4923    547.6    453.8    477.4      93.8
    u_lane7       4923    504.4    410.7    434.2      93.8
    all          45854    688.6    410.7    490.3     277.9
    CLOCK_TREE FAIL: clk insertion 688.6 ps (at most 595), spread 277.9 ps (at most 100) at SS

Each lane spreads 94 ps on its own, and the lanes arrive 100 to 150 ps before the top's registers, which the top's tree balanced against the views' mean lane insertion.

Sign-off
--------

``signoff run signoff/dvu.toml -j 8 --record`` on the final database, with the lane's views and GDS of lane-13. The pending list still held top-5's rows while it ran, so some passing checks show as failed on a stale row, which has since been removed. From its report::

    PASS  size, structure, design, bench, coverage, placement, mutants, grid, corners, macros, constrained, exceptions, sdc
    pass  equiv, rtl, crossings, power, parasitics, lvs (each failed only on its stale pending row)
    OPEN  gatesim      fails from seed1, seed2, seed3, ones: dvu_packer.sv:192: Assertion failed in dvu_tb.dut.u_u_lane0.u_packer.credits_bounded
    OPEN  electrical   slew/func/SS: 145 pins over; worst ring_clock_lane/A 0.691 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.02799 ns, u_merge.gen_buffer[2].u_buffer.read_select[5]/QN to entry_data[24]/D; 13 of 14565 endpoints miss
                       hold/func/SS: -0.12479 ns, u_reset_tree.u_ring_sync.stage2/QN to u_ring_stop.k[1]/D; 116 of 14563 endpoints miss
                       hold/func/FF: -0.079793 ns, u_lane2/det_data[26] to u_merge.gen_buffer[2].u_buffer.write_data[26]/D; 1922 of 14563 endpoints miss
                       output_hold/func/FF: -0.033202 ns, u_reset_tree.u_core_sync.stage2/QN to s_axis_tready; 68 of 141 endpoints miss
    OPEN  clocks       port_skew/func/SS/clk: 0.10104 ns (at most 0.0469), cell_data[207]/CLK at 0.4983, mean 0.5993
    OPEN  ir           drop/VDD: 2.5959 % (at most 2.25), 16.4 mV at clkbuf_1_0__f_clock_south_normal_gate_4_clock (434.106, 11.61)

The port register names fixed the 62 stream nets that top-5 left without parasitics: every loaded net now has them. Power and the grid pass, and LVS traces the GDS to the cells' pins and the lanes' LEF pins. The DRC of that run had not finished, window by window, when the session that started it ended.

A second whole run on the same database, views and GDS (``signoff run signoff/dvu.toml -j 7 --record``, with the pending rows of the first and the bench fix below) finished in about 100 minutes, 6,101 s of them in DRC. Its verdict line::

    SIGNOFF OPEN dvu (not signed off): 23 passed; open: ir, drc, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Gate simulation passed 24 of 24, and slack, clocks, electrical and IR gave the same figures as above. The DRC, on 352 of the die's 1,760 windows::

    OPEN  drc          3 of 6 items passed, 6101 s
        fail rule/M5.AUX.3: 56 of 'M5 may not bend' at (323.24, 184.05) in dvu, (323.30, 184.05) in dvu, (323.24, 184.11) in dvu and 53 more
        fail rule/M6.W.2: 280 of 'Max. vertical width of M6 : 640nm' at (339.06, 194.83) in dvu, (344.50, 194.83) in dvu, (371.70, 194.83) in dvu and 277 more
        fail rule/V7.M7.EN.1: 15 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (197.30, 184.86) in dvu, (191.86, 184.86) in dvu, (295.22, 184.86) in dvu and 12 more
        note: 108971 markers lie in 17 rules that stock blocks break too, and are not judged

The M5.AUX.3 markers lie in the lanes: the lane's pairs of VIA56 cuts on the M5 straps that pdngen trims to 60 nm beside the SRAM halos, as in lane-13's own run. The M6.W.2 and V7.M7.EN.1 markers are the top's grid: pdngen's stacks from the M5 straps to the 1.6 um M8 straps leave 1.536 um tall M6 pads and V7 arrays a row longer than the M7 below them. Both have flow changes after this run (the lane's cuts in run lane-14, the top's stacks limited to six rows).

The gate-level failures are not a fault of the netlist. The top's two registered reset copies (``centre_rst_n`` and each lane's copy) have no reset of their own, so in a simulation that starts every flop at a random or all-ones value they hold that value for the first two core edges, and the lanes' assertions then judge registers that the reset has not reached yet. The stream ports are closed by the synchronizer during those edges, and every register is cleared on the third. With the assertions left running past the first failure, every run ended in BENCH PASS, and every assertion failure lay on edges 1 to 3. The bench now turns the design's assertions on four edges of each clock after its clocks start, and ``signoff run signoff/dvu.toml --only gatesim`` on the same netlist then passed 24 of its 24 runs (build/signoff/top_gatesim), failing only on the old pending row, which has since been removed.

What is not covered: the views that the flow repaired against are not the ones sign-off reads, the hold repair still leaves ``neighbour_clk`` out (R12), and the clock trees of top-5 were kept, so the clock targets and the ring stop's hold stand as in top-5. A rework of the top's clock trees (tighter arrivals, every gated net treed, the ring trunk's slew) was started on a branch and is not in this run.
