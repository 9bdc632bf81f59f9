Verification
============

The block is verified by two self-checking testbenches written from the specification: ``rls_tile_tb`` on the ports of one tile and ``rls_solver_tb`` on the ports of the top. Both compare every returned tap with the reference model, and both run unchanged in Verilator (two states) and in the four-state simulator. The tools that run each step are listed in ``tools/README.rst``.

Running
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - result
   * - ``make cases``
     - writes ``tests/cases`` from the reference model (``tests/gen_cases.py``)
   * - ``make sim-tile``
     - builds ``rls_tile_tb`` in Verilator under ``build/bench/tile`` and runs each of its runs
   * - ``make sim-top``
     - the same for ``rls_solver_tb`` under ``build/bench/top``
   * - ``make sim-four-state``
     - every run of both benches in the four-state simulator, starting from X

Each run is selected by ``+test=NAME`` and takes the core clock period from ``+period_ns`` (0.952 by default). A run passes when its last line is ``BENCH PASS``. A failed check prints ``ERROR`` with the time, the core cycle and the expected and observed values, and the run ends with ``BENCH FAIL``. A watchdog ends every run that hangs. The make targets print one line a run and a closing ``N passed, N failed``, and fail when any run fails.

Stimulus and expected values
----------------------------

All data come from files in ``tests/cases`` that the generator writes from the reference model with a fixed seed: capture words, the 20 expected taps of every finished frame, the saturation flag of every update, tile entries and packed snapshot words. There are two exceptions. A tile run plays a muted frame from a state that it writes through the snapshot port. Its expected entries, taps and flags are computed by the bench from the muted-lane rule of the tile chapter, under which each update multiplies every factor entry by beta with rounding and saturation and leaves the taps unchanged. The top's saturation run plays frames that it builds itself, and computes the saturation count that each of them must show after every update from the update and reciprocal square root rules of the tile chapter. The benches use ``$urandom`` only for timing (gaps in valid, delays between AXI channels, the cycle in which a reset falls), so every expected value is independent of the seed. Gate-level runs start from random states, so no output is judged before a reset has acted.

Capture words are random over the full 16-bit range in both phases unless a run says otherwise. A muted frame has zero feedback samples and random references. A level-step frame has random feedback and references that follow it through a fixed two-tap response at a chosen level.

Timing conventions
~~~~~~~~~~~~~~~~~~

Both clocks come from one process, and every rising edge of ``axi_clk`` falls on a rising edge of ``clk``. Inputs change on the falling edge of ``clk``, and AXI inputs on the falling ``clk`` edge inside the high phase of ``axi_clk``. Outputs are sampled on the rising edge before it takes effect. Resets fall and rise 0.3 of a core period after a clock edge, as an asynchronous reset may. Unless a run says otherwise, the resets are held for their minimum length: 8 ``clk`` cycles for ``rst_n`` and 4 ``axi_clk`` cycles for ``axi_rst_n``. Every run begins with both resets together at that length.

Checks made in every cycle
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - output
     - check
   * - ``tap_valid`` (tile), ``lane_tap_valid`` (top)
     - low during reset, never high without an open frame, 20 distinct indices a frame, each value equal to the model's, never unknown after reset
   * - ``st_update``, ``st_saturated``, ``st_frame`` (tile)
     - 251 updates a frame, each saturation flag equal to the model's, ``st_saturated`` only with ``st_update``, ``st_idle`` low during an update, period of exactly 59 cycles in a stream without gaps and never below it
   * - ``st_idle``, ``st_update``, ``st_saturated``, ``st_frame``, ``tap_valid`` (tile)
     - low from the second cycle after ``rst_n`` falls to the second cycle after it rises, because the tile registers ``rst_n`` and drives its outputs from flops
   * - AXI readies
     - registered, high for one cycle at a time, low during ``axi_rst_n``, no write data before its address, one transaction at a time
   * - AXI responses
     - only for accepted transfers, one cycle after the handshake (except ``WIN_CMD`` writes), held with their data until taken, OKAY or SLVERR, read data 0 with SLVERR, low during ``axi_rst_n``
   * - ``irq``
     - low during ``axi_rst_n``, equal to the OR of the enabled status bits wherever the bench reads the status with no event in flight; in ``workload``, rising 6 ``clk`` cycles after word 255 of a capture appears at the pins at a ``clk`` edge that coincides with an ``axi_clk`` edge and 7 after one that does not, with that lane's ``CAPTURE`` bit alone enabled

Tile runs
---------

