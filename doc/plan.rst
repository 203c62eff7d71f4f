Plan
====

The detection vector unit (DVU) sits behind the Doppler FFT engine of the radar processor. It takes range-Doppler cells, forms their squared magnitude, sums the magnitudes non-coherently over the virtual channels of a tile, and runs ordered-statistic CFAR along range on the summed map. Every detection leaves the block as a 64-bit record.

The block ``dvu`` is a top level of about 14,000 cells around eight copies of one hardened partition, ``dvu_lane`` (instances ``u_lane0`` to ``u_lane7``). A lane holds about 28,000 cells and eight SRAM macros, and the block about 240,000 placed cells and 64 macros in all. It is closed on ASAP7 at 1.066 GHz (938 ps), a quarter of the LPDDR4X-4266 rate of the radar-cube memory, at the slow corner (SS, 0.63 V, 100 C, 5% OCV), with hold also met at FF. The ports and registers are specified in ``interface.rst``, and this page does not repeat them.

Data flow
---------

A tile is 64 range bins by 256 Doppler bins for each virtual channel. It arrives as 1 to 256 channel blocks of 2,048 beats each. A beat carries eight cells, Doppler-fastest, and a range bin takes 32 beats. The top sends cell ``i`` of every beat to lane ``i``. Lane ``i`` therefore owns the 32 Doppler bins 8d + i (d = 0 to 31) and receives one cell per cycle at full rate.

In the lane a cell passes the magnitude stage, (I² + Q²) >> shift, and then the accumulator, which adds it into one of the lane's two tile buffers. When the tile ends, the lane swaps its buffers. The next tile is accumulated into one buffer while two CFAR engines read the finished one along range. This is the split between transfer and computation described in "Design Method of Configurable Heterogeneous Multi-core SoC", section 2.2, where one bank group takes the data transfer while the others serve the computation.

The engines hand their detections to the lane's packer. The top's merge collects the records of the eight lanes round-robin into a 16-entry FIFO that drives ``m_axis_``. A summary record with ``m_axis_tlast`` closes each tile, and a tile without detections is reported by its summary alone.

.. list-table:: Lane units
   :header-rows: 1
   :widths: 25 75

   * - unit
     - function
   * - magnitude
     - (I² + Q²) >> shift, pipelined
   * - accumulator
     - read-modify-write of the load buffer, one cell per cycle
   * - CFAR reader
     - walks the finished buffer column by column and feeds both engines
   * - CFAR engines (two)
     - delay line, leading and lagging sorted windows, compare-exchange merge, threshold test
   * - packer
     - record FIFO, credits towards the top, end-of-tile token
   * - ring stop
     - the lane's ring register and its status counts

.. list-table:: Top units
   :header-rows: 1
   :widths: 25 75

   * - unit
     - function
   * - input skid buffer
     - two entries at the south edge, registered ``s_axis_tready``
   * - sequencer
     - counts beat, range bin and block, stamps each beat with {first block, range, beat, load buffer, tile end}, checks TUSER and TLAST, and holds the input while a CFAR pass is behind
   * - spine
     - two register stages (at the centre, then at ±192 um) with equal depth to all lanes, carrying 32 data bits and the stamp for each lane
   * - detection merge
     - a register stage and an 8-entry receive buffer for each lane, round-robin over the lanes that hold a record, the 16-entry FIFO and the output register at the north edge, and the summary record of each tile
   * - ring stop
     - the settings, the top's status registers and the crossings between the ring and core domains

The programmable settings are the magnitude shift (0 to 15), the guard cells per side G (0 to 3), the order k (1 to 2N) and the scale α (16 bits, 8 of them fractional). They are held at the top's ring stop and reach the lanes through the spine (see Control ring and settings). A tile is accumulated and tested with the one set that was in force at its first beat, in every lane. To make that hold while a pass overlaps the next load, each lane keeps one set for each tile buffer. The set arrives with the tile-start beat and is loaded into the set of the buffer being filled, and a pass reads the set of the buffer it tests.

Lane memory
-----------

Each lane has eight single-port macros of 256 words by 64 bits (``fakeram_256x64``, used only through ``dvu_sram_256x64``). They form two tile buffers of four banks, buffer b being banks 4b to 4b + 3. A buffer holds the lane's 64 × 32 sums in 1,024 words of two sums each. Word W(r, j), with j = 0 to 15, holds Doppler column d = j in bits 31:0 and d = j + 16 in bits 63:32. One read therefore feeds both engines (engine 0 takes columns 0 to 15, engine 1 columns 16 to 31).

.. list-table:: Bank map of word W(r, j)
   :header-rows: 1

   * - field
     - value
   * - bank within the buffer
     - (r + j) mod 4
   * - row
     - 4r + ⌊j/4⌋

The map is one to one, since the row gives r and ⌊j/4⌋, and the bank then gives j mod 4.

Because the macro has no write mask, every channel block reads the cell's word, the first one of a tile included. The first block replaces the cell's half with its magnitude, later blocks add their magnitude with saturation at 2^32 − 1, and the word is written back whole with the other half unchanged. After the first block every half of every word has been written, which is why a discarded tile needs no clean-up.

