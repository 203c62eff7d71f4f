Interface
=========

This page is what the DVU shows at its ports and registers. It is written so that a testbench can be built from it alone. The data path, the floorplan and the clocking are explained in the plan (``plan.rst``).

Block ports (``dvu``)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 938 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     - control ring clock, 20 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous assertion
   * - ``s_axis_tvalid``
     - in
     - 1
     - input stream valid
   * - ``s_axis_tready``
     - out
     - 1
     - input stream ready, driven from a register
   * - ``s_axis_tdata``
     - in
     - 256
     - eight complex cells
   * - ``s_axis_tuser``
     - in
     - 9
     - ``{tile_start, channel[7:0]}``
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of the tile's last channel block
   * - ``m_axis_tvalid``
     - out
     - 1
     - record valid, driven from a register
   * - ``m_axis_tready``
     - in
     - 1
     - record accepted
   * - ``m_axis_tdata``
     - out
     - 64
     - detection or summary record, driven from a register
   * - ``m_axis_tlast``
     - out
     - 1
     - high on the summary record that closes a tile
   * - ``ring_in``
     - in
     - 32
     - control ring word in, on ``ring_clk``. After a ring reset every word up to and including the first idle word is discarded, so the host sends at least one idle word before its first command (see Resets)
   * - ``ring_out``
     - out
     - 32
     - control ring word out, on ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode: clock gates open, reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 44
     - scan chain inputs
   * - ``scan_out``
     - out
     - 44
     - scan chain outputs

Both streams follow AXI4-Stream. A beat moves on a rising edge of ``clk`` with valid and ready high. A source holds valid, data, user and last until the beat moves. ``m_axis_tdata`` and ``m_axis_tlast`` also hold their last values while ``m_axis_tvalid`` is low. A core reset clears ``m_axis_tlast`` and leaves ``m_axis_tdata`` undefined until the next record. ``s_axis_tready`` and all ``m_axis_`` outputs come from registers and change only at rising edges of ``clk``, also at a core reset, so no path runs combinationally to them from the other stream or from ``rst_n``.

The stream ports meet the input and output delays of the plan (Timing budgets) against the neighbours' registers, which are clocked 595 ps after the ``clk`` pin at SS and proportionally earlier at the faster corners, wherever the block's own registers sit in its tree.

Scan chain ``n`` of lane ``i`` is on bit ``5*i + n`` of ``scan_in`` and ``scan_out`` (``n`` = 0 to 3 are core chains, 4 is the ring chain). Bits 40 to 42 are the top level's core chains and bit 43 its ring chain. In the RTL the scan outputs are tied low. The chains are stitched by the flow.

Input cells
-----------

A beat holds eight cells. Cell ``i`` (0 to 7) is ``s_axis_tdata[32*i+31 : 32*i]``, with I in the low half and Q in the high half, both signed two's complement.

A tile is 64 range bins by 256 Doppler bins for each virtual channel. A channel block is 2,048 beats. Beat ``b`` of a block (0 to 2047) holds range bin ``r = b / 32`` and, in cell ``i``, Doppler bin ``8*(b mod 32) + i``. A tile holds 1 to 256 channel blocks, whose channel indices run 0, 1, 2 and so on.

.. list-table::
   :header-rows: 1

   * - field
     - rule
   * - ``tile_start``
     - high on the first beat of a tile, and on no other beat
   * - ``channel``
     - the block's index within the tile, on every beat of the block
   * - ``tlast``
     - high on beat 2047 of the tile's last block, and on no other beat

The magnitude of a cell is ``(I*I + Q*Q) >> shift``, an unsigned 32-bit value. The first block of a tile sets each cell's sum to its magnitude, and each later block adds its magnitude with saturation at ``2**32 - 1``.

Framing errors
~~~~~~~~~~~~~~

The input never stalls for a framing error. The offending beat and the rest of the tile are accepted and dropped, the tile produces no records and no summary, and the tile count does not advance.

