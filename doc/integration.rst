Integration notes
=================

The DVU is delivered as one hard block, ``dvu``, of 796.230 × 213.030 um, fixed at RTL freeze. It holds eight copies of the hardened lane ``dvu_lane`` (89.046 × 171.720 um) in one row, ``u_lane0`` at the west, with the top level's logic in the strips and channels around them. The Doppler FFT engine feeds it from the south, the consumer of detections sits to the north, and the host reaches it over the control ring from the west. The ports, records and registers are specified in the Interface document, and the derivation of the figures below is in the Plan (sections Floorplan, Power and Timing budgets).

Each figure below names the run that made it. The pins, scan chains, lane positions and reserved tracks were read from lane-22 and top-26 (``runs/top-26.rst``, commit fc75ae2) by ``scripts/integration_tables.py``, which prints those figures from a build (``python3 scripts/integration_tables.py --build build``); on the build of release 1.2 (commit dbddc6f, lane-22 and top-25) it prints the same figures line for line. The clock arrival, IR and power figures below are top-26's. ``make handoff`` writes most of the other figures afresh for any later run.

Pins
----

Signal pins stand on the die edge. The chip sees only the block's pins. The lane's pins are listed too, because the lane's views are delivered with the block's.

.. list-table:: ``dvu`` signal pins (top-25 and top-26)
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - position along the edge
   * - south
     - M5
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - 268
     - x = 380.1 to 436.2 um
   * - south
     - M5
     - ``clk``, ``rst_n``
     - 2
     - x = 398.1 and 398.4 um
   * - south
     - M5
     - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out[43:40]``
     - 50
     - x = 360.0 to 398.2 um
   * - south
     - M5
     - ``scan_out[5i+4:5i]`` of lane i
     - 40
     - under lane i, x = 56.4 to 762.2 um
   * - north
     - M5
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - 67
     - x = 391.8 to 404.5 um
   * - west
     - M4
     - ``ring_in``, ``ring_out``, ``ring_clk``, ``ring_rst_n``
     - 66
     - y = 190.2 to 202.7 um

.. list-table:: ``dvu_lane`` signal pins (lane-22)
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
   * - south
     - M5
     - ``cell_``, ``clk``, ``rst_n``, ``scan_``, ``test_mode``
     - 89
   * - north
     - M5
     - ``det_``, ``ring_``
     - 114

Port budgets and the neighbours' clock
--------------------------------------

Every stream port is registered next to its pin, and no path runs combinationally from an input to an output, ``rst_n`` included. The budgets are the part of the cycle that the block leaves to its neighbours. They count from the mean clock arrival at the block's own registers, and the stream ports are also timed against a virtual clock ``neighbour_clk``, which stands for the neighbours' registers.

.. list-table:: Budgets in ``func``
   :header-rows: 1

   * - ports
     - clock
     - left to the neighbour
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``m_axis_tready``
     - ``clk`` and ``neighbour_clk``
     - 375 ps to reach the pin, hold from 0 ps
   * - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``
     - ``clk`` and ``neighbour_clk``
     - 470 ps after the pin, hold from 0 ps
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 9 ns
   * - ``scan_in``, ``scan_out`` (chains on ``clk``)
     - ``clk``
     - 375 ps in, 470 ps out
   * - ``scan_in``, ``scan_out`` (chains on ``ring_clk``)
     - ``ring_clk``
     - 9 ns

The neighbours clock their registers at a fixed latency after our ``clk`` pin, whatever our own tree does. The specification gives 595 ps at SS. We scale it to TT and FF as a chain of ten BUFx12, each driving 50 um of clock wire, scales between the corners (Plan, section Timing budgets):

.. list-table:: ``neighbour_clk`` latency after the ``clk`` pin
   :header-rows: 1

   * - corner
     - latency
   * - SS (0.63 V, 100 C)
     - 595 ps
   * - TT
     - 489 ps
   * - FF
     - 422 ps

The chip must balance the neighbours' trees to these figures. Inside the block every flop and SRAM clock pin must be at most 595 ps from the ``clk`` pin at SS. The budgets count from the mean arrival at the block's own registers, which ``make handoff`` measures on the final databases:

.. list-table:: Clock arrival after the pin (top-26 and lane-22; ``make handoff`` and ``make clock-report``)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk``, mean over the top level's registers
     - 526.0 ps
     - 407.5 ps
     - 338.4 ps
   * - ``clk``, latest flop or SRAM clock pin in the block (``make clock-report``)
     - 562.8 ps
     - 437.8 ps
     - 369.9 ps
   * - ``ring_clk``, mean over the top level's registers
     - 424.6 ps
     - 337.6 ps
     - 285.5 ps
   * - ``clk`` in a lane, mean from the lane's own pin
     - 267.4 ps
     - 193.2 ps
     - 151.8 ps