The update period is checked in every run. Every run starts after the regularized start that follows reset.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - stimulus and checks
     - rule checked
   * - ``frames``
     - two random frames with gaps in ``smp_valid`` (20% and 5%), taps and saturation flags of both, then all 130 entries read through the snapshot port
     - Solver tile, Update and Frame sequence
   * - ``workload``
     - three random frames back to back with no gap, the tile's sustained activity
     - Solver tile, Schedule (59 cycles)
   * - ``restart``
     - a frame, new ``ctl_lambda`` and ``ctl_init`` while idle, ``cmd_restart``, all entries checked against the regularized start, a second frame
     - Solver tile, Regularized start
   * - ``snapshot``
     - 130 entries written through the snapshot port and read back, with taps at 0x7FFFE, 0x7FFFF, 0x80000, 0x80001 and other edge values; a muted frame at beta 1.0 returns them rounded and saturated and leaves the entries unchanged; a random frame from that state
     - Solver tile, Tap return; design review, rounding of a saturated tap
   * - ``saturation``
     - a muted frame at beta 0xFFFFF, which saturates the factor within four updates, then a random frame from the saturated state, with every update's flag checked; then a written state in which only entry (9, 0) of phase 1, the last entry that an update rotates, lies near the bound, and a muted frame at beta for lambda = 1 - 2^-10, in which every update must report saturation, the taps return unchanged and every other entry is multiplied by beta in each update
     - Solver tile, Saturation and Schedule; design review, muted lane
   * - ``reset``
     - reset in mid-frame, entries after the regularized start, two frames, and a reset during the tap return of a third; a reset while idle; a written state with every factor entry at 6.0 and a muted frame at beta 0xFFFFF, cut by a two-cycle reset placed so that the next update would report in the first cycle that the reset reaches at the outputs; entries after the regularized start and the first frame again, with its taps and flags
     - Solver tile, Regularized start, Frame sequence and Port behaviour

