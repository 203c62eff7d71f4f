# Bushlark-DVU

Bushlark-DVU is the detection vector unit of a 4D imaging radar processor. It takes range-Doppler cells from the Doppler FFT engine on a 256-bit AXI4-Stream input, forms their squared magnitude, sums the magnitudes non-coherently over the virtual channels of a tile, runs ordered-statistic CFAR along range, and sends 64-bit detection records on a 64-bit AXI4-Stream output. Settings and status travel on a 32-bit register ring on its own 50 MHz clock. The block `dvu` is built on the ASAP7 kit at 1.066 GHz (938 ps) from eight copies of one hardened lane partition, `dvu_lane`, each with eight 256x64 SRAM macros, under a top level that feeds, merges and controls them.

![The block with its eight lanes](doc/images/dvu_routed.png)

The block as routed in run top-17, drawn by `flow/lib/gds_picture.py` from its merged GDS, with the eight lanes' own layout (run lane-16) in place: SRAM stacks in blue, lane and top M5 in green, M6 in violet, the top's M7 in orange. M8 and M9, which carry only power, are left out.

## Status

The RTL is frozen (see below). Release 1.0 is commit 9db3004, built from an empty `build/` by `make release` (`runs/release.rst`). The design is **not signed off**: the lane has SIGNOFF PASS, plain and with the release bars; the block has SIGNOFF OPEN, and SIGNOFF FAIL with the release bars, on one row, `drc` (102 M4.S.2 markers at the lanes' SRAM pins). Every open item is listed in `signoff/pending` with its figure.

- The release run took 2 h 28 min (8,876 s) on a new machine with nothing else running, and rebuilt lane-16 and top-17 from the committed files with the same figures on every line of the table below that it measures. Verdicts: `SIGNOFF PASS dvu_lane: 27 passed` and, with `--release`, `28 passed`; `SIGNOFF OPEN dvu (not signed off): 27 passed; open: drc` and, with `--release`, `SIGNOFF FAIL dvu (not signed off): 28 passed; failed: drc`. `levels` passes at the top. The project's checks all pass on the same databases but the rule script (lane 61, top 307 pieces of clock trunk wire off their layers). The lock was not compared in that run, since the clone had no lock beside it, as in CI.
- The lane (run lane-16, `runs/lane-16.rst`) passes its whole `signoff run` with SIGNOFF PASS: setup +8.9 ps and hold +12.7 ps, IR drop 0.43% and 0.46% against 0.75%, clock slew 39.2 ps at TT. It was rebuilt from an empty `build/` on a new machine for run top-13 and gave the same database and verdict (29 checks passed). Its route took 2.0 ps from setup, which the ECO stage mended with seven Vt swaps and no wire change (`runs/eco.rst`).
- The SRAM model's own abstract puts 35 of its 139 signal pins on the track of a supply bar, 24 nm from it, so every wire that covers such a pin ends within the deck's 40 nm (M4.S.2) of the bar. The block's sign-off, which runs the deck on 352 of its 1,760 windows, finds these markers inside the lanes. The lane's sign-off runs it on 36 of 162 windows, none of them on an SRAM's pin edge. The lane's `drc` alone on release 1.0's lane with seeds 1 to 26 drew 107 of the 162 windows but only 8 of the 36 that hold a pin edge, and counted no marker there, because the lane takes the SRAM as its LEF pins, so a wire merges with the pin it covers. So the lane's DRC pass does not cover its SRAM pins, and drawing the rest would not change its verdict. Neither a narrower nor a shifted pin in a run-time copy of the abstract gave a sound connection (`runs/sram-pins.rst`).
- The clock trunk rule stays open at 61 pieces in the lane and 307 at the top (`runs/trunk-pieces.rst`, made by `scripts/trunk_pieces.py`). Most are 1 to 4 um wires by which the router joins neighbouring pins of one trunk net below the clock layers. At the top, a 96 nm wide-rule wire has no M7 track between two reserved tracks, so the five north feeds ran 183 to 193 um on M5. Two trials in this round did not close: routing the lane's trunk nets first (lane-17, `TRUNKS_FIRST=1`, off by default) left 9 pieces but a detailed route stuck at 390 spacing markers beside the held trunk wires, and a 32 nm M7 width for the top's trunk rule (top-18, `runs/top-18.rst`) took the feeds back to M7 and the top to 245 pieces at its detailed route, without timing or sign-off. The flow is release 1.0's.
- The block's last whole run is top-17's (`runs/top-17.rst`): top-14's routes on lane-16's views (`runs/top-14.rst`) through the ECO stage (`runs/eco.rst`). The ECO's first pass puts 395 hold buffers and one copy of a ring clock leaf driver on the routes, moves two slew drivers to a faster flavour, and routes the changed nets below M6 and M7 together with the 77 wide-rule trunk nets, which it routes again so that the router keeps the LEF's spacing beside them. Its second pass, on the first one's extracted routes, mends hold with six swaps and six hold buffers and routes only their nets. The ring inputs are repaired against the flat mean `ring_clk` arrival, which the lanes' ring registers pull 42 ps earlier than the top's own at FF. The whole sign-off run is SIGNOFF FAIL with 28 checks passed: setup (+14.7 ps), hold at every corner (+5.6 ps at FF), clocks, electrical, IR, grid, LVS, levels and now routing (no marker) pass. Routing fails only on its own pending row, which had nothing left under it and is now removed, so on this database the verdict would be SIGNOFF OPEN with drc open on the SRAM spacing markers. The project's checks all pass on the same databases but the rule script's.
- Routing took three runs to close: top-15 kept the ECO's routes off M6 and M7 (five markers beside standing trunk wires), top-16 routed the trunk nets again in both ECO passes (no marker, but hold -8.8 ps at FF, since the second pass moved the clock after its hold repair), and top-17 in the first pass alone.
- A `make signoff` from an empty `build/` runs the lane's sign-off beside the top's flow and the top's beside the hand-off views and checks; flat timing, the clock report and the top's IR check start as soon as the top's sign-off run has written their inputs. Detailed routes take 14 threads, since the router gave the same lane route on 7 and 8 (`runs/threads.rst`). In the release run the lane's detailed route took 29 minutes and the top's 16; an earlier rehearsal on a slower machine took 81 minutes for the lane's route alone. `make release` starts such a run and records its wall time.
- The hand-off views (`make handoff`) were written and read back from lane-16 and top-17 in the same run (1,114 s).

The release run (1.0, commit 9db3004, `runs/release.rst`) gave every figure below again from an empty `build/`, but for the lane's DRC on seeds 1 to 26, which it does not run and which ran on its lane database afterwards; the run column names the run that first gave each figure.

| target (specification) | limit | measured | run |
|---|---|---|---|
| lane size | about 28,000 cells | 29,104 cells at synthesis (`REF_CELLS` = 6), 32,011 placed after routing | lane-16 |
| top size | about 14,000 cells | 15,926 cells at synthesis (lanes as black boxes, before scan), 22,938 placed after routing and ECO | top-17 |
| block size | about 240,000 placed cells and 64 SRAM macros | 8 x 32,011 + 22,938 = 279,026 placed cells, 64 SRAMs | lane-16, top-17 |
| lane starting utilization (standard cells over the core less macros and halos) | 52% | 51.79% (core 86.886 x 169.560 um) | lane-16 |
| block outline | eight lanes in a row, channels at most 12 um | die 796.230 x 213.030 um, channels 11.610 um | top-11 |
| setup at SS, 938 ps, 28 ps uncertainty, 5% OCV | met | lane +8.9 ps (+271.3 ps at TT, +412.0 ps at FF); top +14.7 ps; flat +9.0 ps | lane-16, top-17 |
| hold at SS, TT and FF | met | lane +35.0, +22.1 and +12.7 ps; top +29.2, +18.8 and +5.6 ps; flat +5.6 ps at FF (functional and shift) | lane-16, top-17, `make flat-timing` |
| detailed routing | no violation | lane 0 in five iterations; top 0 in nine, and 0 again after the ECO's buffers and trunk nets (seven iterations, and four in its second pass); sign-off's routing check: no marker at either level | lane-16, top-14, top-17 |
| lane clock, from its pin | 40 ps of spread, 60 ps of slew at TT | spread 30.9 ps at SS, 24.0 ps at TT, 20.9 ps at FF over 4,923 pins (`make clock-report`, the lane alone); slew 39.2 ps at TT | lane-16 |
| clock insertion and spread, flat | at most 595 ps and 100 ps at every corner | 561.7 ps and 81.2 ps at SS, 436.3 and 60.7 ps at TT, 365.7 and 53.6 ps at FF | lane-16 and top-17, `make clock-report` |
| port registers from their mean | 46.9 ps (lane and top) | lane 15.0 ps; top 35.0, 27.0 and 32.9 ps at SS, TT and FF (`head_data[251]` 552.1 ps against a mean of 517.1 ps at SS) | lane-16, top-17 |
| SLVT share | at most 28% at each level | lane 6.8% of 32,011 cells, top 8.0% of 22,938 | lane-16, top-17, `make vt-mix` |
| scan chains | at most 2,500 flops, one clock a chain | lane 4 x 1,228 to 1,229 and 1 x 144, stitched again by clock leaf, all five shifting on lane-16's routed netlist; top 3 x 2,156 and 1 x 302 in tree order, all 44 chains shifting on top-17's netlist with lane-16's in the lanes (4,412 shift cycles) and agreeing with the flow's chain reports | lane-16, top-17, `make scan-shift` |
| no control output unknown after reset (Icarus, four-state) | none | none at either level, on the RTL and on the routed netlists of lane-16 and top-17 | `make four-state` |
| sustained input | 0 stall cycles | 0 (`input_stall_cycles`, workload run) | `runs/bench.rst`, lane-16 and top-17 sign-off |
| testbench, coverage and mutants | every run passes, 90% coverage, 85% / 70% of mutants | 16 of 16 items, coverage and mutants pass at both levels | lane-16, top-17 sign-off |
| manufacturability rules | 0 violations | lane 61 pieces of clock trunk wire off M5-M6 (1.01 to 2.83 um); top 307 off M6-M7, five of them north feeds of 183 to 193 um on M5; no reserved-track or padding violation | lane-16, top-17 (`runs/trunk-pieces.rst`) |
| static IR drop | 0.75% lane, 2.25% top, 3% in all | lane 0.43% VDD, 0.46% VSS; top VDD 0.89% (5.64 mV at `clock_south_normal_gate_4`) and VSS 0.77% (4.85 mV at `clock_tree1`) in sign-off's files, with the lanes' current; our check with each lane's current at its own cuts: VDD 1.11% at the top's cells and at most 1.03% at a lane, VSS 0.93% at the top's cells and at most 1.05% at a lane | lane-16, top-17, `make top-ir` |
| DRC (the kit's deck, windows drawn by sign-off) | no marker | lane none counted in 36 of 162 windows, and none in 107 with seeds 1 to 26, which reach 8 of the 36 windows on an SRAM pin edge; top 102 M4.S.2 markers in 352 of 1,760 windows, inside the lanes at their SRAMs' pins (`runs/sram-pins.rst`) | lane-16 (default seed), release 1.0's lane (seeds 1 to 26), top-17 |
| power | measured at SS on the workload | lane 50.97 mW (44.20 mW of it the SRAMs); block 416.6 mW | lane-16, top-17 |
| `signoff run` | SIGNOFF PASS at every level | lane PASS, 27 passed, and with `--release` 28 passed; top OPEN, 27 passed, open: drc, and with `--release` FAIL, 28 passed, failed: drc | release 1.0 (commit 9db3004) |

All figures above come from runs of this checkout's flow, named in `runs/runs.rst`. The lane's detailed route took 6,264 s on eight threads in its rebuild and its whole sign-off run about 26 minutes on six cores; the block's detailed route took 3,334 s on eight threads (top-14), its two ECO passes 2,940 s and 1,743 s on a shared machine, and its sign-off run 6,118 s on eight jobs beside the hand-off views, the project's checks and a 7-thread route probe (top-17).

## RTL freeze

The RTL is frozen at the commit that added the edge rank, the ring framing and the status hold-off (design review R13 to R17). Later changes to it are ECOs. The outlines that 52% starting utilization gives on the frozen RTL are fixed with it:

| level | core | die |
|---|---|---|
| `dvu_lane` | 86.886 x 169.560 um (1,609 sites by 628 rows) | 89.046 x 171.720 um |
| `dvu` | 793.638 x 210.870 um (14,697 sites by 781 rows) | 796.230 x 213.030 um |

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
| `make place-top`, `make clock-top`, `make route-top`, `make eco-top`, `make eco2-top`, `make final-top` | the top level's stages under `build/dvu/`, on the lane's views |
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