Note that the mean at SS lies about 69 ps before the neighbours' 595 ps. The stream ports are timed against both in sign-off. Against ``neighbour_clk``, a port register early in our tree loses setup on an input and hold on an output, and a late one the reverse.

The resets are asynchronous at the pins. Their wire to the block's reset synchronizers is bounded to one core period, and they have no hold check. ``scan_en`` and ``test_mode`` are held at 0 in ``func``.

Resets and modes
----------------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, both active low. Each is synchronized inside the block, so it may be asserted and released at any time and independently of the other. The registers behind the synchronizers reset synchronously, so the clock of a domain must run while its reset is low, and each reset must be held low for at least 16 cycles of its own clock.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` alone
     - clears the datapath, the tile state and the set of settings that the core took, and closes both streams at the first ``clk`` edge after ``rst_n`` falls. The ring keeps its registers and sends a set again without help from the host, first the one of a transfer that the reset cut (Interface, Resets). ``s_axis_tready`` stays low until the release has reached every lane and the core has taken a set.
   * - ``ring_rst_n`` alone
     - returns the ring registers to their defaults and drops the held set. The core keeps running on the set it took. The block ignores ``ring_in`` until it has received one idle (all-zero) word, so the host must send at least one idle word after the release.
   * - power-up
     - the input stays closed until the host has committed a set once

Note that after a ring reset the host must commit again before the core is next reset on its own, or the input stays closed after that core reset.

In ``func``, ``test_mode`` and ``scan_en`` are 0 and the clocks run at 938 ps and 20 ns. In ``shift``, both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are 1, and ``rst_n`` and ``ring_rst_n`` must be held high. With ``test_mode`` set the reset synchronizers are bypassed, and the reset pins drive the resets directly. ``test_mode`` also opens every clock gate. After scan the registers hold shifted data, so both domains must be reset again, as at power-up, before the block is used.

The host brings the block up as follows:

#. Run both clocks, assert both resets for at least 16 cycles of their clocks, and release them.
#. Send one idle word on ``ring_in``.
#. Write the settings that differ from their reset values (``SHIFT``, ``GUARD``, ``K``, ``ALPHA``), then write ``COMMIT``.
#. If needed, read ``COMMIT`` until bit 1 is set, which shows that the core has taken this set.
#. Send tiles. The first beat of every tile has ``tile_start`` set and channel 0.

For tiles of 12 channels, for example, the host sets the shift to 3 and commits. All words go to hop 0, the top's stop.

.. list-table::
   :header-rows: 1

   * - ``ring_in``
     - meaning
   * - ``0xC0000001``
     - header: write, hop 0, address 0x01 (``SHIFT``)
   * - ``0x00000003``
     - data: shift 3
   * - ``0xC0000005``
     - header: write, hop 0, address 0x05 (``COMMIT``)
   * - ``0x00000000``
     - data, not used by ``COMMIT``

A new set applies from the first tile that starts after the core has taken it, and never to a tile that is loading or being tested.

Scan chains
-----------

Scan is full, with 44 chains of one clock domain each. Chain ``n`` of lane ``i`` is on bit ``5i + n`` of ``scan_in`` and ``scan_out``, and bits 40 to 43 belong to the top level. The kit's scan flop has only an inverted output, so a chain may invert data along its length, and pattern generation must allow for that.

.. list-table:: Chains (lane-22 with top-25 and top-26, at most 2,500 flops)
   :header-rows: 1

   * - bits
     - clock
     - flops a chain
   * - ``5i`` to ``5i + 3`` of lane i
     - ``clk``
     - 1,229, 1,229, 1,228 and 1,229
   * - ``5i + 4`` of lane i
     - ``ring_clk``
     - 144
   * - 40 to 42
     - ``clk``
     - 2,161, 2,162 and 2,161
   * - 43
     - ``ring_clk``
     - 273

Layers and reserved tracks
--------------------------

The block routes signals on M1 to M7, and the lanes on M1 to M6. M8 and M9 carry only power. Two sets of tracks are kept free of the block's metal for chip routing:

.. list-table::
   :header-rows: 1

   * - tracks
     - direction
     - first track
     - pitch
     - count
   * - M7, one in five over the whole block
     - vertical
     - x = 0.016 um
     - 0.320 um
     - 2,489
   * - M6, one in four over each lane
     - horizontal
     - 0.016 um above the lane's lower edge (y = 17.296 um in the block)
     - 0.256 um
     - 671 a lane

The lanes stand at x = 1.296 + 100.656 · i um and y = 17.280 um (every release and top-26), so the M6 tracks over lane i run from that x for the lane's width of 89.046 um. The M6 tracks end at the lane edges, and the chip reaches them from a reserved M7 track. The lowest M6 track of each lane lies 16 nm above the lane's edge, so its spacing reaches into the south strip, where the top's own M6 is not held back. The abstract keeps the strip closed, and a chip router that keeps full spacing will leave that track alone, which leaves 670 usable tracks a lane. Both patterns start on the kit's first track of their layer (``make_tracks``), counted from the block's origin and from each lane's origin. The rule script derives them from the installed kit at build time, and the flow, the power grid and the checker all read them from there.

The block's abstract (``dvu.lef``) opens each reserved track and one minimum spacing on either side (0.048 um from the track's centre) through the M6 and M7 obstructions, and obstructs the rest of M1 to M8. The lane's own abstract (``dvu_lane.lef``) is the one the block was built on, and it keeps M6 closed apart from its supply pins. From lane-15 on it gives each supply pin as abutting pieces 2.7 um long, the last one 0.486 um, so that an analysis which joins each pin shape to one node takes the lane's current in along the pin. In top-26 the rule reports of lane-22 and top-26 find no reserved-track violation at either level, and the read-back of the block's abstract finds all 2,489 M7 tracks and all 5,368 lane M6 tracks open.

Power
-----

The block's supply pins are its M9 straps, 3.9 um wide, alternating VDD and VSS every 5 um across the whole block. The lanes' M6 pins are joined to them inside the block through M7 and M8, so the chip connects only to M9. The grid is that of runs top-10 and top-11, and top-11 routed it (``runs/top-11.rst``), with the strips' M5 straps stopped 1.08 um short of the lanes' north and south edges, where the lanes' signal pins are. The block of top-8 had 4.0 um M9 straps on a 40 um pitch.

The chip feeds VDD and VSS through 20 by 5 flip-chip bumps on a 40 um pitch over the block, centred on it, with VDD and VSS alternating along both rows and columns and VSS at the south-west corner (18.115, 26.515 um). Each bump column lies midway between a VDD and a VSS strap, so the pad of either net covers a strap of its own. The drop analysis feeds each bump at three points 5 um apart on that strap (``signoff/dvu.power.toml``, written by ``scripts/bump_points.tcl``), which needs pads at least 14 um across.

The static drop limit of 3% a rail (18.9 mV at 0.63 V, judged at SS) counts from these bump points, and the drop in the chip's grid above them is outside it. Inside the block it is shared out as 2.25% at the top level and 0.75% in each lane. The lane meets its share: 0.43% on VDD and 0.46% on VSS in lane-22's sign-off run. The top meets its share: sign-off reads VDD 1.00% (6.3 mV) and VSS 0.81% (5.1 mV) at the worst cell of top-26, with the lanes' current, and the project's check, which takes each lane's current at its own VIA56 cuts, reads 1.22% and 0.94% at the top's cells and at most 1.04% and 1.05% at a lane (``make top-ir``). The sign-off power of the workload is 50.95 mW a lane (lane-22) and 416.2 mW for the block (top-26) at SS.

Estimates
---------

The SRAM model ``fakeram_256x64`` has one Liberty view, at the typical corner, and no layout. Everything that rests on it is an estimate:

- SS and FF timing through the 64 SRAMs, which reuses the typical tables with a 10% derate in place of 5%;
- the SRAM power of 2.5 mW a macro, which the sign-off configuration states rather than the model giving it, and therefore both IR drop figures;
- the lanes' clock insertion, and the lane's clock tree arcs in its Liberty, which count the SRAM clock pins at their typical load;
- DRC and LVS over the SRAM footprints, which the GDS leaves empty (the cell ``fakeram_256x64`` has no shapes and must be replaced by the real macro's layout at chip level).

The lane's boundary arcs in its Liberty do not pass through an SRAM, because every lane port is registered.

Rebuilding the views
--------------------

``make handoff`` writes every view from the final databases of both levels into ``build/handoff/dvu_lane/`` and ``build/handoff/dvu/``, reads each one back, and runs the rule script on each routed database. It expects the flow to have run first (``make final-lane lane-views final-top``), and it never starts the flow itself. It fails if a database is missing. ``make signoff`` runs it after both levels are built. On lane-14 and top-8 it takes about 18 minutes on four threads.

.. list-table:: Views of each level
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - the full layout. The block's GDS has the eight lanes' layout merged in.
   * - ``LEVEL.lef``
     - the abstract: pins, obstructions and, for the block, the reserved tracks open and the supply pins on M9 only
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing models, each written in a session with that corner alone, from the functional SDC without ``set_driving_cell``
   * - ``LEVEL.v``
     - the Verilog netlist with the scan chains stitched, without filler. The block's netlist instantiates ``dvu_lane``.
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics extracted from the final database with the kit's rules. The kit ships one set of rules, so the three files hold the same parasitics, as in sign-off.
   * - ``LEVEL_func_SS.sdc`` and so on, one a mode and corner
     - the constraints as the timer resolves them on the final netlist, with every budget's reference register named and nothing left to source. The corners differ only in the latency of ``neighbour_clk``, so the lane's three files of a mode are the same.
   * - ``LEVEL_clock_arrival.txt``
     - the mean register arrival of each clock at each corner
   * - ``LEVEL_rules.txt``
     - the rule script's violation report on the routed database, beside the script itself and its rules in ``build/handoff/rules/``
   * - ``readback_*.txt``
     - what each read-back found

Each view is read back once in a fresh session. The LEF is read beside the kit's tech LEF in OpenROAD, and its pins are compared with the netlist's ports, its supply pins with their layer, and, for the block, its M6 and M7 obstructions with the reserved tracks of the block and of each placed lane. The Liberty is read in OpenSTA with the block placed in a chip netlist of its own and its ports constrained by its functional SDC at that corner, and the paths to and from ``neighbour_clk`` are reported. The GDS is read in KLayout, and its top cell, outline, layers (against the kit's layer table) and the lanes merged into the block are checked. Each written SDC is read at SS and FF with nothing but the delivered netlist, SPEF and Liberty, and its worst setup and hold can be set beside sign-off's.

Note that the kit's sequential views give the clock gates' arcs a ``when`` condition. With them, OpenSTA leaves the registers behind the clock gates unclocked in ``shift`` (8,157 unconstrained endpoints on top-8). Sign-off and ``make flat-timing`` read copies of those views with the condition taken out, and the same should be done at chip level. ``make test-handoff`` shows each read-back failing on a broken view in ``tests/cases/handoff``. The results of the last run are in the run record for the hand-off.

The newest layout is top-26 (commit fc75ae2, ``runs/top-26.rst``): lane-22 and the top laid out again from its clock stage on a copy of release 1.2's build. Its lane has SIGNOFF PASS, plain and with the release bars; its block has SIGNOFF OPEN on one ``drc`` item, ``rule/M4.S.2`` (100 markers inside the lanes, where routes end on the SRAMs' signal pins next to their supply bars), and SIGNOFF FAIL on that item with the release bars, so the block is not signed off. The open items stand in ``signoff/pending`` with their figures. The newest release, 1.2 (commit dbddc6f, ``runs/top-25.rst``), failed on two more items that top-26 mends: three M6 spacing markers beside the wide clock trunk wires, and one clock buffer input at 354 ps of slew. In top-26 the stream ports meet setup and hold against ``neighbour_clk`` at every corner, the port registers lie within 33.7 ps of their mean at SS (46.9 ps allowed), hold is met at every corner in the block's own run (+9.8 ps at FF) and in flat timing across the lanes (+22.4 ps at SS, +9.8 ps at FF, both modes), and sign-off reads a mean clock arrival of 526.0, 413.4 and 350.3 ps at the top's port registers on ``clk`` at SS, TT and FF, and 424.6, 341.2 and 293.0 ps on ``ring_clk``.

The inputs are timed against the register nearest the mean arrival of their clock. In the block's own run, with the lanes as hardened blocks, that mean is over the top's own registers; over the whole block it also counts the lanes' registers, which arrive earlier. For ``ring_clk`` the lanes' 1,152 ring registers arrive well before the top's 304 (at FF on top-14: 290.4 ps against 343.9 ps, a flat mean of 301.6 ps), so the block's ECO repairs the ring inputs' hold 50 ps before the SDC's reference, and flat timing passes them. For ``clk`` the difference is smaller: at FF in release 1.1 the top's 6,470 register clock pins average 351.7 ps and all 45,854 of the block 343.8 ps, 7.9 ps earlier, which took ``scan_in[41]`` to -0.2 ps in that release's flat timing while the block's own run read +6.6 ps. The block's ECO therefore repairs these inputs' hold 12 ps before the SDC's reference as well, and in top-26 flat timing passes them. A chip that times these inputs against its own clock should allow for the lanes' earlier registers in the same way.

The hand-off views were written and read back from lane-22 and top-26.

The lanes' SRAM model places 35 of its signal pins 24 nm from its own supply bars, so the kit's deck marks M4.S.2 wherever the lanes reach those pins (``runs/sram-pins.rst``). A real memory's abstract has to be checked for the same at integration.