Top runs
--------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - stimulus and checks
     - rule checked
   * - ``workload``
     - all eight lanes capture random frames back to back (two each, the second armed while the first streams), lane n starting n core cycles late so that every event falls on both ``clk`` phases; taps of every frame, counters, ``CAPTURE`` and ``FRAME`` flags and ``irq``; each frame fed from an ``axi_clk`` edge, and the ``CAPTURE`` event of lane 0 in the first frame and of lane 1 in the second timed on ``irq`` with its bit alone enabled, one on each ``clk`` phase; prints ``FIGURE update_cycles``
     - Interface specification, Lane operation; design review, throughput and update counters
   * - ``registers``
     - reset value of every register, field widths, byte strobes, ignored address bits, unmapped addresses including aliases of mapped ones, read-only and write-only registers, a command in an unstrobed byte, a write and read of one address together, a window word in every SRAM, ``WIN_CMD`` on SRAM 10 and 15, and a clear of the ``SNAPSHOT`` flag swept across the cycle in which it is set
     - Interface specification, AXI4-Lite slave, Register map and Where requests meet; design review, set and clear in one cycle
   * - ``core_reset``
     - ``rst_n`` alone during two tap returns, one stream and one capture; AXI-domain register during the reset; the first access after it; counters and states; snapshots of a lane saved once and of a lane saved twice are not overwritten; words presented with no arm from the reset on are ignored; ``rst_n`` in each of 12 cycles of a core-backed read, command write and window access (OKAY or SLVERR, never a hang, at least one SLVERR)
     - Interface specification, What rst_n alone does and Toggles across a reset; design review, one reset alone and repeated commands
   * - ``axi_reset``
     - a short ``axi_rst_n`` during a read, while lane 0 streams at beta for lambda = 1 - 2^-7 and lane 1 captures; the frame finishes with the beta it held and its taps match the model; registers back to reset values, ``HOLD`` set; lane 1's capture discarded; a snapshot saved once is not overwritten and a lane restarted once is not restarted again; ``axi_rst_n`` in each of 8 cycles of a command write
     - Interface specification, What axi_rst_n alone does and Toggles across a reset; design review, short AXI reset in mid-frame
   * - ``both_resets``
     - both resets during a stream, a capture and a window access; every lane idle, out of ``HOLD`` with zero counters; both resets in each of 10 cycles of an arm; ``rst_n`` in each of 8 cycles around the crossing of a ``SNAPSHOT`` event (no flag but its own). Every other run starts with both resets and then solves frames, which covers a frame after them
     - Interface specification, Resets and Resets during transfers
   * - ``snapshot``
     - lane 0 reloaded from a solved state written over the window, then a warm frame from it and a save of the result; lane 1 with a save and a restart written during a stream (the save holds the frame's result, a later save the regularized start); lane 2 with a reload then a save written during a stream (the save runs first, so the snapshot holds the frame's result); lane 4 reloaded with taps at the rounding edges, then a muted frame at beta 1.0; ``BUSY`` and ``SNAPSHOT`` flags
     - Interface specification, Snapshots and restart and Where requests meet; design review, rounding of a saturated tap
   * - ``saturation``
     - all eight lanes at once, so that every tile's saturation logic is used: muted lanes at beta 0xFFFFF and at beta for lambda = 0.5, a random lane at beta 0xFFFFF, a random and a muted lane at a normal beta; lane 5 reloaded with taps near both ends of their range so that its first updates saturate taps; ``LANE_SATURATIONS`` equal to the model's count on every lane, ``SATURATION`` flags of the saturating lanes only, ``irq``. Then every lane at beta 0xFFFFF on ten random updates and muted ones after them, cut by ``rst_n`` once every factor entry saturates in each update; counters and status after the reset, and a muted frame whose first updates must report no saturation. Then two frames with feedback only in words 0 and 1, whose first update saturates a rotation pair of phase 0 alone and of phase 1 alone. Each built frame is checked on ``LANE_SATURATIONS`` against the update count read around it and cut by ``rst_n`` after a few updates
     - Solver tile, Saturation; Interface specification, What rst_n alone does; design review, muted lane
   * - ``frames``
     - lane 0 in continuous capture with a level step between two frames, lane 7 armed with 30% gaps in valid and its second arm held; taps of both frames of each lane checked against the model, which solves each frame from its own words
     - Solver tile, Regressors and frames; design review, frame boundaries
   * - ``conflicts``
     - an abort after 100 words of a capture, words after it ignored, the next arm capturing from word 0; an arm and abort in one write; window reads of a capture SRAM during its capture (old or new word); a window access to a snapshot SRAM beside a save of another lane; a ``WIN_CMD`` write without its strobe
     - Interface specification, Lane operation, SRAM window and Where requests meet; design review, abort in mid-capture
   * - ``phases``
     - eight captures ending one core cycle apart, so that their ``CAPTURE`` events cross on both ``clk`` phases; each flag cleared on its own and not raised again; window reads of every capture SRAM while the scheduler streams from it (the captured word); the update rate of every lane over 20 updates
     - Interface specification, Clocks and SRAM window; design review, strobes across the 2:1 clocks
   * - ``lane_copies``
     - valid high in every cycle after each frame. Lane 5 with a captured frame in ready behind a save, and an ``axi_rst_n`` of 40 ``axi_clk`` cycles that starts 60, 40 and 20 core cycles before the save ends, as timed in a first pass: ``BUSY`` set before the reset and clear after it, the lane idle and disabled, no update and no tap. Lane 4 in continuous capture through a minimum ``axi_rst_n`` in its stream: idle and disabled after its hold. During their streams lane 0 disabled, lane 1 set to ``CONTINUOUS`` alone, lane 2 armed again (``ARMED`` held) and disabled, lane 3 left enabled without ``CONTINUOUS``: the copies unchanged in stream, each lane idle after its frame with the copies of the registers and no arm, no ``CAPTURE`` flag, one result of taps each, and the capture SRAM still holding the frame (words 0 to 3, every eighth word and word 255 of lane 0, words 0 to 3, every 64th word and word 255 of the others). Lane 0 then captures through an ``axi_rst_n`` of 40 ``axi_clk`` cycles: words 96 to 111, presented while the reset is low, are stored, and the lane ends idle and disabled
     - Interface specification, Control copies, Lane operation and What axi_rst_n alone does
   * - ``init_start``
     - ``rst_n`` alone with a train of ``INIT`` writes, one every 10 core cycles, across the reset and the regularized start that follows it. The reset moves by one core cycle in each of ten passes, so that a data handshake falls in every cycle from 4 before to 150 after the rise of ``rst_n``, and the run fails unless the tile it times is idle at least 10 cycles before the end of that span. Each pass saves one lane (lanes 0 to 7 in turn) and reads its 44 words: all 20 diagonal entries hold the copy of ``INIT`` that the core held when it left reset, and every other entry and tap is 0
     - Solver tile, Regularized start; Interface specification, Tile-facing behaviour and Control copies

Update period figure
~~~~~~~~~~~~~~~~~~~~

The workload run reads each lane's ``LANE_UPDATES`` until it has just stepped, waits 12,000 core cycles, and reads it again until it has just stepped. The time of each step is taken halfway between the read that saw it and the read before, so each end is known within half a read (about four core cycles). The run prints the largest ratio of cycles to updates over the eight lanes, to one decimal, as ``FIGURE update_cycles``. It also prints ``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns``, between which every tile updates without a pause.

