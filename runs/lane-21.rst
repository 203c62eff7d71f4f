Lane run lane-21: hold mended to 15 ps at the registers and 25 ps at the SRAM inputs
====================================================================================

Lane-21 is the mended RTL's lane (lane-19's and lane-20's netlist, 29,329 cells at synthesis) on
the flow of commit 6949e2e, built from an empty ``build/`` by ``make release`` of that commit. That
run signed the lane off and then stopped in the top's first ECO pass, whose incremental detailed
route met DRT-1231 (``Pin record_count\[6\]/SE does not have access point``); the top was not
finished on lane-21. Its netlist and the DEF files of its placement and tree stages are
byte for byte those of lane-20 (compared by checksum); only the global route stage's hold repair
differs.

Why lane-20's margin was changed
--------------------------------

Lane-20's global route stage mended hold to 25 ps at every endpoint, a margin taken from lane-19's
one measured loss (11.4 ps at an SRAM write data pin between the global routes and the routed
lane). It inserted 4,296 hold buffers. Two measurements on lane-20's own databases show where
they went and what the route really takes:

- Following each hold buffer of lane-20's ``6_final.odb`` through its loads (further hold buffers
  included) to the first other cell: of the 5,343 hold buffers of the tree and global route
  stages, 4,229 reach registers only, 2 reach an SRAM input and 1,112 other cells (clock gate
  enables, ports). The SRAM inputs have 0 to 3 buffers each in front of them, 539 of them from
  placement's repair. The 25 ps margin thus mended register paths, mostly scan and pipeline hops.
- The hold slack at FF of each endpoint, from a fresh global route of lane-20's ``5_1_grt.odb``
  with the stage's settings against ``6_final.odb`` with its SPEF (OpenSTA, one corner loaded):
  the register endpoints (9,825 under 80 ps) lost a median 0.7 ps, and the SRAM inputs (550) a
  median 4.0 ps and up to 17.2 ps. Clock arrival fell by a median 18.2 ps at both, so the SRAM
  inputs lose on their data paths.

The stage therefore keeps release 1.1's 15 ps for the registers and gives only the SRAM inputs
10 ps more. ``repair_timing`` has no margin per endpoint, so the stage sets a hold uncertainty of
18 ps (the clock's 8 ps plus 10) on the eight SRAM clock pins for that one repair and takes it off
again before the stage's report; setup keeps the clock's 28 ps there. A probe on lane-20's routed
database showed the pin uncertainty moving the hold check at ``u_bank2.u_macro/wd_in[7]`` by
exactly 10 ps and leaving register endpoints and paths from the SRAMs unchanged.

Result
------

The global route stage found 185 endpoints under their margins and inserted 150 hold buffers
(lane-20: 4,785 and 4,296). The stage ended at setup +25.2 ps and hold +15.0 ps on its estimates.
The detailed route converged in seven iterations, 852 s faster than lane-20's::

    11,380, 1,923, 1,610, 40, 3, 3, 0 markers (2,049 s on 14 threads)

and the ECO found nothing to mend::

    before: setup 19.8 ps, hold 9.9 ps
    nothing to mend: the routed database is written on unchanged

Sign-off, in that run::

    SIGNOFF PASS dvu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dvu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

.. list-table::
   :header-rows: 1

   * - figure
     - lane-16 (release 1.1)
     - lane-20
     - lane-21
   * - setup at SS / TT / FF
     - +8.9 / +271.3 / +412.0 ps
     - +19.7 / +294.2 / +408.7 ps
     - +19.8 / +297.9 / +385.9 ps
   * - hold at SS / TT / FF
     - +35.0 / +22.1 / +12.7 ps
     - +49.8 / +33.4 / +16.7 ps
     - +33.1 / +21.8 / +12.2 ps (``pass_alpha[10]`` to ``u_engine0.sample_alpha[10]/D``)
   * - hold buffers, tree stage / global route
     - 1,117 / 64
     - 1,046 / 4,296
     - 1,046 / 150
   * - cells at synthesis / placed (sign-off)
     - 29,104 / 32,011
     - 29,329 / 36,083
     - 29,329 / 31,937
   * - wire length
     - not quoted
     - 230,139 um
     - 226,234 um
   * - IR drop, VDD / VSS
     - 0.43% / 0.46%
     - 0.43% / 0.46%
     - 0.43% / 0.46% (2.92 mV at ``u_accumulator.u_bank0``)
   * - clock slew at TT, port registers from their mean at SS
     - 39.2 ps, 15.0 ps
     - 35.3 ps, 15.5 ps
     - 35.2 ps, 14.8 ps
   * - power at SS on the workload
     - 50.97 mW
     - 51.07 mW
     - 50.95 mW
   * - clock trunk pieces off M5-M6 (``scripts/rules.py``)
     - 61 on 55 nets
     - 92 on 60 nets
     - 82 on 47 nets

The hold at FF is within 0.5 ps of lane-16's, on a register path rather than an SRAM input.

Clock trunk pieces
------------------

``scripts/trunk_pieces.py`` on lane-21's ``6_final.def`` (``runs/trunk-pieces-lane-21.csv``)::

    dvu_lane: 82 pieces off M5-M6 on 47 of 688 trunk nets (build/dvu_lane/6_final.def)

    kind                         pieces  nets  layers                     length um   to pin um  wide  mixed
    leaf level net                   32    10  M3:5 M4:27               1.01-11.61  0.00-9.95       0      0
    first net below a root           24    19  M2:7 M3:1 M4:16          1.02-2.88   0.00-1.17      24      0
    leaf delay chain link            10    10  M2:2 M3:7 M4:1           1.01-1.39   0.00-0.23       0      0
    tree level net                    7     2  M3:6 M4:1                1.15-3.13   0.00-0.95       0      0
    clock gate output                 5     5  M2:3 M4:2                1.00-1.84   0.00-0.10       5      0
    root delay chain link             4     1  M3:2 M4:2                1.25-5.05   0.00-1.46       0      0

The hold buffers' removal took the leaf delay chain links from 20 to 10 and the whole count from 92
to 82, not to 61. Twenty of the 82 pieces, up to 11.61 um of M4, lie on one net,
``clknet_1_0__leaf_clk_regs``, the first net of the ungated register tree, which drives 17 buffers
and no register (lane-20: 18 pieces on it; lane-16: none). That net does not come from the hold
buffers: lane-20 and lane-21 share their tree stage. Its guides in lane-21's ``5_1_grt.odb`` hold
58 pieces on M4 (18 of them its pin stacks) and one on M6, while M6 was 2.85% used. A global route
of lane-21's tree stage with the stage's settings gave the same guides when the functional SDC was
read first, and 66 on M5, 25 on M6 and M4 only at the pins without it. With the SDC read after the
global route, the net kept those guides through the stage's repair, detailed placement and
incremental route (a probe of the whole stage, 150 hold buffers as here). Why the router drops the
clock layers for this one net once the constraints are loaded was not traced in its source. Run
lane-22 (``runs/lane-22.rst``) routes before reading the SDC.