The accumulator is a fixed pipeline. The address and bank select are registered, the macro reads at SRAM edge t, the read-mux register takes the word of the selected bank at t + 1, the add and saturation follow, and the word is written back at edge t + 2. Counted from the address register, read to write-back takes three cycles, within the five that the requirements allow. A single-port macro cannot read and write at one edge, and the read of one cell and the write-back of an earlier one must always fall on different banks. This is the four-bank scheme of "Design Method of Configurable Heterogeneous Multi-core SoC", section 2.1, in which consecutive read-modify-write requests are steered to different banks so that a read and a write proceed in the same cycle.

The write at edge t belongs to the cell read at edge t − 2, and at most one other cell can be read in between. The cell being read and the cell being written are therefore one or two cells apart in arrival order, whatever the input bubbles. Inside a range bin, cell d + 1 lies one word further than cell d (from d = 15 to d = 16 the word goes from j = 15 to j = 0, which is also +1 modulo 4). At a range-bin boundary r grows by one while j falls by 14 or 15. The end of a channel block behaves like a range-bin boundary, because r goes from 63 to 0, which is +1 modulo 4. The table gives the bank difference between the two accesses for each distance.

.. list-table:: Bank difference, modulo 4, between cells n apart
   :header-rows: 1

   * - n
     - inside a range bin
     - across a range-bin or channel-block boundary
   * - 1
     - 1
     - 2
   * - 2
     - 2
     - 3
   * - 3
     - 3
     - 0
   * - 4
     - 0
     - 1

With a spacing of two edges only the rows n = 1 and n = 2 occur, and neither holds a 0. A spacing of three edges would add n = 3 and put the read and the write on one bank at a range-bin boundary (cell d = 29 of range r against cell d = 0 of range r + 1, for example). A spacing of four would collide inside a range bin (cells 0 and 4). The spacing is therefore fixed at two edges for every input pattern, and the bubbles run of the testbench drives gaps across range-bin and channel-block boundaries.

No bypass is needed, because a word is touched again only by cell d + 16 of the same range bin, 16 cells later and long after its write-back. The CFAR reader uses only the other buffer. For column j it walks r = 0 to 63, which rotates through the four banks.

Sums and saturation
-------------------

A magnitude is at most 2 × 32,768² = 2^31, when both parts are −32,768, and fits 32 unsigned bits. Summed over 256 channels at full scale it would reach 2^39 and need 40 bits. We keep 32-bit sums so that two fit one 64-bit word, one for each engine, and we saturate rather than wrap so that an overloaded cell still reads as large. The shift sets the scale. With shift s, up to 2^(s+1) − 1 full-scale channel blocks add without saturation. A tile of C channels therefore stays exact at full scale when s ≥ ⌊log2 C⌋. For example, 12 channels need a shift of 3 and 256 channels a shift of 8, while with a shift of 0 the second full-scale channel block already saturates.

CFAR pass
---------

An engine takes one sum per cycle along one Doppler column. For the cell under test (CUT) at range r, the lagging window covers ranges r − G − N to r − G − 1 and the leading window r + G + 1 to r + G + N, where N is ``REF_CELLS``, a parameter of ``dvu_lane`` that is never overridden. The architecture planned 8 and accepts 6 to 12. The first synthesis gave 31,939 cells a lane at 8 and 29,288 at 6, so we set 6, the value nearest the planned 28,000 (see ``runs/``). Positions outside 0 to 63 read as 2^32 − 1. The engine keeps a delay line for the guard cells and the CUT, and two sorted windows of N entries. Every cycle the leading window inserts the newest sum and the lagging window the sum that leaves the delay line, and each drops its oldest entry, in a single-cycle update. A pipelined compare-exchange merge of the two windows gives X, the value of the cell's rank among the 2N reference values, and a two-stage multiply and compare decides whether 256 · CUT > α · X.

Out-of-tile positions read as 2^32 − 1 and take the highest ranks. With the plain rank k, a cell near a tile edge whose reference positions inside the tile number fewer than k would get X = 2^32 − 1, and nothing could pass for α of 1.0 or more. At N = 6, G = 2 and k = 12 every range below 8 and above 55 would be blind. The rank is therefore scaled by the share of reference positions inside the tile. With V of them inside, the merge picks rank ⌈k · V / 2N⌉, which is k away from the edges and never more than V near them, so X is always a value from the tile. The far window always lies inside, so V is at least N and the rank at least 1.

The engine counts the positions outside from its place in the column. Only one window can reach outside at a time: the leading window once its newest sample is beyond range 63, and the lagging window while its oldest position is below range 0. The count is registered with the cell under test, beside k, and a small table gives the rank from the two. The table sits in front of the first merge level, in parallel with its 32-bit compares, and the rank then travels down the merge with the cell.

For each column the reader sends the 64 sums and then N + 3 padding samples of all ones, 3 being the largest G, so that the leading window of r = 63 fills at any setting. Two more cycles a column are allowed for turning to the next column. Each read serves both engines, and a pass of 16 column pairs takes 16 × (64 + N + 3 + 2) cycles. We size the padding for the largest G whatever the setting, so that the pass length does not depend on the settings.