Results
-------

The table gives the result of each run in Verilator and in the four-state simulator starting from X (seed 1). The tile rows were run at the commit that extended the tile's reset and saturation runs, and the saturation and reset runs also passed in the four-state simulator with seeds 2 and 3. The top rows are from an earlier commit, and all top runs then also passed in the four-state simulator with seeds 2 to 6 for the registers run and 2 and 3 for the others. At the commit that extended the top's saturation run, all ten top runs passed again in Verilator and in the four-state simulator (seed 1), and the saturation run also with seeds 2 and 3. Its time in the table is from that commit.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 20 28

   * - bench
     - run
     - Verilator
     - four-state
     - note
   * - tile
     - ``frames``
     - pass, 0.25 s
     - pass
     -
   * - tile
     - ``workload``
     - pass, 0.35 s
     - pass
     - 59 cycles an update
   * - tile
     - ``restart``
     - pass, 0.23 s
     - pass
     -
   * - tile
     - ``snapshot``
     - pass, 0.26 s
     - pass
     -
   * - tile
     - ``saturation``
     - pass, 0.34 s
     - pass
     -
   * - tile
     - ``reset``
     - pass, 0.50 s
     - pass
     -
   * - top
     - ``workload``
     - pass, 4.8 s
     - pass
     - ``FIGURE update_cycles 59.0``
   * - top
     - ``registers``
     - pass, 2.8 s
     - pass
     - one clear of nine in the cycle of its event
   * - top
     - ``core_reset``
     - pass, 4.4 s
     - pass
     - 6 of 12 accesses ended with SLVERR
   * - top
     - ``axi_reset``
     - pass, 2.9 s
     - pass
     -
   * - top
     - ``both_resets``
     - pass, 2.7 s
     - pass
     -
   * - top
     - ``snapshot``
     - pass, 4.7 s
     - pass
     -
   * - top
     - ``saturation``
     - pass, 4.7 s
     - pass
     - 246 to 249 saturated updates on the six saturating lanes
   * - top
     - ``frames``
     - pass, 5.9 s
     - pass
     -
   * - top
     - ``conflicts``
     - pass, 3.3 s
     - pass
     -
   * - top
     - ``phases``
     - pass
     - pass
     -
   * - top
     - ``lane_copies``
     - pass, 4.5 s
     - pass
     - save of lane 5 flagged 830 cycles after its command
   * - top
     - ``init_start``
     - pass, 4.6 s
     - pass
     - tile idle 116 cycles after ``rst_n`` rose

The times in the table are those of ``make sim-tile`` and ``make sim-top`` on a loaded machine. The sign-off bench check, which builds the benches itself, ran the ten top runs in 15 s together and the six tile runs in under 3 s, against the 40 s allowed for a bench. The ``lane_copies`` and ``init_start`` rows are from the commit that added them. There all twelve top runs of the sign-off list passed under ``make sim-top`` in 56.5 s together, and both new runs also passed with timing seeds 2 to 6 in Verilator and 2 and 3 in the four-state simulator, where ``make sim-four-state`` passed all 6 tile and 13 top runs with seed 1. In run release-1.3 the sign-off bench check passed all twelve top runs, before the capture through ``axi_rst_n`` was added to ``lane_copies``; that check was added because the mutant that inverts the hold release term of the lane control copies survived sign-off's mutant check there, and it fails on that mutant (the words stored during the reset differ from the frame in 16 of 16).

The sign-off command's bench, coverage and mutant checks were run on both levels. The gate-level check was not run. Coverage reached 99.2% of lines and 98.6% of branches at the top and 99.0% and 98.4% in the tile. The branches not reached are the saturation of cb and sb in the boundary, the scan-mode arm of the reset synchronizer, and a few arms of the tap saturation, the frame scheduler and the command decode. No input reaches the saturation of sb, because s stays below 1 in magnitude and beta below 2. The saturation of cb is reached where the rounded c comes out above 1.0 at beta 0xFFFFF, which the top's saturation run has made since it was extended.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - mutants over all modules
     - mutants in control logic
     - survivors and their likely cause
   * - tile
     - caught or equivalent, all 30
     - 15 of 20 caught (70% needed)
     - lost resets of pulse and pipeline-valid flops, a mode term with no effect outside updates, one saturation source that another always accompanies
   * - top
     - 26 of 30 caught, 2 equivalent (85% needed)
     - 17 of 20 caught (70% needed)
     - lost resets of rotator valid flops, a mode bit that only makes a regularized start store column products, a bit of the sequencer's window position whose loss is masked at the end of a frame, the stall path of a tile (the top never starves a tile), bit 13 of an update counter, and a pair saturation that never occurred alone