.. list-table::
   :header-rows: 1

   * - case
     - status bit
     - what follows
   * - ``tile_start`` while a tile is open
     - ``RESTART``
     - the open tile is discarded, and this beat starts a new tile
   * - ``tlast`` on a beat other than beat 2047 of a block
     - ``LAST``
     - the tile is discarded; beats are dropped until the next ``tile_start``
   * - ``channel`` differs from the block's index, on any beat
     - ``ORDER``
     - as for ``LAST``
   * - a beat after 256 complete blocks without ``tlast``
     - ``BLOCKS`` whatever its channel, and also ``LAST`` if it carries ``tlast``
     - as for ``LAST``

A ``tile_start`` beat with a channel other than 0 is an ``ORDER`` error. A beat that meets several cases counts in each of them, so such a beat counts as both ``RESTART`` and ``ORDER`` if a tile is open. An error is counted when the sequencer takes its beat from the input buffer, which can be later than the beat's transfer while the input is held. Beats that arrive while no tile is open (after reset, or after a discard) are accepted and dropped without an error. A discarded tile needs no clean-up, because the next tile's first block overwrites the buffer.

Detection
---------

Each lane runs ordered-statistic CFAR along range on the finished tile's sums, separately for each Doppler bin. For the cell under test at range ``r``, with ``G`` guard cells and ``N`` reference cells a side (``N`` is ``REF_CELLS``, 6):

- the lagging window is ranges ``r-G-N`` to ``r-G-1`` and the leading window ranges ``r+G+1`` to ``r+G+N``;
- a reference position outside 0 to 63 reads as ``2**32 - 1``;
- ``V`` is the number of the ``2N`` reference positions that lie inside 0 to 63, and the rank used is ``k_eff = ceil(k * V / (2N))``;
- ``X`` is the ``k_eff``-th smallest of the ``2N`` reference values, counting ties, with rank 1 the smallest;
- the cell is a detection when ``256 * CUT > alpha * X``, where ``CUT`` is its own sum and ``alpha`` is the 16-bit register value (8 fractional bits).

The comparison is exact (a 40-bit value against a 48-bit product).

Away from the tile edges ``V = 2N`` and ``k_eff = k``. Near an edge the rank shrinks with the share of the reference positions inside the tile. The far window always lies inside, so ``V`` is at least ``N``, and ``1 <= k_eff <= V``. The positions outside sort last, so ``X`` is always one of the values inside the tile, and a strong cell at any range can be a detection at any ``k`` and ``G``. For example, with ``N`` = 6, ``G`` = 2 and ``k`` = 12 the cell at range 3 has one lagging position inside (range 0) and six leading ones (6 to 11). Then ``V`` = 7, ``k_eff`` = 7, and ``X`` is the largest of those seven sums.

Records
-------

.. list-table:: Detection record
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 0
   * - 62:56
     - tile number, modulo 128
   * - 55:48
     - 0
   * - 47:40
     - Doppler bin, 0 to 255
   * - 39:38
     - 0
   * - 37:32
     - range bin, 0 to 63
   * - 31:0
     - the cell's sum

.. list-table:: Summary record (``m_axis_tlast`` high)
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 1
   * - 62:56
     - tile number, modulo 128
   * - 55:40
     - detection records of the tile
   * - 39:0
     - 0

Tiles are numbered from 0 after a core reset, counting only tiles that end (discarded tiles take no number). Every tile that ends produces its detection records and then exactly one summary record, also when it has no detection.

Order of records
~~~~~~~~~~~~~~~~

- Every record of tile T, and its summary, leave before any record of tile T + 1, however long ``m_axis_tready`` is low.
- The records of one lane leave in the lane's pass order: Doppler column ``j`` = 0 to 15, then range 0 to 63, and for one range the bin ``8*j + i`` before the bin ``8*(j+16) + i`` (lane ``i``).
- Between lanes the order is free. The merge serves the lanes that hold a record in round-robin order, so a lane that is alone with records gets one output beat every cycle.

