# Bushlark-DVU

Bushlark-DVU is the detection vector unit of a 4D imaging radar processor. It takes range-Doppler cells from the Doppler FFT engine on a 256-bit AXI4-Stream input, forms their squared magnitude, sums the magnitudes non-coherently over the virtual channels of a tile, runs ordered-statistic CFAR along range, and sends 64-bit detection records on a 64-bit AXI4-Stream output. Settings and status travel on a 32-bit register ring on its own 50 MHz clock. The block `dvu` is built on the ASAP7 kit at 1.066 GHz (938 ps) from eight copies of one hardened lane partition, `dvu_lane`, each with eight 256x64 SRAM macros, under a top level that feeds, merges and controls them.

![The block with its eight lanes](doc/images/dvu_routed.png)

The block as routed in top-26 (`runs/top-26.rst`, lane-22 and top-26), drawn by `flow/lib/gds_picture.py` from its merged GDS, with the eight lanes' own layout in place: SRAM stacks in blue, lane and top M5 in green, M6 in violet, the top's M7 in orange. M8 and M9, which carry only power, are left out.

## Status

The RTL was frozen (see below) and then mended in three points at the ring stop and the stream ports, so both levels were laid out again. The newest layout is top-26 (`runs/top-26.rst`, commit fc75ae2): the top laid out again from its clock stage on a copy of release 1.2's build, with lane-22 as its lane. The design is **not signed off**: the lane has SIGNOFF PASS, plain (28 passed) and with the release bars (29 passed); the block has SIGNOFF OPEN, 28 passed, open: drc (`rule/M4.S.2`, 100 markers at the lanes' SRAM pins, a listed miss in `signoff/pending`), and FAIL on that item with the release bars. The newest release is 1.2, a `make release` of commit dbddc6f from an empty `build/` (`runs/top-25.rst`, lane-22 and top-25), whose block failed on routing (3 M6 spacing markers beside the trunk wires, on nets of the fourth ECO pass) and electrical (one clock buffer input at 354 ps of slew); top-26 mends both, and no release carries the mends yet.

- The lane (lane-22, `runs/lane-22.rst`, `runs/lane-21.rst`, rebuilt line for line by release 1.2 and kept by top-26): the global route stage mends hold to 15 ps at the registers and 25 ps at the SRAM inputs (a hold uncertainty on the SRAM clock pins for that repair), which takes 150 hold buffers in place of 4,296, and routes before reading the SDC, which keeps the register tree's first net on the clock layers. Placed cells 31,937 (release 1.1: 32,011), clock trunk pieces 52 (release 1.1: 61), setup +22.3 ps, hold +33.7, +21.9 and +12.4 ps at SS, TT and FF, IR 0.43% and 0.46%, clock slew 38.8 ps, power 50.95 mW.
- The top (top-26, `runs/top-26.rst`): setup +4.0 ps, hold +22.4, +15.8 and +9.8 ps, port registers within 33.7 ps of their mean at SS (limit 46.9), clock insertion 562.8 ps at SS (limit 595), IR 1.00%, 22,806 placed cells, 214 clock trunk pieces. The hand-built trunk nets' wide rule asks 72 nm beside its 96 nm M6 wires, the technology LEF's spacing for a wide wire, and it now also covers the two ring roots' nets, whose 220 um run gave release 1.2's slew miss. The router's checks let a new ECO wire stand 64 nm from a standing trunk wire written as a path of the rule, and flag the same gap once the wire also has a rectangle of its drawn extent, so the ECO gives the standing trunk wires such rectangles for its incremental route and takes them off after it (`flow/lib/trunk_rects.py`). Its ECO runs five passes, and a pass whose incremental route stops on a pin without an access point (DRT-1231) runs again in a new session with that net unrouted first (`flow/lib/eco_retry.sh`). Project checks pass but the rule script: flat timing (+9.8 ps hold at FF), clock report, top IR, Vt mix, scan shift, four-state, hand-off.
- The table below gives top-26's figures where its run column names lane-22 or top-26; the other rows name the run that gave them.
- The mends: `STATUS` now collects one flag per error kind that rides with each copy of the counts, so no framing error is lost after a core reset or at a count's wrap; `COMMIT` bit 1 falls at the `COMMIT` write and rises only when the core has that set; `s_axis_tready` and `m_axis_tvalid` come from registers that sample the reset synchronizer, so `rst_n` reaches neither without a register. Each has a test that failed on the old RTL (`runs/bench.rst`).
- Flat timing now passes: hold +3.7 ps at FF and +23.4 ps at SS, setup +4.2 ps, in both modes (release 1.1: -0.2 ps at FF). The ECO repairs the core inputs' hold 12 ps before the SDC's reference, since over the whole block the mean clock arrival is earlier than over the top's own registers (`runs/top-21.rst`).
- The SRAM model's own abstract puts 35 of its 139 signal pins on the track of a supply bar, 24 nm from it, so every wire that covers such a pin ends within the deck's 40 nm (M4.S.2) of the bar. The block's sign-off, which runs the deck on 352 of its 1,760 windows, finds these markers inside the lanes. The lane's sign-off runs it on 36 of 162 windows. The lane's `drc` alone with seeds 1 to 31 (on release 1.0's and 1.1's lane, not on lane-20) drew 111 of the 162 windows but only 11 of the 36 that hold an SRAM pin edge, none of `u_bank7`'s, and judged no marker. The lane takes the SRAM as its LEF pins, so a wire merges with the pin it covers and the lane's deck counts no marker there: the lane's DRC pass does not cover its SRAM pins, and drawing more windows would not change its verdict. Neither a narrower nor a shifted pin in a run-time copy of the abstract gave a sound connection (`runs/sram-pins.rst`).
- The clock trunk rule stays open at 52 pieces in the lane (lane-22) and 214 at the top (top-26); lane-20 and top-22 had 92 and 227 (`runs/trunk-pieces.rst`, made by `scripts/trunk_pieces.py`). Most are 1 to 8 um wires by which the router joins neighbouring pins of one trunk net below the clock layers; lane-20's count had risen through the register tree's first net laid on M4 by the global route (`runs/lane-21.rst`). Four different attempts missed: the ECO's trunk reroutes (top-15 to top-17), the lane's trunk nets routed first and held (lane-17), the 32 nm M7 width (top-19, in the flow), and the gaps between trunk pins closed for the whole detailed route (`TRUNK_GAPS=1`, off by default; lane-18 and top-20 did not converge). No piece is forced by the cell geometry, so none is set aside.
- The top's ECO (`runs/eco.rst`, `runs/top-17.rst`, `runs/top-22.rst`) mends setup and hold by Vt swaps, then puts hold buffers, slew drivers and clock leaf copies on the routes and routes the changed nets below M6 and M7 and the wide-rule trunk nets again; a second pass on the first one's extracted routes uses swaps and hold buffers alone, a third swaps alone, a fourth hold buffers at 10 ps and a fifth swaps (`runs/top-24.rst`). The lane's ECO adds hold buffers only below 0 ps.
- A `make signoff` from an empty `build/` runs the lane's sign-off beside the top's flow and the top's beside the hand-off views and checks. Detailed routes take 14 threads (`runs/threads.rst`). Release 1.2 took 10,460 s from start to end; top-26, from the top's clock stage, wrote its GDS 78 minutes after its start.
- The hand-off views (`make handoff`) were written and read back from lane-22 and top-26.