.. list-table:: Pass length
   :header-rows: 1

   * - N
     - cycles a column
     - cycles a pass
   * - 6
     - 75
     - 1,200
   * - 8
     - 77
     - 1,232
   * - 12
     - 81
     - 1,296

Throughput
----------

The input takes one beat each cycle, with no stall, while at most one cell in 64 is a detection and ``m_axis_tready`` is high. A tile of C channel blocks loads in 2,048 × C cycles, and the pass on the previous tile must end within that time, because the tile after would load into the buffer that the pass reads. The tightest case is therefore a run of one-channel tiles, which leaves 2,048 cycles for each pass.

The engines wait only when their lane's packer is full. A tile has 64 × 256 = 16,384 summed cells, and one in 64 allows 256 records. The limit holds for the tile and not for each lane, and targets in the Doppler bins of one lane (bins 8d + i for one i) can put all 256 records in that lane. The merge therefore skips lanes that have nothing to send, and each lane holds enough credits to cover its credit round trip, so a lane that is alone with records still drains one record each cycle. Every cycle in which an engine waits, the output port moves a beat of the same tile. The waits of a pass are thus bounded by the tile's output beats, 256 records and one summary, which is 257 cycles.

.. list-table:: Pass bound against the 2,048-cycle load
   :header-rows: 1

   * - N
     - pass
     - waits at most
     - total
   * - 6
     - 1,200
     - 257
     - 1,457
   * - 8
     - 1,232
     - 257
     - 1,489
   * - 12
     - 1,296
     - 257
     - 1,553

We budget 1,600 cycles for a pass. That leaves 47 cycles at N = 12 for the engine and packer pipelines to empty after the last sample, and 448 cycles under the load time. The same 448 cycles mean that the previous tile's records have left the block before the next pass starts. If a pass has still not ended when the next tile has loaded, the sequencer holds ``s_axis_tready`` low.

The credit round trip is counted from the edge at which the lane sends a word, spending a credit, to the first edge at which it can spend that credit again. Each stage on the way is a register.

.. list-table:: Credit round trip
   :header-rows: 1

   * - edge
     - stage
   * - 1
     - lane output register (``det_valid``, ``det_data``), credit spent
   * - 2
     - top receive register for the lane
   * - 3
     - write into the lane's receive buffer at the merge
   * - 4
     - merge moves the head into the FIFO and registers the credit pulse (``det_credit``)
   * - 5
     - lane input register on ``det_credit``
   * - 6
     - lane credit count updated

The credit is spent again at edge 7, a round trip of six cycles. With 8 credits a lone lane sends a word each cycle with two credits to spare, and the 8-entry receive buffer cannot overflow. Up to two more registers can be added on this path, for example to cross the 340 um to the outer lanes, before a lone lane's rate falls below one record a cycle.

The workload run of the testbench counts the cycles in which ``s_axis_tvalid`` is high and ``s_axis_tready`` low, and prints ``FIGURE input_stall_cycles``. The specification's limit is 0 (``bench_input_stall_cycles``). The workload includes back-to-back one-channel tiles, one detection in 64 spread over the lanes, and the same count clustered in one lane.

When ``m_axis_tready`` is low the FIFO fills first, then the lanes' credits run out, then the packers fill and the passes wait, and in the end the input is held. No record is lost or reordered.

Tile order
~~~~~~~~~~

Each packer queues an end-of-tile token after the last record of its pass. The merge stops serving a lane whose head is a token until all eight lanes show one. It then writes the summary record with ``m_axis_tlast`` and drops the eight tokens, returning their credits. A record of tile T + 1 can therefore never pass a record or the summary of tile T, however long ``m_axis_tready`` stays low.

Framing
~~~~~~~

A beat with ``tile_start`` always begins a new tile, and a tile that is still open is discarded. TLAST on a beat that does not end a channel block, a channel index out of order, or a 257th channel block discards the tile, and the sequencer then waits for the next ``tile_start``. Each case sets a sticky status bit and counts (see ``interface.rst``). The input never stalls for a framing error.

Control ring and settings
-------------------------

The ring moves one 32-bit word each ``ring_clk`` cycle (20 ns) through nine stops: the top's stop (hop 0), then ``u_lane0`` to ``u_lane7`` (hops 1 to 8), then out on ``ring_out``. Each stop adds one register, and a word takes nine ring cycles from ``ring_in`` to ``ring_out``. A stop acts on a header whose hop count is zero, or on a broadcast, and passes every header on with its hop count decreased by one. The eight lanes are therefore identical and need no identity pins.

The settings live only at the top's stop. A broadcast write would reach ``u_lane0`` and ``u_lane7`` seven ring cycles apart (140 ns, about 149 core cycles), and with settings written into each lane about 7% of such writes would split a tile between old and new values. Instead, a write to ``COMMIT`` copies the four setting registers (27 bits) into a held set, and ``dvu_bank_crossing`` sends it to the core with a four-phase request and acknowledge. The ring side keeps the set still while its request is high, and the core captures it only while it sees the request high. The ring side starts a new transfer after each completed one, for as long as it holds a set, and a set committed during a transfer is sent once that transfer has completed. A core that has just left reset thus receives a set again without help from the host, first the one of the transfer that the reset cut.