Control ring
------------

The ring carries one 32-bit word each ``ring_clk`` cycle. Words pass nine stops in order: the top level's stop (hop 0), then lanes 0 to 7 (hops 1 to 8). Each stop adds one register. A word driven on ``ring_in`` after edge ``c`` is taken by the top level's stop at edge ``c + 1`` and appears on ``ring_out`` after edge ``c + 9``. An idle word is 0.

A command is two words on consecutive cycles: a header, then a data word.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid, 1
   * - 30
     - write (1) or read (0)
   * - 29
     - broadcast
   * - 28
     - 0
   * - 27:24
     - hop count
   * - 23:8
     - 0
   * - 7:0
     - register address

A stop acts on a header whose hop count is 0, or whose broadcast bit is set. It passes every header on with the hop count decreased by one, modulo 16, so a command addressed to one stop reaches no other. A write takes the data word into the addressed register and passes the word on unchanged. A read replaces the data word with the register's value. The word that follows a header is always treated as data, whatever its bit 31. A word without bit 31 where a header is expected starts no command and is passed on unchanged. A broadcast read returns the value of lane 7. An address that a stop does not have reads as 0 and ignores writes. Commands may follow each other with no idle word between them.

Top-level registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - R
     - 0x44565501
     - fixed
   * - 0x01
     - ``SHIFT``
     - RW
     - 0
     - 3:0 magnitude shift
   * - 0x02
     - ``GUARD``
     - RW
     - 1
     - 1:0 guard cells a side, ``G``
   * - 0x03
     - ``K``
     - RW
     - 9
     - 4:0 order ``k``; a write keeps bits 4:0 of the data word and stores the nearest of 1 and ``2N`` when they fall outside
   * - 0x04
     - ``ALPHA``
     - RW
     - 0x0400
     - 15:0 threshold scale, 8 fractional bits
   * - 0x05
     - ``COMMIT``
     - W, R
     - 0
     - write: send 0x01 to 0x04 to the core; read: bit 0 a set is held for sending, bit 1 the core has taken the newest committed set. Bit 1 reads 0 from the ring edge at which the top level's stop takes the ``COMMIT`` data word until the core's acknowledge of that set has reached the ring side, at most 11 ring cycles (220 ns) after that edge without a core reset, or 12 (240 ns) when a set committed earlier is loaded for sending at that same edge, and then 1 until the next ``COMMIT`` write. A core reset leaves bit 1 as it is.
   * - 0x06
     - ``STATUS``
     - R, W1C
     - 0
     - sticky framing errors: 0 ``RESTART``, 1 ``LAST``, 2 ``ORDER``, 3 ``BLOCKS``
   * - 0x07
     - ``ERRORS``
     - R
     - 0
     - framing error counts, 8 bits each, wrapping: 7:0 ``RESTART``, 15:8 ``LAST``, 23:16 ``ORDER``, 31:24 ``BLOCKS``
   * - 0x08
     - ``TILES``
     - R
     - 0
     - tiles ended since core reset
   * - 0x09
     - ``RECORDS``
     - R
     - 0
     - detection records sent since core reset
   * - 0x0A
     - ``STALLS``
     - R
     - 0
     - cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low, counted from the first rise of ``s_axis_tready`` after core reset

A write keeps only the register's own bits, and the other bits read as 0. Registers 0x07 to 0x0A are copies of core-domain counts, renewed in the ring domain, and all values in one copy are from the same core cycle, also across a core reset. A copy shows a count at most 12 ring cycles after it changes. After a core reset the core side sends no copy for 128 core cycles, so that a transfer cut by the reset ends whole. The copies therefore show the counts from before the reset until the first copy after it arrives, which is within 140 core cycles and four ring cycles of the rise of ``rst_n``.

