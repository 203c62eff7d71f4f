# Bushlark-DVU

Bushlark-DVU is the detection vector unit of a 4D imaging radar processor. It takes range-Doppler cells from the Doppler FFT engine on a 256-bit AXI4-Stream input, forms their squared magnitude, sums the magnitudes non-coherently over the virtual channels of a tile, runs ordered-statistic CFAR along range, and sends 64-bit detection records on a 64-bit AXI4-Stream output. Settings and status travel on a 32-bit register ring on its own 50 MHz clock. The block `dvu` is built on the ASAP7 kit at 1.066 GHz (938 ps) from eight copies of one hardened lane partition, `dvu_lane`, each with eight 256x64 SRAM macros, under a top level that feeds, merges and controls them.

![Placed lane partition](doc/images/dvu_lane_placed.png)

The lane partition after placement (SRAM stacks in blue on the long edges, scan flops in red). The picture is drawn by `flow/lib/picture.py` from the placed database of run lane-4 (`runs/lane-placement.rst`).

## Status

The RTL, its testbench and both levels' floorplans and placements are in place. Nothing is routed yet, so the design is **not signed off**: no level has a SIGNOFF PASS, and every figure below that needs a routed database is still open. The open items are listed in `signoff/pending`.

| target (specification) | limit | measured | run |
|---|---|---|---|
| lane size (`REF_CELLS` chosen nearest the plan) | about 28,000 cells | 28,876 cells at `REF_CELLS` = 6 | lane-4, `runs/lane-placement.rst` |
| top level's own logic | at most 28,000 cells | 15,883 cells (lanes as black boxes, before scan) | top-2, `runs/top-placement.rst` |
| lane starting utilization (standard cells over the core less macros and halos) | 52% | 51.96% (core 86.454 x 169.020 um) | lane-4, `runs/lane-placement.rst` |
| block outline | eight lanes in a row, channels at most 12 um | die 792.774 x 212.490 um, channels 11.610 um | top-2, `runs/top-placement.rst` |
| setup at SS, placed, 938 ps, 28 ps uncertainty, 5% OCV | within 47 ps of met at this stage | lane WNS -0.3 ps (TNS -1.3 ps), top +5.7 ps | lane-4, top-2 |
| hold at SS, placed | met | lane +8.2 ps, top +12.4 ps | lane-4, top-2 |
| SLVT share | at most 28% at each level | lane 13.0%, top 9.2% (synthesis) | lane-4, top-2 |
| scan chains | at most 2,500 flops, one clock a chain | lane 4 x 1,226 and 1 x 144; top 3 x 2,153 and 1 x 300 | `make check-floorplan` |
| sustained input | 0 stall cycles | 0 (`input_stall_cycles`, workload run) | `runs/bench.rst` |
| testbench on the RTL | every run passes | 9 of 9 signoff runs, and the long full-scale run | `runs/bench.rst` |
| RTL coverage | 90% of lines and branches | lane 100% / 100%, block 100% / 99.6% | `runs/bench.rst` |
| mutants caught | 85% of 30, 70% of 20 in control logic | lane 96.7% / 90%, block 90% / 90% | `runs/bench.rst` |
| manufacturability rules on the placed databases | 0 violations | 0 at both levels (clock layers not judged yet: no clock net is routed) | lane-4, top-2 |
| setup at 938 ps and hold at SS and FF, routed, every mode | met | not measured yet | routing and sign-off come next |
| clock insertion and skew | 595 ps, 100 ps | not measured yet (no clock tree) | routing and sign-off come next |
| static IR drop | 0.75% lane, 2.25% top | not measured yet | routing and sign-off come next |
| DRC, LVS and the rule report on the routed databases | clean | not measured yet | routing and sign-off come next |

All figures above come from commit-time runs of this checkout's flow, named in `runs/runs.rst`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a SIGNOFF PASS at every level counts as signed off. The flow runs on Yosys (with `read_slang`), OpenROAD and OpenSTA, the bench on Verilator, pictures on KLayout's Python module, and the checks of the project's own on Python 3.11. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Test command

```
make ci
```

It runs the model's unit tests, the rule script and the floorplan check on their good and seeded bad inputs, `signoff run --only lock,design,bench,mutants` on both levels, the lane's flow through placement, `signoff run --early` on the placed lane and on the top's synthesized netlist, and the floorplan and scan check of the placed lane. `.ci/run` installs what it uses and calls it.

## Building

| target | result |
|---|---|
| `make place-lane` | lane synthesis, floorplan and placement under `build/dvu_lane/` |
| `make lane-views` | the lane's LEF abstract and SS, TT and FF Liberty views |
| `make place-top` | top synthesis (lanes as black boxes), floorplan and placement under `build/dvu/` |
| `make check-floorplan` | floorplan and scan targets of the placed lane |

Each stage saves its database and reruns only when the content of its inputs changes. `build/` can be a link to a cache folder.

## Documents

- `doc/plan.rst`: the specification, with the data flow, memory map, CFAR pass, throughput, clocking, floorplan, power and budgets.
- `doc/interface.rst`: ports, registers, record formats, resets and every point where requests meet.
- `doc/integration.rst`: what chip integration needs to know.
- `doc/design_review.rst`: the faults found in the plan and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