One handshake loop takes six ring cycles, most of them spent by the acknowledge in the ring side's synchronizer as it rises and falls. A committed set waits until the ring side sees the acknowledge low, at most six ring cycles after the ring edge at which the top's stop takes the ``COMMIT`` data word, or seven when that edge itself loads a set committed earlier, whose transfer then runs first. The request rises one ring cycle after the load, and the core takes the set at the fourth core edge after the request rises. Without a core reset, the core has therefore taken a new set at most eight ring cycles (160 ns, 171 core cycles) after that edge, or nine (180 ns, 192 core cycles) in the second case. ``COMMIT`` bit 1 rises one ring cycle after the core's acknowledge has passed the ring side's two-flop synchronizer, three ring cycles after the request rose, so it follows the core's take and never leads it: a read returns 1 from 11 ring cycles after that edge at the latest, or 12 in the second case. The core keeps the last set it took, and every tile-start beat that the sequencer accepts carries that set down the spine. Each lane loads it on that beat into the set of the buffer being filled. A write that arrives while a tile is loading changes nothing in that tile or in any pass, and all eight lanes change on one beat. Since the shortest tile lasts 2,048 cycles (1.92 us), a commit applies from the next tile start, or possibly only from the one after when it lands in the last 192 cycles before that start.

Loading the set on every tile start, rather than only on the first tile after a transfer, keeps the two buffers' sets equal. If only the first tile took a new set, a ring reset that stopped the transfers right after it would leave the other buffer on the old set, and the tiles would alternate between the old and the new set until the next commit.

The lanes' stops hold only their status counts (records, passes, stalls). These cross from the core to the ring domain through the same kind of crossing in the other direction, and the top's counts likewise. Here the source is the fast side, and a core reset of 16 cycles (15 ns) can end before the ring side has seen the request fall. If the core then reloaded its held counts and raised the request again while the ring side was still taking the old bank, a copy could mix bits of the two. After a core reset the source therefore keeps the request low and the held bank still for 128 core cycles, about six ring cycles, which lets the ring side see the request low and drop its acknowledge. It never loads the bank or raises the request while it sees the acknowledge high, and the held bank has no reset. The top's bank also carries one sticky bit for each framing error kind. The sequencer sets a bit on every error of its kind and clears exactly the bits that went into a loaded bank, and the ring side ORs the bits of every bank it takes into ``STATUS``. A core reset clears these bits with the counts, so it sets no ``STATUS`` bit.

After a ring reset the top's stop cannot tell whether the word in front of it is a header or the data word of a command that the reset cut in two. It therefore discards every word on ``ring_in``, and passes idle words on to the lanes, until an idle word arrives, and it takes the word after that idle word as a header. The lanes see only idle words until then, so the whole ring restarts in step. The host sends at least one idle word after a ring reset for this reason (see ``interface.rst``).

Clocks
------

``clk`` enters at the centre of the south edge and ``ring_clk`` at the west edge. The two are asynchronous. The insertion delay from the ``clk`` pin to every flop and SRAM clock pin is at most 595 ps, and the spread of those arrivals across both levels is at most 100 ps at each corner. The neighbours of the block balance their trees to the block's insertion delay.

We build the tree in two steps, as in "Design Method of Configurable Heterogeneous Multi-core SoC", section 3.3. Each lane has a tree from its clock pin, and the top has a buffered H-tree from the ``clk`` pin to the eight lane clock pins, which lie up to about 340 um from the centre on each side. The top's registers are balanced to the lane registers.

The H-tree runs along the south strip. Each node holds one buffer for each child, and each buffer drives a single wire to its child, so every net of the tree has its driver at one end. On top-8, where one node buffer drove both halves from the middle of one long wire, the extracted delay to the west child was 66 ps and to the east child 40 ps, because the drop from the driver landed inside a straight segment. At each tap one buffer drives the lane pin and a second one feeds the top's own roots, so the lane pins see the same load whatever hangs on the tap. The eight lane pins are balanced by this structure alone. The top's gated registers hang four or five buffers below their tap and cannot come earlier, so every lane branch gets the same number of delay buffers until the lanes' mean register arrival reaches the latest of the top's roots. That mean is taken as the lane pin's arrival plus the mean of the shortest and longest clock paths in the lane's view. Every root of the top then gets a chain of delay buffers that brings the mean arrival of its registers within 15 ps of the lanes' mean.

The port registers are clocked with the rest of the top. Sign-off holds every register on a path from or to a stream port within 5% of the period (46.9 ps) of the mean arrival of the top's own registers, whatever the depth of logic between them, and the flow takes that set from the timer's fan-in and fan-out of the stream ports (624 registers). The neighbours' later clock is met at the outputs by hold buffers (see Timing budgets).

