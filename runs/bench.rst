Testbench, coverage and mutants on the RTL
==========================================

``signoff run signoff/dvu_lane.toml --only lock,design,bench,coverage,mutants -j 3`` and the same on ``signoff/dvu.toml``, on the RTL with ``REF_CELLS`` = 6 and the twelve runs of the testbench (``edges``, ``reload`` and ``crossing`` were added for R13, R14 and R17). The lane is tested where it stands, through the block's testbench.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dvu_lane``
     - ``dvu``
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - ``input_stall_cycles`` (workload)
     - 0
     - 0
   * - simulation time of the twelve runs
     - 18.0 s
     - 22.2 s
   * - lines covered
     - 100%
     - 100%
   * - branches covered
     - 100%
     - 99.6% (the reset synchronizer's test-mode bypass is never taken)
   * - mutants caught, of 30
     - 100%
     - 90%
   * - control mutants caught, of 20
     - 90%
     - 90%

The BLOCKS framing error and a 256-channel tile at full scale each need 524,288 input beats, more than the 40 s that all signoff runs may take together. They run in ``tests/run_long.sh``, which CI calls as well. The same build binds a handshake checker (``tb/dvu_crossing_check.sv``) into every bank crossing and runs ``crossing`` and ``resets`` with it. The checker reaches inside the design, which sign-off's bench does not allow, so it stays outside the signoff runs.

Tests of the STATUS, ``COMMIT`` and stream port mends
------------------------------------------------------

Three defects of the frozen RTL were mended together (``dvu_ring_stop``, ``dvu_sequencer``,
``dvu_bank_crossing``, ``dvu_skid_buffer``, ``dvu_output_fifo``). Each has a test in an existing run,
written from the interface's rules, and each was run on the RTL before the mend, where it failed,
and on the mended RTL, where all twelve runs pass:

.. list-table::
   :header-rows: 1

   * - run
     - test
     - line on the RTL before the mend
   * - ``framing``
     - an ``ORDER`` error right after a core reset, whose count equals the last copy from before the reset, must set ``STATUS`` bit 2; a core reset alone sets no bit
     - ``BENCH FAIL framing (STATUS after an error that follows a core reset): ring command 80000006 returned data 00000000, expected 00000004``
   * - ``framing``
     - the 256th ``ORDER`` error, which wraps the count to 0, must set bit 2
     - ``... (STATUS after an error count wraps to 0): ring command 80000006 returned data 00000000, expected 00000004`` (run alone)
   * - ``commit``
     - five commits at different points of the repeated transfers, each followed by ten back-to-back ``COMMIT`` reads: bit 1 reads 0 first and never falls once it has risen; two are followed by a tile that must use the new set
     - ``BENCH FAIL commit (COMMIT bit 1 after a commit): COMMIT bit 1 set on the first read after the COMMIT write, before the core can have the new set``
   * - ``resets``
     - a commit during a core reset: ``COMMIT`` reads 1 until the core has the new set, also across a short release and a second reset, and a tile sent once bit 1 is set uses the new set
     - ``... (COMMIT bit 1 after a commit during a core reset): ring command 80000005 returned data 00000003, expected 00000001`` (run alone)
   * - ``resets``
     - ``rst_n`` falls 229, 700 and 12 ps before a rising edge with a tile loading and records waiting: ``s_axis_tready`` and ``m_axis_tvalid`` keep their values at three points up to that edge and are low after it
     - ``BENCH FAIL resets (stream handshake outputs at a core reset): s_axis_tready 0 and m_axis_tvalid 0 at 1 ps after rst_n fell, before the clk edge at 229 ps``

Cases marked "run alone" were shown failing with case files cut down to that test outside the
repository, because each run stops at its first failure. The runs' general reset check now wants
both handshake outputs low from the second ``clk`` edge of a core reset (it allowed four), and
``m_axis_tvalid`` never high with no tile outstanding.

Sign-off's draw of mutants rarely lands in the mended logic, so mutants of it were also written by
hand into scratch copies and run through the twelve runs. The old clear of ``src_taken``, flags that
are never cleared and each dropped port enable are caught. Two survived at first, the taken flag
set without the ``!staged`` term and ``STATUS`` taking the copy's flags on every ring cycle; the
second short reset of the ``resets`` case and the "set once" series of ``framing`` were added for
them and catch both. One still survives: the flags that a load clears taken from the current
cycle instead of from the loaded copy. It loses only an error counted exactly in the
cycle before a copy is loaded, and no short test at the ports reaches that cycle, so it stays a
known weakness of the bench.

Survivors
---------

Every survivor was answered with a test where one could reach it. The first lane run left a threshold mutant (``reference_value[0]`` stuck at 0 in the Booth times-two term) alive; the limits run now puts cells exactly on the threshold, with odd X_k and alphas whose Booth digits include plus and minus two, in every engine, and catches it. The block's first run left two adder-tree mutants of the threshold alive, which the same cells catch. What still survives, and why no short test reaches it:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why it survives
   * - lane
     - ``u_status.stalls[28]`` stuck at 0
     - bit 28 of a 32-bit count needs 2^28 stall cycles
   * - lane
     - ``u_counts_crossing.load_held`` stuck at 1
     - the held bank reloads while a copy is in flight; in a zero-delay simulation the destination takes the whole bank on one edge, so a copy is only newer, never torn, and no port shows it. The handshake checker of ``tests/run_long.sh`` tests exactly this condition: with the mutant written into a scratch copy of ``dvu_bank_crossing.sv``, all three of its runs fail with "held bank changed while the request was high"
   * - block
     - ``u_sequencer.busy_any[1]`` stuck at 1 in the tile-end busy mark
     - a buffer is loaded again only 2,048 or more beats after its tile ends, by which time ``det_busy`` has long shown the pass; the mark is kept so that the hold does not depend on that distance
   * - block
     - ``u_lane4.u_accumulator.u_bank3.write`` stuck at 1
     - a read then also writes the word, but every accumulator read is written back two edges later and every pass read is followed by a first block that replaces both halves
   * - block
     - the reset synchronizer's ``test_mode`` select stuck at 1
     - the core's release moves by two cycles, and the input opens only after a set transfer, whose timing the specification leaves free
   * - block
     - ``'!acknowledge'`` stuck at 1 in a lane's count crossing
     - the destination takes the same held bank again while the request is high
   * - block
     - the lagging window's count gate enable loses its reset term
     - seven core resets at different points of a pass and random start states show no difference; the count's reset value is not used

The mutant bars pass at both levels with these survivors.