The five control mutants that survived in the tile were later planted by hand in a copy of the RTL and run against the tile bench in Verilator, and the reset and saturation runs were extended for them. The bench now catches three of them: the lost reset of ``st_update``, the lost reset of the second stage of a rotator's valid pipeline, and a saturation of the last entry in an update's schedule that is left out of the update's flag. A lost reset of any of the first four stages of either rotator's valid pipeline is caught in the same way, because the stale entry reports a saturation after the reset that the next frame's first update carries.

The other two cannot be seen at the tile's ports. A lost reset of the seventh stage can only store one column product in the boundary after the reset, and the read-only pass rewrites every stored product before an update reads one (a sweep of the cut reset over all 59 cycles of an update, run once outside the bench, stored such a product 22 times, and every frame after it matched the model). The mode term of the tap update's error part changes its behaviour only during a regularized start, because no update start is issued for a read-only pass. The error and scaled error that it then computes are rewritten by the next update before they are read, and its reads of the tap port change nothing.

The seven mutants that survived at the top were planted by hand in the same way, each in the one tile instance or lane that the mutant check had chosen, and all seven passed the top bench as it stood in Verilator. The saturation run was then extended, and it now catches three of them in Verilator and in the four-state simulator: a lost reset of the first stage of a rotator's valid pipeline in tile 7 and of the third stage in tile 5, because the stale stage reports a saturation after the reset that the next frame's first update carries, and a saturated rotation pair of phase 0 in tile 7 that is left out of the update's flag. Faults of the same kinds planted elsewhere were caught in the same way in the four-state simulator: lost resets of the second and fourth stages of rotator 1 in tiles 0 and 3 and of the second stage of rotator 0 in tile 6, and a saturated pair of phase 1 left out in tile 2. With twelve timing seeds each, the lost resets in tiles 5 and 7 were caught every time.

The other four still pass the extended bench in Verilator and in the four-state simulator. They cannot be seen at the top's ports, or only after a run far longer than the bench. An inverted low bit of the rotator's mode at the stage that reports column products only makes a regularized start report them, and every frame begins with a read-only pass that rewrites all stored products before an update reads one. With bit 0 of the sequencer's window position held at 0 on each step, the position stays at 4 and the sequencer does not see the last update of a frame. It then waits for a next word, which the sample unit never reports at position 255, and the frame ends on its 251st update as before. A lost stall state in the sequencer matters only when a tile waits for a word, and the top never starves a tile, because the scheduler streams only a captured frame and has priority over the window on the capture SRAM (the workload and phases runs measure 59 cycles an update on every lane). Bit 13 of a lane's update counter is first set after 8,192 updates of that lane, which is 33 frames and at least 483,000 core cycles. The soak run makes that run (see below). The sign-off mutant check has not been run on either extended bench.

Release 1.1 changed the tile's clocking and not its benches, which are kept as they were. The tile's sign-off run on the release 1.1 layout caught every mutant of the first draw (100%) and 18 of 20 control mutants (90%), and the two survivors are the same two as before: the lost reset of the seventh valid stage of a rotator and the tap update ignoring its mode during a restart. The draw also held a mutant of the new clock gating, the enable of the boundary unit's stage 8 held at 1, which the check set aside. With the gate held open the stage loads in every cycle, as every stage did in release 1.0, and no reader takes a stage's value without its valid tag, so the bench cannot see it. Such mutants of the gates' enables cost only power, which no bench checks.

Release 1.3 changed the top's lane control copies and ``INIT`` copy. Its sign-off run (run release-1.3) caught 27 of 30 of all top mutants and 18 of 20 control mutants. One survivor was new, the inverted ``hold && axi_running`` in the hold release term of the copies, and the capture through ``axi_rst_n`` in ``lane_copies`` was added for it. With that check the same draw gave 28 of 30 and 18 of 20. The survivors left are the rotator mode bit and the sequencer's window position bit described above, a held reset of the sequencer's wait for a word in the tile, and bit 13 of a lane's update counter, which only the soak run reaches.

Planted survivors
~~~~~~~~~~~~~~~~~