``ring_clk`` has an H-tree of the same kind along the north strip to the lanes' ``ring_clk`` pins, which sit on the lanes' north edges. It is fed from a buffer at the ``ring_clk`` pin through repeaters, and the top's ring registers hang from a buffer beside its root, with chains that bring them to the lanes' ring registers. Each ring hop (the top's stop into lane 0, each lane into the next, and the reset copies into every lane) is a register-to-register path, so hold across the levels depends on this balance and not on the ring's 20 ns period.

The scan chains of the top are stitched by location at placement. Once the tree is built, each chain keeps its flops and its two ends and is put in the order of the tree, so that consecutive flops share their clock path down to the leaf. Hold at FF is judged with the early and late derates on the part of the two clock paths that the flops do not share. Between two roots that part is about 300 ps, and the 10% between the derates then takes most of the 40 ps that a scan hop has.

.. list-table:: Clock insertion budget
   :header-rows: 1

   * - part
     - budget
   * - top H-tree, ``clk`` pin to each lane clock pin
     - under 250 ps
   * - lane tree, lane clock pin to flops and SRAM clock pins
     - under 300 ps
   * - sum, against the limit of 595 ps
     - under 550 ps, 45 ps spare
   * - skew across both levels, at each corner
     - at most 100 ps

The lane tree hangs the SRAM clock pins on the register tree rather than on a separate macro tree, so that the macros are clocked with the flops that drive and sample them and need fewer hold buffers. Clock nets above the last buffer level before the leaves run on M5 and M6 in the lane and on M6 and M7 at the top, clear of the reserved tracks. The measured insertion and skew come from the clock tree stage (see ``runs/``).

Clock gates (``dvu_clock_gate``) gate each register group that holds its value, such as the receive buffers, FIFO entries, spine stages without a beat, the held settings and the engines while they wait. This is the register-group gating of "Design and Implementation of Cryptographic SoC Based on High Speed Bus", section 2.3, where each controlled register group gets an enable so that data it does not need cause no toggling. The test enable of every gate is ``test_mode``.

Resets
------

Both reset pins are asynchronous at the top. ``dvu_reset_sync`` asserts at once and releases on the second clock edge. Each lane and each group of top logic gets its own copy two registers behind the core synchronizer. Each lane registers its copy, and its ring reset, once more, so the lanes leave reset one edge after the top's logic. That costs nothing, because the input opens several edges later. The registers that drive ``s_axis_tready`` and ``m_axis_tvalid`` sample the synchronizer's output, so both ports close at the first ``clk`` edge of a core reset, before the copies reach the logic, and no path runs from ``rst_n`` to a port without a register. Every other register uses a synchronous reset or none, because ASAP7 has no scan flop with an asynchronous reset. In ``test_mode`` the synchronizers are bypassed and the pin drives the reset directly.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset alone
     - effect
   * - ``rst_n``
     - clears the datapath, the tile state and the taken set, and closes both streams at the first ``clk`` edge. The ring keeps its registers and its held set, and sends a set again, first the one of a transfer that the reset cut. ``s_axis_tready`` stays low until the release has reached all lanes and the core has taken a set.
   * - ``ring_rst_n``
     - returns the ring registers to their defaults, drops the held set and makes all stops send idle words. The top's stop then waits for an idle word on ``ring_in`` before it takes a header. The core keeps running on the set it took, and every later tile uses it, until the host commits again.

Because the handshake is four-phase and the core captures only on a raised request, a reset of either side during a transfer leaves the core with a whole old set or a whole new one. The resets run of the testbench applies each reset alone in mid-traffic and in mid-transfer, and makes an access in the first cycle after each reset ends.

Modes and scan
--------------

There are two modes. In ``func`` the clocks run at 938 ps and 20 ns. In ``shift`` both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are 1, and the tester holds ``rst_n`` and ``ring_rst_n`` high, as the shift constraints assume. Scan is full, with chains of at most 2,500 flops, one clock domain a chain, and the chain ends on ``scan_in`` and ``scan_out`` at the south edge.

.. list-table:: Scan chains
   :header-rows: 1

   * - level
     - core chains
     - ring chains
     - core flops the chains can hold
   * - ``dvu_lane``, each
     - 4
     - 1
     - 10,000
   * - ``dvu``
     - 3
     - 1
     - 7,500

The flop counts of both levels are measured at the first synthesis (see ``runs/``).

Floorplan
---------

Lane
~~~~

The lane is a rectangle of about 2:1 at 52% starting utilization. We count utilization as the standard-cell area of the scan-inserted netlist over the core less the macros and their halos. Our utilization script measures it at the floorplan, and it differs from sign-off's figure, which counts the macros as well.

The macros stand in two stacks of four along the long edges, 0.288 um apart (six M4 pitches, the least whole number of pitches that is at least one row) at a 42.288 um pitch, and flush with the core's west and east edges. Abutted, the wire into an upper macro's lowest pin came too close to the obstruction of the macro below (``runs/lane-routing.rst``). Four macros and three gaps need 168.864 um of the 169.560 um core. Each stack starts less than one M4 pitch above the bottom of the core (24 nm on the frozen outline), at the height that puts the macro pins on M4 tracks, because the router finds no planar access to a pin off the track grid (``runs/lane-routing.rst``). The macro's pins are on its left edge, and the west stack is mirrored to make both stacks face the centre. Buffer 0 is on the west and buffer 1 on the east. The accumulator and the read muxes sit in the central band between the stacks, the magnitude stage at the south, and the CFAR engines and the packer towards the north.

The core must lie on the row and site grid (0.27 um rows, 0.054 um sites) and hold the stacks. Four macros need 4 × 42 = 168 um, which is 622.2 rows. We take 624 rows (168.48 um), an even count that ends the core on the rail it starts with. Half of that height is 84.24 um, exactly 1,560 sites, and the starting outline is 624 rows by 1,560 sites (84.24 × 168.48 um).

.. list-table:: Starting lane outline
   :header-rows: 1

   * - item
     - area
   * - core, 84.24 × 168.48 um
     - 14,192.8 um²
   * - eight macros, 16.72 × 42 um each
     - 5,617.9 um²
   * - core less macros
     - 8,574.8 um²
   * - halo on the inner faces of the stacks, h um wide
     - 336 · h um²
   * - cell area at 52%
     - 0.52 × (8,574.8 − 336 · h) um², at most 4,459 um²

This outline is a starting point only. The first synthesis gives the scan-inserted cell area (see ``runs/``), and the width is then recomputed in whole sites for 52%, with the height kept at 624 rows while the ratio stays near 2:1. The floorplan script then adds sites until no M5 track crosses the east stack's pins, as none crosses the west stack's, because the router failed to reach some east pins from M5 through the macro's obstruction (``runs/lane-routing.rst``).

The outline is fixed at RTL freeze. The frozen RTL (29,104 cells at synthesis) gives 628 rows by 1,609 sites:

.. list-table:: Frozen outlines
   :header-rows: 1

   * - level
     - core
     - die
   * - ``dvu_lane``
     - 86.886 × 169.560 um (1,609 sites by 628 rows), 51.79% by the definition above
     - 89.046 × 171.720 um
   * - ``dvu``
     - 793.638 × 210.870 um (14,697 sites by 781 rows)
     - 796.230 × 213.030 um

Utilization grows after the floorplan. Padding, hold buffers at the macro inputs (about five on each of the 74 inputs of each macro), the clock tree and timing repair add about 15 points, and the band ends near 67%.

The ``cell_``, ``clk``, ``rst_n``, ``scan_`` and ``test_mode`` pins are on the south edge, and the ``det_`` and ``ring_`` pins on the north edge. Signals use M1 to M6. One M6 track in four is kept free of all lane metal, power included (see Reserved tracks).

Block
~~~~~

The block is one row of the eight lanes, ``u_lane0`` at the west, all in the same orientation, with plain 12 um channels between them, a south strip of about 20 um and a north strip of about 24 um.

.. list-table:: Block outline
   :header-rows: 1

   * - direction
     - sum
     - about
   * - width
     - 8 × 84.24 + 7 × 12 = 757.9 um, plus about 7 um at each end
     - 772 um
   * - height
     - 20 + 168.48 + 24 = 212.5 um
     - 212 um

The end margins hold the ring pins on the west edge and keep the row symmetric about the ``clk`` pin. The top's floorplan script puts these figures on the top's grid from the lane outline in force. With the frozen lane (89.046 um wide) the block comes out at 796.230 × 213.030 um, with 11.610 um channels.

The input pins, ``clk`` and the test pins sit at the centre of the south edge, except the scan outputs of each lane's chains, which sit under that lane, with the skid buffer, the sequencer and the spine in the south strip. At its busiest point, on each side of the centre, the spine carries four lanes of 75 wires, which is 300 wires against about 416 horizontal M4 tracks and 312 horizontal M6 tracks in the 20 um strip. The merge, the FIFO and the output register are at the centre of the north strip next to the ``m_axis_`` pins. The ring enters on the west edge, passes the top's stop and the lanes from west to east along the north strip, and returns along it to the west edge. The top routes on M1 to M7.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - requirement
   * - clock layers
     - clock nets above the last buffer level before the leaves run on M5 and M6 in the lane, and on M6 and M7 at the top
   * - padding
     - one site on each side of each cell with five or more pins, clock included, which covers all scan flops
   * - reserved tracks
     - one M6 track in four over each lane carries no lane metal, and one M7 track in five over the top carries no metal of the block

The rules only tighten the kit. One script generates them from the installed kit at build time and writes the padding list, the reserved track offsets and the clock layer ranges for the flow. It fixes the offset of each track pattern once, and the lane's grid, the router blockages and the checker all read it from there. The same script reports violations on the routed database of each level, and the requirement is zero at every level.

Reserved tracks
~~~~~~~~~~~~~~~

M6 tracks have a pitch of 0.064 um, and reserved M6 tracks are 0.256 um apart. A reserved wire is 0.032 um wide, which leaves 0.224 um between two of them. An M6 strap wider than a minimum wire must be at least 0.16 um wide in the kit's width table and keep 0.072 um from its neighbours, 0.304 um in all. No power strap fits there, so the lane's only M6 power is its pins, each one minimum wire on the middle free track of a group (see Power). At the top, reserved M7 tracks are 0.320 um apart and leave 0.288 um, which again is less than 0.304 um. The top lays no M7 straps either.

Power
-----

The lane's grid has M1 and M2 rails and M5 straps (0.12 um, VDD and VSS pairs every 5.4 um). Its power pins are minimum-width M6 wires across the core, VDD and VSS alternating every 10.752 um (42 reserved groups), each on the middle free track of a group, two tracks from either reserved track. Two VIA56 cuts join each pin to every M5 strap of its net that it crosses. The lane's abstract closes M6 to the top except over these pins.

The top adds M8 and M9 straps over the whole block. The M8 straps (1.6 um) stand on rows 2.688 um apart, four to a lane pin pitch, and run the length of the block. A row over a lane pin carries the pin's net and lands on it through V6, a short M7 bar and V7 on the first and third free M7 track of every reserved period, so no top shape falls on a reserved M6 or M7 track and each pin has about 540 landings. The other rows carry current along the block, which only M8 can do, and hand it to the landing rows through M9. The M9 straps (3.9 um) alternate VDD and VSS every 5 um. The top's own cells in the strips and channels have M1 and M2 rails and M5 straps joined to the M8 rows by via stacks.

The block is fed at 20 by 5 flip-chip bumps on a 40 um pitch, centred on the block, with VDD and VSS alternating along both rows and columns (VSS at the south-west corner). Each bump column lies midway between a VDD and a VSS M9 strap, so the pad of either net covers a strap of its own. The supply is fed at three points 5 um apart on that strap, which needs pads at least 14 um across, and never at the strap ends. Each SRAM counts 2.5 mW with all 64 active, which is 160 mW for the block, or about 254 mA at 0.63 V before any logic. The logic's share comes from the workload run on the final netlist (see ``runs/``).

The static drop limit of 3% a rail (18.9 mV at 0.63 V) is split between the levels, because their drops add. The lane is fed at its M6 pins, at most 5.4 um from any point of its M5 straps, and its currents travel only short distances, while the top carries the current of the whole block from the bumps through M9 and M8.

.. list-table:: IR drop budget, judged at SS
   :header-rows: 1

   * - level
     - share
     - at 0.63 V
     - measured from
   * - ``dvu_lane``
     - 0.75%
     - 4.7 mV
     - its M5 power pins
   * - ``dvu``
     - 2.25%
     - 14.2 mV
     - the bump points
   * - total
     - 3%
     - 18.9 mV
     -

The top's share is measured at the lanes' pins with each lane's current drawn where the lane's own IR run puts it, at the VIA56 cuts between its M5 straps and its M6 pins (``make top-ir``). Sign-off's IR check instead ties all pin shapes of a hardened block to one node and feeds the lane's whole current into the middle of each M6 pin, which overstates the top's drop several times over (``runs/top-ir.rst``).

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - ``clk`` period, setup and hold uncertainty
     - 938 ps, 28 ps, 8 ps
   * - ``ring_clk`` period, setup and hold uncertainty
     - 20 ns, 0.5 ns, 8 ps
   * - input delay on ``s_axis_`` inputs and ``m_axis_tready``
     - 375 ps max, 0 min
   * - output delay on ``m_axis_`` outputs and ``s_axis_tready``
     - 470 ps max, 0 min
   * - ``ring_in`` and ``ring_out``
     - 9 ns, on ``ring_clk``
   * - stream ports, also against ``neighbour_clk``
     - the same delays, from 595 ps after the ``clk`` pin at SS
   * - lane hold repaired to
     - 10 ps
   * - Vt mix
     - SLVT at most 28% of the cells at each level, LVT unrestricted

The requirements give the input stream's budget to its inputs and the detection stream's to its outputs. We apply 375 ps to each input from a neighbour and 470 ps to each output to one, which also covers both ready signals. An input then has 938 − 375 − 28 = 535 ps to its first register, and an output register has 938 − 470 − 28 = 440 ps to the pin. The stream ports are registered next to their pins. Every lane port is registered inside the lane, and the spine and merge are registered at the top, so no combinational path crosses a level boundary.

Sign-off counts these budgets from the mean clock arrival of our own registers, but the neighbours clock theirs 595 ps after the ``clk`` pin, whatever our tree does. A stream register early in our tree then loses against them. If a port register sits at 480 ps, an ``m_axis_`` output launched there changes at about 540 ps, while the neighbour captures the same edge at 595 ps, so hold fails by 55 ps plus the neighbour's hold time. On an input the same register loses 115 ps of its budget, and a register late in our tree loses in the same way on input hold and output setup. Every stream port (``s_axis_`` and ``m_axis_``) is therefore timed twice in both modes' SDC, against our mean arrival and against a virtual clock ``neighbour_clk`` with the neighbours' latency, both with the budgets above. Sign-off and the flow's repair see both sets. Before our own tree is built both clocks are ideal.

The port registers themselves stay within 46.9 ps of our mean arrival, as sign-off requires, so the two clocks differ at the ports by about the difference between 595 ps and our mean. At FF our registers sit near 345 ps against the neighbours' 422 ps, so an output must change no earlier than 85 ps after its register's clock, clock-to-output included, to meet the neighbour's hold. The clock tree stage repairs that with hold buffers in front of the output pins and keeps 25 ps of margin on the outputs, because the routed outputs came out 14 ps short of a 10 ps margin on top-8. The inputs meet the neighbours' hold with margin. At SS an input's path to its register gets the register's clock arrival less 595 + 375 + 28 − 938 = 60 ps, which is about 455 ps with our registers at 515 ps.

In ``func`` the scan flops take D, because ``scan_en`` is held at 0. The kit's scan flop still has a setup check on SI without a condition, which the timer keeps under case analysis, so the SDC drops the setup check from the core ``scan_in`` pins in ``func``. Shift mode times them at 10 ns, and their hold check stays.

The specification gives the neighbours' arrival at SS only. We scale it to the other corners as a chain of ten BUFx12 scales, in which each buffer drives 50 um of clock wire (the platform's estimate for clock wire, 51.4 ohm and 0.145 fF a micron) and three more BUFx12 inputs. The 500 um of wire are about the route from the ``clk`` pin to the far corner of an outer lane, and the chain takes 590 ps at SS, close to the limit. It is timed with the kit's LVT tables at each corner. The wire matters, because the kit has one RC set and wire delay does not scale with the corner. The same chain without wire scales to 0.53 at FF, while the first clock trees of both levels, timed flat on placement estimates, came out at 0.69 to 0.73.