Top-26 (`runs/top-26.rst`) gave the figures below whose run column names lane-22, top-26 or a `make` target; the others come from the runs named.

| target (specification) | limit | measured | run |
|---|---|---|---|
| lane size | about 28,000 cells | 29,329 cells at synthesis (`REF_CELLS` = 6), 31,937 placed after routing, 150 of them hold buffers of the global route stage | lane-22 |
| top size | about 14,000 cells | 15,966 cells at synthesis (lanes as black boxes, before scan), 22,806 placed after routing and ECO | top-26 |
| block size | about 240,000 placed cells and 64 SRAM macros | 8 x 31,937 + 22,806 = 278,302 placed cells, 64 SRAMs | lane-22, top-26 |
| lane starting utilization (standard cells over the core less macros and halos) | 52% | 51.94% (core 86.886 x 169.560 um, fixed at RTL freeze) | lane-20 |
| block outline | eight lanes in a row, channels at most 12 um | die 796.230 x 213.030 um, channels 11.610 um | top-11 |
| setup at SS, 938 ps, 28 ps uncertainty, 5% OCV | met | lane +22.3 ps (+286.1 ps at TT); top +4.0 ps; flat +4.0 ps | lane-22, top-26, `make flat-timing` |
| hold at SS, TT and FF | met | lane +33.7, +21.9 and +12.4 ps; top +22.4, +15.8 and +9.8 ps; flat +22.4 ps at SS and +9.8 ps at FF, functional and shift | lane-22, top-26, `make flat-timing` |
| detailed routing | no violation | lane 0 in seven iterations; top 0 in seven, and 0 at the router after each ECO route; sign-off's routing check: no marker at either level | lane-22, top-26 |
| lane clock, from its pin | 40 ps of spread, 60 ps of slew at TT | spread 31.3 ps at SS, 23.0 ps at TT, 20.6 ps at FF over 4,923 pins (`make clock-report`, the lane alone); slew 35.3 ps at TT | lane-20 |
| clock insertion and spread, flat | at most 595 ps and 100 ps at every corner | 562.8 ps and 73.1 ps at SS, 437.8 and 59.1 ps at TT, 369.9 and 55.1 ps at FF | lane-22 and top-26, `make clock-report` |
| port registers from their mean | 46.9 ps (lane and top) | lane 14.0 ps; top 33.7, 24.4 and 24.3 ps at SS, TT and FF | lane-22, top-26 |
| SLVT share | at most 28% at each level | lane 6.9% of 31,937 cells, top 4.2% of 22,806 | lane-22, top-26, `make vt-mix` |
| scan chains | at most 2,500 flops, one clock a chain | lane 4 x 1,228 to 1,229 and 1 x 144, stitched again by clock leaf, all five shifting on lane-20's routed netlist; top 2,161 to 2,162 on its three core chains and 273 on its ring chain, all 44 chains shifting on top-22's netlist with lane-20's in the lanes (4,424 shift cycles, in a second run of `make scan-shift-top`) | lane-20, top-22, `make scan-shift` |
| no control output unknown after reset (Icarus, four-state) | none | none at either level, on the RTL and on the routed netlists of lane-22 and top-26 | `make four-state` |
| sustained input | 0 stall cycles | 0 (`input_stall_cycles`, workload run) | `runs/bench.rst`, lane-22 and top-26 sign-off |
| testbench, coverage and mutants | every run passes, 90% coverage, 85% / 70% of mutants | 12 of 12 runs at each level; lines 100% at both levels, branches 100% (lane) and 99.7% (top); mutants 100% and 90% (lane), 90% and 90% (top); one hand-made mutant of the mended flag clear survives (`runs/bench.rst`) | lane-22, top-26 sign-off |
| manufacturability rules | 0 violations | lane 52 pieces of clock trunk wire off M5-M6 (1.00 to 4.84 um); top 214 off M6-M7 (1.00 to 49.21 um); no reserved-track or padding violation: not met | lane-22, top-26 (`runs/trunk-pieces.rst`) |
| static IR drop | 0.75% lane, 2.25% top, 3% in all | lane 0.43% VDD, 0.46% VSS; top VDD 1.00% (6.3 mV at `clock_south_port_gate_4`) and VSS 0.81% (5.1 mV) in sign-off's files, with the lanes' current; our check with each lane's current at its own cuts: VDD 1.22% at the top's cells and at most 1.04% at a lane, VSS 0.94% at the top's cells and at most 1.05% at a lane | lane-22, top-26, `make top-ir` |
| DRC (the kit's deck, windows drawn by sign-off) | no marker | lane none counted in 36 of 162 windows; on release 1.0's and 1.1's lane none in 111 with seeds 1 to 31, which reach 11 of the 36 windows on an SRAM pin edge; top 100 M4.S.2 markers in 352 of 1,760 windows, inside the lanes at their SRAMs' pins (`runs/sram-pins.rst`) | lane-22 (default seed), release 1.0's and 1.1's lane (seeds 1 to 31), top-26 |
| power | measured at SS on the workload | lane 50.95 mW (44.20 mW of it the SRAMs); block 416.2 mW | lane-22, top-26 |
| `signoff run` | SIGNOFF PASS at every level | lane PASS, 28 passed, and with `--release` 29 passed; top OPEN, 28 passed, open: drc (`rule/M4.S.2`), and with `--release` FAIL, 29 passed, failed: drc | top-26, `runs/top-26.rst` (commit fc75ae2) |

All figures above come from runs of this checkout's flow, named in `runs/runs.rst`. In top-26 the lane's sign-off run took 737 s, and the block's 3,220 s plain on eight jobs, beside the run with the release bars on six (3,915 s), the hand-off views and the project's checks.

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

It runs the model's unit tests, the long testbench runs, the rule script, the hand-off read-backs on their seeded broken views, the proof behind the functional false path from the scan inputs (and its seeded leaky flop), the floorplan check, the ECO's trunk rectangle script (`flow/lib/trunk_rects.py`) and the project's timing, scan shift and four-state scripts on their good and seeded bad inputs, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane's flow through placement, `signoff run --early` on the placed lane and on the top's synthesized netlist, the floorplan and scan check of the placed lane, and the four-state run on the RTL. `.ci/run` installs what it uses and calls it.

## Building

| target | result |
|---|---|
| `make place-lane` | lane synthesis, floorplan and placement under `build/dvu_lane/` |
| `make final-lane` | the lane's clock tree, routing, ECO, fill, netlist, SPEF, GDS and rule report |
| `make lane-views` | the lane's LEF abstract and SS, TT and FF Liberty views, from the routed lane |
| `make place-top`, `make clock-top`, `make route-top`, `make eco-top` to `make eco5-top`, `make final-top` | the top level's stages under `build/dvu/`, on the lane's views |
| `make eco-lane`, `make eco-top`, `make eco2-top` | the ECO stage on a routed database: the last setup and hold misses mended by Vt swaps with no wire change, then hold buffers, slew drivers and clock leaf copies routed incrementally below the layers of the wide trunk wires; at the top a second pass by swaps and hold buffers alone on the first one's extracted routes, a third by swaps, a fourth by hold buffers at 10 ps and a fifth by swaps, each on the extracted routes of the one before; at the top the first pass also routes the wide-rule trunk nets again (`ECO_REROUTE_TRUNKS=1`, `runs/top-17.rst`); a pass whose incremental route stops on a pin without an access point (DRT-1231) runs again in a new session with that pin's net unrouted first (`flow/lib/eco_retry.sh`) (`runs/eco.rst`) |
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