The survivors were then planted again, each in a copy of the RTL under ``build/mutants`` (``scripts/mutants/plant.py``; a rotator mutant in rotator 0 through its ``PHASE``, M4 in lane 3 through a renamed copy of the lane). The design itself is unchanged. Two are now killed by a run. For the others, the proof compares the mutated tile with the original at the tile's ports, because M1 and M2 also lie inside the tile, and the top reaches a tile only through its ports. The first proof uses the equivalence checker from a reset of 4 ticks (``tools/mutant_equiv.sh``: the synthesized mutant against the reference of the RTL, within a wall budget). The second uses Yosys and ABC from a start of zeros as a stand-in (``scripts/mutants/seq_equiv.sh``: a miter of the two tiles, 12 ticks of bounded search, then ``dprove``). ``make mutant-kills`` and ``make mutant-proofs`` run them. An undecided proof is not a pass. They were first run on the RTL of release 1.0.1, with a checker budget of 900 s, and the table below is the record of that run. Run mutants-1.1.1 repeated them on the RTL of release 1.1 (see below).

.. list-table:: Planted survivors on release 1.0.1
   :header-rows: 1
   :widths: 26 30 44

   * - survivor
     - test or proof
     - result
   * - T1, lost reset of stage 7 of rotator 0's valid pipeline, planted as the flop without its reset (T1h: holding its value through the reset)
     - checker, mode reset; Yosys and ABC
     - undecided. The checker ran out of its budget with no relation between the registers found (exit 2, 891 s each). ABC undecided: no difference in 12 ticks of bounded search, and ``dprove`` stopped at 1,500 s with no answer (about 1,690 s in all).
   * - T2, mode term of the tap update's error part stuck at 1
     - checker, mode reset; Yosys and ABC
     - undecided. Checker exit 2, 892 s. ABC undecided: no difference in 12 ticks of bounded search, and ``dprove`` stopped at 1,500 s with no answer (about 1,690 s in all).
   * - M1, low bit of rotator 0's mode inverted at stage 7
     - checker, mode reset; Yosys and ABC
     - undecided. Checker exit 2, 891 s. ABC undecided: no difference in 12 ticks of bounded search, and ``dprove`` stopped at 1,500 s with no answer (about 1,690 s in all).
   * - M2, bit 0 of the sequencer's window position held at 0
     - checker, mode reset; Yosys and ABC
     - undecided. Checker exit 2, 891 s. ABC undecided: no difference in 12 ticks of bounded search, and ``dprove`` stopped at 1,500 s with no answer (about 1,690 s in all).
   * - M3, the sequencer's stall state (``lead_waiting``) stuck at 0
     - tile bench, ``frames`` run: the stream stops for 177 cycles before word 120 of the second frame
     - killed at the tile's ports (the mutant hangs at word 121, 1.0 s). The RTL passes, and the update across the stall takes 157 cycles. At the top it still survives, because no top run starves a tile. No proof at the top was run (it would need lane, capture SRAM and tile together).
   * - M4, bit 13 of lane 3's ``LANE_UPDATES`` stuck at 0
     - top bench, ``soak`` run: 33 frames on every lane, 8,283 updates each
     - killed (lane 3 reads 0x5b, expected 0x205b, 146 s). The RTL passes in 129 to 138 s. The run is in ``make sim-top`` but not in ``design.json``, because sign-off allows 40 s for all runs of a bench.

On release 1.0.1 the checker proved the original equivalent to itself in 38 s. On a mutant that the ports show, ``tap_value`` resetting to 1, both proofs fail. The checker found it not equivalent (exit 1, 122 s) and ABC's bounded search found it at tick 1, in 6 minutes with the synthesis (``make mutant-proofs-bad-inputs``). The miter keeps both tiles whole (18,628 latches), which is likely why ABC does not finish. A narrower proof that cuts the datapath away was not tried. T1, T1h, T2, M1, M2 and, at the top, M3 remained survivors with no proof on release 1.0.1.

Run mutants-1.1.1
~~~~~~~~~~~~~~~~~

Run mutants-1.1.1 repeated the kills and proofs on the RTL of release 1.1, which is the RTL of commit 2107353 and was unchanged at the run's checkout, with the mutant scripts of commit 1b91f29. Every survivor still plants, each edit matching its file once. Release 1.1 put the boundary unit's pipeline stages, product store, squares and previous roots and the rotators' pair, held gain, gain rows and final gain behind clock gates, besides the factor file's entries. The formal copy that Yosys reads (``scripts/mutants/formal_copy.py``) turns every one of these registers into one that loads on the rising edge of ``clk`` when its gate's enable is high, which is what the gate does with ``scan_en`` at 0, and reads the kit cell as a stub. It counts each gate and each register block on a gated clock against a table of the numbers expected, and stops when one is missing or extra, when a gate is enabled by another signal, or when a clock other than ``clk`` is left. The copy covers functional mode only (``scan_en`` at 0, as the checker's job holds it). The gated registers start at 0 in the miter, as every register does there, where silicon powers them up unknown. Both sides of a proof get the same copy, and no survivor lies in a gated register. The checker reads the RTL and the synthesized mutant itself and does not use the copy.