.. list-table:: Latency of ``neighbour_clk``
   :header-rows: 1

   * - corner
     - chain of ten BUFx12
     - ratio to SS
     - latency
   * - SS
     - 589.5 ps
     - 1
     - 595 ps
   * - TT
     - 484.3 ps
     - 0.822
     - 489 ps
   * - FF
     - 418.2 ps
     - 0.709
     - 422 ps

The SDC picks the latency by the corner that sign-off names. A session with several corners loaded and no name, such as the flow's, takes 595 ps for setup and 422 ps for hold.

Flat timing reads hold inside a block 4 to 6 ps worse than the block alone. The lane therefore repairs hold to 10 ps, which still leaves at least 4 ps when read flat. Timing views written with ``set_driving_cell`` read boundary hold about 23 ps too kind, and the lane's views are written from an SDC without it, one corner a session.

Inside the cycle we plan on about 12 to 14 simple gate levels between registers. Two paths are fixed in length by the design and carry the risk. The sorted-window update takes a new value and drops the oldest in one cycle, and its 32-bit compares fan into the shift mux of every entry in sixteen engines (estimated at about 700 ps at SS). The accumulator's read and write-back are fixed by the bank spacing, with the bank select and read mux on the read path. Their slack is measured at the first synthesis and placement (see ``runs/``).

