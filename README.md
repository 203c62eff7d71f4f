# Bushlark-DVU

Bushlark-DVU is the detection vector unit of a 4D imaging radar processor. It takes range-Doppler cells from the Doppler FFT engine on a 256-bit AXI4-Stream input, forms their squared magnitude, sums the magnitudes non-coherently over the virtual channels of a tile, runs ordered-statistic CFAR along range, and sends 64-bit detection records on a 64-bit AXI4-Stream output. Settings and status travel on a 32-bit register ring on its own 50 MHz clock. The block `dvu` is built on the ASAP7 kit at 1.066 GHz (938 ps) from eight copies of one hardened lane partition, `dvu_lane`, each with eight 256x64 SRAM macros, under a top level that feeds, merges and controls them.

![The block with its eight lanes](doc/images/dvu_routed.png)

The block as routed in the release 1.1 run (lane-16 and top-19 rebuilt), drawn by `flow/lib/gds_picture.py` from its merged GDS, with the eight lanes' own layout in place: SRAM stacks in blue, lane and top M5 in green, M6 in violet, the top's M7 in orange. M8 and M9, which carry only power, are left out.

## Status

The RTL is frozen (see below). Release 1.1 is commit 256278d, built from an empty `build/` by `make release` (`runs/release-1.1.rst`); release 1.0, commit 9db3004, stands before it (`runs/release.rst`). The design is **not signed off**: the lane has SIGNOFF PASS, plain and with the release bars; the block has SIGNOFF OPEN, and SIGNOFF FAIL with the release bars, on one row, `drc` (102 M4.S.2 markers at the lanes' SRAM pins). Every open item is listed in `signoff/pending` with its figure.

- The release 1.1 run took 2 h 19 min (8,339 s) on a new machine, with the lock beside the clone, and rebuilt lane-16 and top-19 from the committed files. Verdicts: `SIGNOFF PASS dvu_lane: 28 passed` and, with `--release`, `29 passed`; `SIGNOFF OPEN dvu (not signed off): 28 passed; open: drc` and, with `--release`, ``SIGNOFF FAIL dvu (not signed off): 29 passed; failed: drc``. `lock` and `levels` pass. The project's checks pass on the same databases but two: the rule script (lane 61, top 281 pieces of clock trunk wire off their layers) and the flat timing (hold -0.2 ps at FF on one endpoint, below).
- Release 1.1 changes one line of 1.0's flow: the top's hand-built trunk nets are 32 nm wide on M7, M7's own width, not 96 nm (run top-19, `runs/top-19.rst`). A 96 nm wire had no M7 track between two reserved tracks, so the five north feeds had run 183 to 193 um on M5; now they stay on M7, and the top's rule count falls from 307 to 281. Against 1.0 the top's setup is +9.4 ps (+14.7), hold +28.4, +19.1 and +3.0 ps at SS, TT and FF (+29.2, +18.8, +5.6), port registers 38.3 ps from their mean at SS (35.0), clock slew 38.5 ps, IR unchanged. The lane is 1.0's, figure for figure.
- Flat hold at FF is -0.2 ps on `scan_in[41]` into `u_skid_buffer.spare_data[25]/SI` (1.0: +5.6 ps worst), where the block's own sign-off reads +6.6 ps. The SDC times these inputs against the register nearest the mean clock arrival, and over the whole block that mean is 7.9 ps earlier at FF than over the top's own registers. Of 1.0's table this is the one figure that no longer passes (row `flat_timing` in `signoff/pending`). The flow on main after 1.1 has the top's ECO repair these inputs' hold 12 ps before the SDC's reference, as it already did for the ring inputs (`flow/dvu/flow.sdc`); a trial of it on release 1.1's routed top (run top-21, `runs/top-21.rst`) gave flat hold +2.7 ps at FF, sign-off OPEN on `drc` alone with setup +9.1 ps and hold +2.7 ps at FF. No release has been made with it, so the row stays until one is.
- The lane (run lane-16, `runs/lane-16.rst`) passes its whole `signoff run` with SIGNOFF PASS: setup +8.9 ps and hold +12.7 ps, IR drop 0.43% and 0.46% against 0.75%, clock slew 39.2 ps at TT. Its route took 2.0 ps from setup, which the ECO stage mended with seven Vt swaps and no wire change (`runs/eco.rst`).
- The SRAM model's own abstract puts 35 of its 139 signal pins on the track of a supply bar, 24 nm from it, so every wire that covers such a pin ends within the deck's 40 nm (M4.S.2) of the bar. The block's sign-off, which runs the deck on 352 of its 1,760 windows, finds these markers inside the lanes. The lane's sign-off runs it on 36 of 162 windows. The lane's `drc` alone with seeds 1 to 31 (on release 1.0's lane for 1 to 26, and on release 1.1's, whose GDS is the same, for 1 to 31) drew 111 of the 162 windows but only 11 of the 36 that hold an SRAM pin edge, none of `u_bank7`'s, and judged no marker. The lane takes the SRAM as its LEF pins, so a wire merges with the pin it covers and the lane's deck counts no marker there: the lane's DRC pass does not cover its SRAM pins, and drawing more windows would not change its verdict. Neither a narrower nor a shifted pin in a run-time copy of the abstract gave a sound connection (`runs/sram-pins.rst`).
- The clock trunk rule stays open at 61 pieces in the lane and 281 at the top (`runs/trunk-pieces.rst`, made by `scripts/trunk_pieces.py`). Most are 1 to 8 um wires by which the router joins neighbouring pins of one trunk net below the clock layers, and at the top the first ECO pass adds a 144 um M4 and M5 run on the leaf net that feeds the ring clock driver it copies, since it routes its changed nets with M6 and M7 closed. Four different attempts missed: the ECO's trunk reroutes (top-15 to top-17), the lane's trunk nets routed first and held (lane-17: 9 pieces, but a detailed route stuck at 390 markers), the 32 nm M7 width (top-19, now in the flow: 307 to 281), and the gaps between trunk pins closed for the whole detailed route (`TRUNK_GAPS=1`, off by default; lane-18 and top-20 did not converge). No piece is forced by the cell geometry, so none is set aside; the row stays in `signoff/pending` with this figure and cause.
- The top's ECO (`runs/eco.rst`, `runs/top-17.rst`) puts about 400 hold buffers and one copy of a ring clock leaf driver on the routes, moves two slew drivers to a faster flavour, routes the changed nets below M6 and M7 and the 77 wide-rule trunk nets again, and in a second pass on the first one's extracted routes mends hold with swaps and hold buffers alone. Routing took three runs to close (top-15 to top-17).
- A `make signoff` from an empty `build/` runs the lane's sign-off beside the top's flow and the top's beside the hand-off views and checks; flat timing, the clock report and the top's IR check start as soon as the top's sign-off run has written their inputs. Detailed routes take 14 threads, since the router gave the same lane route on 7 and 8 (`runs/threads.rst`). In the release 1.1 run the lane's detailed route took 27 minutes and the top's 12. `make release` starts such a run and records its wall time.
- The hand-off views (`make handoff`) were written and read back from lane-16 and top-19 in the release 1.1 run (693 s, `runs/handoff.rst`).

The release 1.1 run (commit 256278d, `runs/release-1.1.rst`) gave every figure below from an empty `build/`, but for the lane's DRC with further seeds, which it does not run and which ran on its lane database afterwards; the run column names the run that first gave each figure.

| target (specification) | limit | measured | run |
|---|---|---|---|
| lane size | about 28,000 cells | 29,104 cells at synthesis (`REF_CELLS` = 6), 32,011 placed after routing | lane-16 |
| top size | about 14,000 cells | 15,926 cells at synthesis (lanes as black boxes, before scan), 22,968 placed after routing and ECO | top-19 |
| block size | about 240,000 placed cells and 64 SRAM macros | 8 x 32,011 + 22,968 = 279,056 placed cells, 64 SRAMs | lane-16, top-19 |
| lane starting utilization (standard cells over the core less macros and halos) | 52% | 51.79% (core 86.886 x 169.560 um) | lane-16 |
| block outline | eight lanes in a row, channels at most 12 um | die 796.230 x 213.030 um, channels 11.610 um | top-11 |
| setup at SS, 938 ps, 28 ps uncertainty, 5% OCV | met | lane +8.9 ps (+271.3 ps at TT, +412.0 ps at FF); top +9.4 ps; flat +7.9 ps | lane-16, top-19 |
| hold at SS, TT and FF | met | lane +35.0, +22.1 and +12.7 ps; top +28.4, +19.1 and +3.0 ps; flat +23.8 ps at SS and **-0.2 ps at FF** on one endpoint (`scan_in[41]`), functional and shift: not met | lane-16, top-19, `make flat-timing` |
| detailed routing | no violation | lane 0 in five iterations; top 0 in seven, and 0 again after the ECO's buffers and trunk nets in both passes; sign-off's routing check: no marker at either level | lane-16, top-19 |
| lane clock, from its pin | 40 ps of spread, 60 ps of slew at TT | spread 30.9 ps at SS, 24.0 ps at TT, 20.9 ps at FF over 4,923 pins (`make clock-report`, the lane alone); slew 39.2 ps at TT | lane-16 |
| clock insertion and spread, flat | at most 595 ps and 100 ps at every corner | 573.8 ps and 79.8 ps at SS, 447.2 and 63.9 ps at TT, 376.1 and 56.9 ps at FF | lane-16 and top-19, `make clock-report` |
| port registers from their mean | 46.9 ps (lane and top) | lane 15.0 ps; top 38.3, 28.9 and 29.9 ps at SS, TT and FF (`head_data[119]` 564.9 ps against a mean of 526.5 ps at SS) | lane-16, top-19 |
| SLVT share | at most 28% at each level | lane 6.8% of 32,011 cells, top 7.9% of 22,968 | lane-16, top-19, `make vt-mix` |
| scan chains | at most 2,500 flops, one clock a chain | lane 4 x 1,228 to 1,229 and 1 x 144, stitched again by clock leaf, all five shifting on lane-16's routed netlist; top 3 x 2,156 and 1 x 302 in tree order, all 44 chains shifting on top-19's netlist with lane-16's in the lanes (4,412 shift cycles) and agreeing with the flow's chain reports | lane-16, top-19, `make scan-shift` |
| no control output unknown after reset (Icarus, four-state) | none | none at either level, on the RTL and on the routed netlists of lane-16 and top-19 | `make four-state` |
| sustained input | 0 stall cycles | 0 (`input_stall_cycles`, workload run) | `runs/bench.rst`, lane-16 and top-19 sign-off |
| testbench, coverage and mutants | every run passes, 90% coverage, 85% / 70% of mutants | 16 of 16 items, coverage and mutants pass at both levels | lane-16, top-19 sign-off |
| manufacturability rules | 0 violations | lane 61 pieces of clock trunk wire off M5-M6 (1.01 to 2.83 um); top 281 off M6-M7 (1.00 to 7.87 um on the wide nets, and one leaf net's 144.29 um run on M4 and M5); no reserved-track or padding violation: not met | lane-16, top-19 (`runs/trunk-pieces.rst`) |
| static IR drop | 0.75% lane, 2.25% top, 3% in all | lane 0.43% VDD, 0.46% VSS; top VDD 0.89% (5.64 mV at `clock_south_normal_gate_4`) and VSS 0.77% (4.86 mV at `clock_tree1`) in sign-off's files, with the lanes' current; our check with each lane's current at its own cuts: VDD 1.11% at the top's cells and at most 1.03% at a lane, VSS 0.93% at the top's cells and at most 1.05% at a lane | lane-16, top-19, `make top-ir` |
| DRC (the kit's deck, windows drawn by sign-off) | no marker | lane none counted in 36 of 162 windows, and none in 111 with seeds 1 to 31, which reach 11 of the 36 windows on an SRAM pin edge; top 102 M4.S.2 markers in 352 of 1,760 windows, inside the lanes at their SRAMs' pins (`runs/sram-pins.rst`) | lane-16 (default seed), release 1.0's and 1.1's lane (seeds 1 to 31), top-19 |
| power | measured at SS on the workload | lane 50.97 mW (44.20 mW of it the SRAMs); block 416.7 mW | lane-16, top-19 |
| `signoff run` | SIGNOFF PASS at every level | lane PASS, 28 passed, and with `--release` 29 passed; top OPEN, 28 passed, open: drc, and with `--release` FAIL, 29 passed, failed: drc | release 1.1 (commit 256278d) |

All figures above come from runs of this checkout's flow, named in `runs/runs.rst`. In the release 1.1 run the lane's detailed route took 1,592 s on 14 threads and its sign-off run 586 s; the block's detailed route took 737 s on 14 threads, its two ECO passes about 8 and 7 minutes, and its sign-off run 2,608 s plain on eight jobs and 3,362 s with the release bars on six, side by side beside the hand-off views and the project's checks.

## RTL freeze

The RTL was frozen at the commit that added the edge rank, the ring framing and the status hold-off (design review R13 to R17). The outlines that 52% starting utilization gives on the frozen RTL are fixed with it:

| level | core | die |
|---|---|---|
| `dvu_lane` | 86.886 x 169.560 um (1,609 sites by 628 rows) | 89.046 x 171.720 um |
| `dvu` | 793.638 x 210.870 um (14,697 sites by 781 rows) | 796.230 x 213.030 um |

After the freeze, three defects at the ring stop and the stream ports were mended in the RTL itself (commit cd53a15): `STATUS` missed framing errors after a core reset and at a count's wrap, `COMMIT` bit 1 showed a new set as taken before the core had it, and `rst_n` reached `s_axis_tready` and `m_axis_tvalid` without a register. Both levels were laid out again on the same outlines by the project's flow rather than patched by an ECO, because the lane's synthesis changed as well; for that layout the lane's hold margin moved before its route (`runs/lane-19.rst`). No ECO patch or script of an earlier release is left outside the flow.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a SIGNOFF PASS at every level counts as signed off. The flow runs on Yosys (with `read_slang`), OpenROAD and OpenSTA, the bench and the scan shift simulation on Verilator, the four-state simulation on Icarus Verilog, GDS and pictures on KLayout, and the checks of the project's own on Python 3.11. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Test command

```
make ci
```

It runs the model's unit tests, the long testbench runs, the rule script, the hand-off read-backs on their seeded broken views, the proof behind the functional false path from the scan inputs (and its seeded leaky flop), the floorplan check and the project's timing, scan shift and four-state scripts on their good and seeded bad inputs, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane's flow through placement, `signoff run --early` on the placed lane and on the top's synthesized netlist, the floorplan and scan check of the placed lane, and the four-state run on the RTL. `.ci/run` installs what it uses and calls it.

## Building

| target | result |
|---|---|
| `make place-lane` | lane synthesis, floorplan and placement under `build/dvu_lane/` |
| `make final-lane` | the lane's clock tree, routing, ECO, fill, netlist, SPEF, GDS and rule report |
| `make lane-views` | the lane's LEF abstract and SS, TT and FF Liberty views, from the routed lane |
| `make place-top`, `make clock-top`, `make route-top`, `make eco-top`, `make eco2-top`, `make eco3-top`, `make final-top` | the top level's stages under `build/dvu/`, on the lane's views |
| `make eco-lane`, `make eco-top`, `make eco2-top` | the ECO stage on a routed database: the last setup and hold misses mended by Vt swaps with no wire change, then hold buffers, slew drivers and clock leaf copies routed incrementally below the layers of the wide trunk wires; at the top a second pass by swaps and hold buffers alone on the first one's extracted routes; at the top the first pass also routes the wide-rule trunk nets again (`ECO_REROUTE_TRUNKS=1`, `runs/top-17.rst`) (`runs/eco.rst`) |
| `make handoff` | GDS, LEF, SS, TT and FF Liberty, netlist, SPEF at each corner and SDC of both levels under `build/handoff/`, each read back once, with the rule reports; from the final databases, which it never rebuilds |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each, the hand-off views and the project's own checks (`scripts/signoff.sh`); the lane's views and GDS come first, then the lane's sign-off run goes beside the top's flow, and the top's beside the hand-off views; `RELEASE=1` adds `signoff run --release` on each level; hours, outside CI |
| `make release` | the release run: `make signoff RELEASE=1 SIGNOFF_RECORD=1` from a committed checkout with `build/` empty, which it checks first; writes the commit, start, end and wall time to `build/signoff/logs/release_run.txt` (`scripts/release.sh`) |
| `make flat-timing`, `make clock-report`, `make vt-mix` | flat timing across the hierarchy at SS and FF, clock insertion and spread, Vt mix |
| `make scan-shift`, `make four-state` | scan shift through every chain, and the four-state reset check |
| `make check-floorplan` | floorplan and scan targets of the placed lane |
| `make clock-drift-top` | how far the routed top's clock arrivals moved from the tree stage's and the global route's estimates |
| `bash tests/sram_pins/run.sh` | the SRAM pin access test of `runs/sram-pins.rst` |
| `make route-lane TRUNKS_FIRST=1` | the lane's trial route: the clock trunk nets routed alone first (`flow/route_trunks.tcl`), then the rest with the trunk wires held; it does not close yet (`runs/trunk-pieces.rst`) |
| `make route-lane TRUNK_GAPS=1`, `make route-top TRUNK_GAPS=1` | trial routes with the gaps between neighbouring pins of each trunk net closed below the clock layers for the whole detailed route (`flow/trunks.tcl`); they do not converge yet (`runs/trunk-pieces.rst`) |
| `python3 scripts/trunk_pieces.py DEF --level LEVEL --rules build/rules/rules.json --csv FILE` | every piece of clock trunk wire off its layers, with its net's kind, its layer and length and its distance to the nearest tree cell pin (`--block-lef` for the top) |
| `python3 scripts/drc_windows.py --def build/dvu_lane/6_final.def OUT/seed*` | which of the lane's DRC windows on an SRAM pin edge a set of `signoff run --only drc --seed N` runs drew, and the deck's markers there; exits 1 while one is undrawn |
| `python3 scripts/integration_tables.py --build build` | the pin, scan chain, lane position and reserved track figures of `doc/integration.rst`, from a build |

Each stage saves its database and reruns only when the content of its inputs changes. `build/` can be a link to a cache folder.

## Documents

- `doc/plan.rst`: the specification, with the data flow, memory map, CFAR pass, throughput, clocking, floorplan, power and budgets.
- `doc/interface.rst`: ports, registers, record formats, resets and every point where requests meet.
- `doc/integration.rst`: what chip integration needs to know.
- `doc/design_review.rst`: the faults found in the plan and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