``make mutant-formal-copy-bench`` builds the tile bench on the formal copy, and all six tile runs pass on it (59 cycles an update). The copy as it was for release 1.0.1, which left the new gates open, failed all six runs in one build of the same kind outside make. ``make mutant-formal-copy-bad-inputs``, which ``make mutant-proofs-bad-inputs`` runs first, shows the copy stopping on four broken copies of the RTL (stage 28 of the boundary on the free clock, a renamed gated clock in the rotator, the pair gate enabled by ``slot_valid``, and the boundary's file missing) and the bench failing all six runs on a copy with the gain rows' gates held open.

The run used ``THREADS=4`` and a build folder of its own, on a machine that others were loading at the same time.

.. list-table:: Commands of run mutants-1.1.1
   :header-rows: 1
   :widths: 34 14 52

   * - command
     - wall time
     - result
   * - ``make mutant-proofs-bad-inputs``
     - 281 s
     - the formal copy's bad inputs as above. On BAD-tap-reset the checker finds the mutant not equivalent (exit 1, 88 s) and ABC's bounded search finds it at tick 1 (133 s with the miter)
   * - ``make mutant-kills``
     - 1,176 s
     - M3 and M4 killed, most of the time spent building the top bench
   * - ``make mutant-proofs``
     - 26,478 s
     - 0 of 10 proofs passed, 10 undecided
   * - ``make mutant-formal-copy-bench``
     - 19 s
     - 6 of 6 tile runs pass on the formal copy
   * - ``make sim-tile`` and ``make sim-top`` on the RTL, the reference of the kills
     - 43 s and 1,331 s
     - 6 of 6 and 11 of 11 runs pass, the soak run in 212 s
   * - ``tools/mutant_equiv.sh`` on the original against itself, mode reset
     - 75 s
     - equivalent (exit 0, 24 s for the checker)

The checker's budget was 1,800 s. In each proof its search for a relation between the registers used up its share of the budget with none found. ABC's miter holds 18,792 latches (18,784 for M2). Its bounded search found no difference in 12 ticks, and ``dprove`` then gave no answer within the script's time-out of 3,600 s.

.. list-table:: Planted survivors on release 1.1, run mutants-1.1.1
   :header-rows: 1
   :widths: 22 26 32 20

   * - survivor
     - checker, mode reset
     - Yosys and ABC
     - result
   * - T1, lost reset of stage 7 of rotator 0's valid pipeline, the flop without its reset
     - undecided, exit 2, 1,527 s
     - undecided, ``dprove`` stopped by the time-out (status 124), 3,753 s
     - survives, no proof
   * - T1h, the same stage holding its value through the reset
     - undecided, exit 2, 1,471 s
     - undecided, ``dprove`` stopped by the time-out (status 124), 3,754 s
     - survives, no proof
   * - T2, mode term of the tap update's error part stuck at 1
     - undecided, exit 2, 1,531 s
     - undecided, ``dprove`` stopped by the time-out (status 124), 3,770 s
     - survives, no proof
   * - M1, low bit of rotator 0's mode inverted at stage 7
     - undecided, exit 2, 1,492 s
     - undecided, ``dprove`` ended at its conflict limit with "UNDECIDED" after 3,569 s (status 0), 3,730 s
     - survives, no proof
   * - M2, bit 0 of the sequencer's window position held at 0
     - undecided, exit 2, 1,430 s
     - undecided, ``dprove`` stopped by the time-out (status 124), 3,728 s
     - survives, no proof
   * - M3, the sequencer's stall state stuck at 0
     - not run
     - not run
     - killed at the tile's ports by the tile's ``frames`` run (word 121 of the second frame not taken, 2.2 s). At the top it survives, with no proof there
   * - M4, bit 13 of lane 3's ``LANE_UPDATES`` stuck at 0
     - not run
     - not run
     - killed by the top's ``soak`` run (lane 3 reads 0x5b, expected 0x205b, 233 s)

No planted mutant was proved equivalent and none was found not equivalent, so on release 1.1 T1, T1h, T2, M1 and M2 remain survivors with no proof, and M3 remains a survivor at the top, as on release 1.0.1. The miter keeps both tiles whole, which is likely why neither tool ends. No narrower proof that cuts the datapath away was tried.

Fault F1: the AXI phase flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

F1 holds the AXI domain's phase flop (``axi_tick`` in ``rls_regs``) in reset while the AXI reset is released, by inverting its reset condition. The flop then stays 0, the core takes every ``clk`` edge as one that coincides with an ``axi_clk`` edge and changes its event toggles on any edge. Each toggle still changes only once an event, and events of one kind in one lane are at least 59 ``clk`` cycles apart (one update), so by the RTL's reading no event is lost; a ``CAPTURE`` event whose word 255 appears at the pins at the ``clk`` edge between two ``axi_clk`` edges sets its ``IRQ_STATUS`` bit one ``axi_clk`` cycle early. Of the twelve runs of the sign-off list only ``workload`` fails on F1 (run mutant-f1); the others read ``IRQ_STATUS`` only after their events. ``workload`` times the ``CAPTURE`` event of lane 0 and of lane 1 on ``irq``, each with its bit alone enabled and its word 255 on a different phase, against the latency of the interface specification (Global registers). ``scripts/mutants/plant.py`` plants F1 and ``make mutant-kill-F1`` runs ``workload`` on it.

Run mutant-f1, at commit 335b686 (the bench of that commit, the RTL of release 1.3):

.. list-table:: Commands of run mutant-f1
   :header-rows: 1
   :widths: 34 14 52

   * - command
     - wall time
     - result
   * - ``make sim-top`` on the RTL
     - 241 s
     - 13 of 13 runs pass; in ``workload``, ``irq`` rises 7 ``clk`` cycles after lane 0's word 255 (edge between two ``axi_clk`` edges) and 6 after lane 1's (coinciding edge)
   * - ``workload`` on the RTL with ``+verilator+seed+2`` to ``+verilator+seed+6``
     - 10 s each
     - pass, 7 and 6 cycles in each
   * - ``workload`` in the four-state simulator, seeds 1 and 2, on the RTL and (seed 1) on F1
     - 7 s each
     - the RTL passes with 7 and 6 cycles; F1 fails, lane 0 at 5 cycles, lane 1 at 6
   * - ``make mutant-kill-F1``
     - 9.5 s for the run
     - killed: lane 0's ``irq`` rose 5 ``clk`` cycles after word 255, expected 7
   * - the other eleven runs of the sign-off list on F1's bench
     - 10 s together
     - all pass
   * - the sign-off command on the top with ``--only lock,design,bench,coverage,mutants``
     - about 14 minutes
     - SIGNOFF PARTIAL as asked, every check run passed: bench 16 of 16 items (the twelve runs of the sign-off list), coverage 99.6% of lines and 99.3% of branches, mutants 28 of 30 (93.3%) and 18 of 20 control (90%), four survivors of the kinds listed for release 1.3 above

The sign-off draw of this commit holds no mutant of ``axi_tick`` (none of its 56 drawn mutants names it), so its figures do not reflect this check.

Limits of the benches
---------------------

The order in which the 20 taps of a frame are returned is not specified, so only the set of indices is checked. Event latency is timed at ``clk`` precision only for ``CAPTURE``, in ``workload`` on lanes 0 and 1. The latencies that the interface specification gives for ``FRAME``, ``SATURATION`` and ``SNAPSHOT`` are not timed at the pins; ``SNAPSHOT`` is timed only against its own command in ``axi_clk`` edges, in the set and clear sweep. The set and clear sweep relies on ``irq`` following the status with the same latency for a set and for a clear, and runs its AXI transfers with fixed timing so that one clear meets the cycle of the event whatever the seed. Where the specification leaves an outcome free (a window write racing a capture on one word, a snapshot area accessed during a command), the benches check only that the access completes. A ready is checked never to rise before the slave has seen its valid, but not to rise at the first edge at which the slave can take the transfer, because that condition depends on the state of the other domain. A lost reset of an early stage of a rotator's valid pipeline shows only when a reset cuts an update in which entries saturate. The tile's reset run and the top's saturation run make that case. The top's cut falls at a random cycle of the update, and in the 4 idle cycles of 59 in which a rotator issues no entry such a fault of that rotator is not seen. The top's built frames are cut after a few updates, so their returned taps are not checked. The tile bench reads the snapshot port as the top does (index held for five cycles), so a tile that returns its read data later than four cycles fails, and an earlier one passes whatever its latency. The core acts on the rise of ``rst_n`` at most 7 core cycles after it, so for an ``INIT`` write whose data handshake comes 2 to 9 cycles after the rise ``init_start`` accepts the old or the new value on the diagonal, as long as all 20 entries agree. The ``lane_copies`` run places its long ``axi_rst_n`` from the length of the save measured in its first pass, and fails unless ``BUSY`` is set at a read shortly before the reset and clear at the first read after it.