The limit leaves room for SLVT on the critical paths above, while the bulk of the cells, flops and clock buffers among them, stay LVT. The 28% is counted at each level separately, since the block total could hide a level over the limit, and the share is measured after each placement (see ``runs/``).

Size
----

.. list-table:: Estimated cells at N = 8, before the first synthesis
   :header-rows: 1

   * - level
     - unit
     - cells
   * - lane
     - magnitude and shift
     - 2,500
   * - lane
     - accumulator and memory interface
     - 2,500
   * - lane
     - two CFAR engines (windows, delay lines, merge, threshold)
     - 17,000
   * - lane
     - packer and record FIFO
     - 1,500
   * - lane
     - ring stop and status
     - 1,500
   * - lane
     - total, with scan and clock gates
     - about 28,000
   * - top
     - skid buffer, sequencer and spine
     - 3,500
   * - top
     - merge and 16-entry FIFO
     - 3,500
   * - top
     - ring stop and synchronizers
     - 1,500
   * - top
     - repeaters for the spine, merge and ring
     - 5,500
   * - block
     - 8 × 28,000 + 14,000
     - about 238,000

The sorted windows alone hold 2 engines × 2 windows × N entries × 32 bits = 128 · N flops a lane (1,024 at N = 8), and the engines grow with N.

The first synthesis (``runs/synthesis-ref-cells.rst``) counted the lane at 31,939 cells with N = 8 and 29,288 with N = 6, and the top level's own logic at about 14,000 before scan and repeaters. The engines came out at about 10,900 cells each at N = 8 against the 8,500 planned, and the top's merge is larger than planned because eight receive buffers of eight 44-bit entries alone hold 2,816 flops. We took N = 6 as the value nearest 28,000 a lane.

References
----------

- "Design Method of Configurable Heterogeneous Multi-core SoC", section 2.1 (four-bank SRAM with read-modify-write at one request a cycle), section 2.2 (data transfer in parallel with computation) and section 3.3 (clock tree built in two steps).
- "Design and Implementation of Cryptographic SoC Based on High Speed Bus", section 2.3 (clock gating of register groups).