Each copy also carries one sticky bit for each error kind, and every copy ORs its bits into ``STATUS`` one ring cycle after it appears in registers 0x07 to 0x0A. Every framing error counted after a ``STATUS`` bit was last cleared sets that bit, at the latest one ring cycle after the first copy that shows its count, also when the count wraps to 0. A bit stays set until a 1 is written to it, and a copy that sets a bit in the ring cycle in which a 1 is written to it leaves the bit set. A core reset sets no bit. An error counted less than 13 ring cycles before ``rst_n`` falls may set its bit or not, because the reset can drop the copy that carries it (its count is cleared with the others). A ring reset clears ``STATUS``, and the first copy after it sets the bits it carries like any other copy, so an error whose copy had not reached the ring side when the ring reset began sets its bit after the reset.

Lane registers (hops 1 to 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00
     - ``LANE_RECORDS``
     - R
     - detection records the lane has sent since core reset
   * - 0x01
     - ``LANE_PASSES``
     - R
     - CFAR passes completed since core reset, counted when the pass's end-of-tile token enters the packer
   * - 0x02
     - ``LANE_STALLS``
     - R
     - cycles in which a pass still had columns to read and was held because the packer was full

These are copies of core-domain counts, renewed like the top level's, and like them they read 0 after a ring reset until the next copy.

Settings and commit
~~~~~~~~~~~~~~~~~~~

The four settings take effect only through ``COMMIT``. A write to ``COMMIT`` copies registers 0x01 to 0x04 into a held set, and the ring side sends that set to the core with a four-phase request and acknowledge, again and again for as long as the set is held. The core takes a set while the request is high, and it keeps the last set it has taken. Without a core reset, the core has taken a new set at most eight ring cycles (160 ns) after the ring edge at which the top level's stop takes the ``COMMIT`` data word, or nine (180 ns) when a set committed earlier is loaded for sending at that same edge. Every ``tile_start`` beat that the sequencer takes from the input buffer loads that set for the new tile in every lane, whether or not a transfer has arrived since the tile before. A tile is therefore accumulated and tested with the newest set that the core took before the tile's first beat, in every lane. So:

- A commit during a tile's load changes nothing in that tile or in any CFAR pass already started, and applies from a later tile.
- Two commits before the first one's set is sent give one set, the later one.
- A write to ``SHIFT`` to ``ALPHA`` without a commit changes nothing in the core.
- Once the core has taken a set, every later tile uses it until the core takes another, also when transfers stop because of a ring reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
     - what it leaves
   * - ``rst_n`` alone
     - clears the core domain: buffers' state, passes, records in flight, the output FIFO, counts, tile number and the taken set, and closes both streams as below
     - the ring registers and the held set; the ring side sends a set again, and the input opens on it once the reset has been released in every lane and the core has taken it. After the release the core first completes the transfer that the reset cut, so a set committed shortly before or during the reset is taken after the set held before it; ``COMMIT`` bit 1 shows when
   * - ``ring_rst_n`` alone
     - returns the ring registers to their reset values, drops the held set (``COMMIT`` reads 0), and every stop sends idle words
     - the core keeps running on the set it took until the host commits again; no tile is disturbed

When ``rst_n`` falls, ``s_axis_tready`` and ``m_axis_tvalid`` keep their values until the first rising edge of ``clk`` after the fall, and a transfer at that edge completes (an input beat taken there is dropped with the rest of the core's state). From that edge ``s_axis_tready`` is low until the input opens after the release, and ``m_axis_tvalid`` is low until the first record after the release. Words on ``ring_in`` are ignored while the ring is in reset and in the two ``ring_clk`` cycles after ``ring_rst_n`` rises, which the reset synchronizer takes. After that the top level's stop discards every word on ``ring_in``, and sends idle words on to the lanes, until it has received one idle word. The word after that idle word is taken as a header. The host must therefore send at least one idle word after a ring reset before its first command, and a command whose header directly follows that idle word is carried out. A command cut by a ring reset has no effect, and no word of it is taken as a header. After a ring reset, registers 0x07 to 0x0A read 0 until the first copy arrives, which can hold counts from the time of the reset, and from 14 ring cycles after ``ring_rst_n`` rises they follow the counts as above. Each reset pin must be held low for at least 16 cycles of its own clock. Because the handshake is four-phase and the core takes a set only while the request is high, a reset of either side during a transfer leaves the core with a whole old set or a whole new one.

After power-up the input stays closed until the host has committed once.

Back-pressure and throughput
----------------------------

``s_axis_tready`` is low after a core reset until the core has taken a set (see Resets), while the two-entry input buffer is full, and when a tile has ended while the CFAR pass on the tile before it is still running (the next tile would load into the buffer that the pass reads). With ``m_axis_tready`` high, at most one detection in 64 cells of each tile, and any number of channels per tile, the input is never held (zero stall cycles).

When ``m_axis_tready`` is low the 16-entry output FIFO fills, then the lanes' credits run out, then each lane's packer fills and its CFAR pass waits, and in the end the input is held as above. No record is lost or reordered.

Memory conflicts
----------------

Each lane's buffers are single-port memories. The accumulator reads a word two edges before it writes it back, and within one tile the two accesses at one edge always fall on different banks of the load buffer, for any pattern of input bubbles. When a tile is discarded and the next tile starts at once on the same buffer, the last write-back of the discarded tile can meet a read of the new tile's first cells on one bank. The write then wins, which is harmless because a first-block cell replaces its half of the word, and the other half is replaced by its own first-block cell 16 cells later. The CFAR pass reads only the other buffer. No request ever waits for a memory, and the outcome of every access is as if each cell's read-modify-write were done alone, in arrival order.

Lane partition ports (``dvu_lane``)
-----------------------------------

These ports are seen only inside the block, and the top level drives and samples all of them from registers. ``rst_n`` and ``ring_rst_n`` here are synchronous resets, already synchronized by the top level. The lane registers each once more before use, so its logic leaves reset one edge after the top level's.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and synchronous core reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - ring clock and synchronous ring reset
   * - ``cell_valid``
     - in
     - 1
     - a cell of an open tile
   * - ``cell_data``
     - in
     - 32
     - ``{Q, I}``
   * - ``cell_first``
     - in
     - 1
     - the cell is in the tile's first block
   * - ``cell_start``
     - in
     - 1
     - first beat of a tile; ``cell_cfg`` is valid
   * - ``cell_end``
     - in
     - 1
     - last beat of a tile; the lane starts a pass on ``cell_buf``
   * - ``cell_buf``
     - in
     - 1
     - buffer being loaded
   * - ``cell_range``
     - in
     - 6
     - range bin ``r``
   * - ``cell_beat``
     - in
     - 5
     - beat in the range bin, ``d``
   * - ``cell_cfg``
     - in
     - 27
     - ``{alpha[15:0], k[4:0], guard[1:0], shift[3:0]}``
   * - ``det_valid``
     - out
     - 1
     - a record or an end-of-tile token
   * - ``det_data``
     - out
     - 44
     - bit 43 token; 42:38 local column ``d``; 37:32 range; 31:0 sum
   * - ``det_credit``
     - in
     - 1
     - the top level has freed one entry of this lane's receive buffer
   * - ``det_busy``
     - out
     - 2
     - bit ``b``: a pass on buffer ``b`` is waiting or still has reads to issue; it falls after the pass's last read of the buffer
   * - ``ring_in``, ``ring_out``
     - in, out
     - 32
     - control ring, one register in the lane
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``

A lane leaves reset with 8 credits, sends a ``det_`` word only while it holds a credit, and gets one back for each ``det_credit`` pulse. The lane's token for a tile follows its last record of that tile.
