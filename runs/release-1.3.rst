Release 1.3: lane control copies, the INIT copy, and the top's clock
======================================================================

Release 1.3 mends two faults of the top's RTL and lays the top out again. A lane decided on its next capture, on a discard and on the move from ready to stream from copies of ``ENABLE`` and ``CONTINUOUS`` that were still being loaded, and the ``INIT`` copy could change while the tiles ran their regularized start after ``rst_n``. The top's clock was rebuilt on the new netlist: the tile trunk in SLVT, both register trees reached over a return wire that holds as much wire as the trunk, and a clock ECO that lifts each tile's partner registers to that tile. The lane port registers are now clocked 301.3 / 313.6 / 328.3 ps after ``clk`` at SS (release 1.2: 314.9 / 327.8 / 339.3), and the tile interface pairs stay within 20.9 ps at FF (46.2 ps), so both open items of release 1.2 are met. The tile is unchanged: the clean build below gave its final DEF bit for bit (``89cdc0d54675f73d``, the first 16 digits of the file's SHA-256). The top's final DEF is ``3907bc8fd35c931e``.

The layouts and sign-off come from commit 757cb7c, cloned into an empty folder beside the locked limits with an empty build folder: ``signoff lock``, ``make finish-top THREADS=8``, ``make clock-report-top`` and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, with ``signoff run signoff/rls_tile.toml --release`` beside it on the same build. The top's figures were then committed (b9ad937, with the pictures in cc00258), the clone brought to cc00258, and the top's ``--release`` run (SIGNOFF PASS, 30 checks), ``make -j3 handoff THREADS=3 HANDOFF_RUN=release-1.3``, ``make timing-report``, ``make power-breakdown`` and ``make clock-stages-top`` ran on the same build. One target is missed: the top's setup slack at SS is +9.6 ps against the release goal of +10 ps (``setup_margin`` in ``signoff/pending``).

RTL faults
----------

Decisions on copies still being loaded
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler decides ``start_capture = enabled && (arm_live || continuous) && !held``, ``discard = abort_detect || !enabled`` and the move from ready to stream from the core's copies of ``ENABLE`` and ``CONTINUOUS``. Those copies are not loaded during a stream or while the lane is held, and took the registers' values only at the end of the first cycle in which they might load again, the first idle cycle after a stream and the first cycle after a hold. In exactly that cycle the scheduler acted on the old values:

* a disable, or ``LANE_CTRL`` = 0x2, written during a continuous stream let a capture start in the cycle after the stream's last handshake, which stored one word in word 0 of the capture SRAM over the streamed frame before the lane went idle. A held arm followed by a disable did the same.
* ``CONTINUOUS`` cleared with ``ENABLE`` kept during a stream let one more frame be captured and solved.
* ``axi_rst_n`` during a continuous stream started a capture in the first cycle after the hold, which wrote word 0 and was then discarded.
* ``axi_rst_n`` over a captured frame waiting in ready behind a save moved the frame to stream at the edge at which the copies took the reset values, and its 20 taps reached the lane pins.

The copies are now loaded also at the edge of the stream's last handshake and at the edge that ends a hold, so the lane's decision in the following cycle is made on the registers' values. Nothing else moves: a continuous lane still starts its next capture in the cycle after the stream, and an arm of an idle lane still stores words from the third ``clk`` edge after its write data handshake.

The INIT copy during the regularized start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rls_snapshot`` loaded ``ctl_init`` from ``INIT`` in every cycle in which no restart was pending or running and no lane was held. The regularized start that every tile runs after ``rst_n`` is no pending restart there, so the copy followed a write of ``INIT`` made while the rotators wrote their diagonal entries, and a tile's diagonal could hold both values (5 of 14 write times gave a mix). The copy is now held until every tile has been idle once after reset.

Tests
~~~~~

Two runs of the top bench, in the sign-off bench list, in ``make sim-top`` and in the four-state runs. ``lane_copies`` drives each case above on its own lane with valid high in every cycle, and checks the capture SRAM through the window, ``LANE_STATUS``, the counters, the interrupt flags and that no tap returns where none is due. ``init_start`` runs a train of ``INIT`` writes across ``rst_n`` alone and the start that follows, moving the reset one cycle a pass over ten passes so that a write lands in every cycle from 4 before to 150 after the rise, and checks all 20 diagonal entries of a saved snapshot after each pass. On the RTL before the mend both runs fail, ``lane_copies`` with 13 errors covering each case and ``init_start`` in all ten passes:

.. code-block:: text

   ERROR ... cycle 2005: lane 5 status 0x07 after axi_rst_n over the end of its save (lead 60 cycles), expected 0x04
   ERROR ... cycle 16941: lane 5 returned a tap with no frame open
   ERROR ... cycle 18191: lane 3 idle after CONTINUOUS cleared in its stream: lane 3 status 0x43, expected 0x44 under mask 0xff
   ERROR ... cycle 19857: lane 0 after a disable in its stream: capture SRAM 0 differs from frame 0 in 1 of 36 words, first word 0 0x960c0fb71645a45d, frame 0 has 0xe3daa43e98f9edfb
   ERROR ... cycle 3603: init start pass 0 lane 0: 20 of 20 diagonal entries differ from 0x39000: 3b000 3ac00 3a800 3a800 ...

On the mended RTL both pass in Verilator (4.5 and 4.6 s) and in the four-state simulator, also with seeds 2 to 6 and 2 to 3. The sweep's writes come as a train, not one a reset, so the value held when the core leaves reset is always an early write of the train and never the base value. For writes that land 2 to 9 cycles after the rise the run takes either value, as long as all 20 entries agree, because the reset's latency at the pin is given as at most 7 cycles. Case D runs only its first reset time on the old RTL, since its frame then streams.

The twelve bench runs of sign-off took 56.5 s together on a loaded machine, where sign-off asks for under 40 s. The two new runs add about 9 s, and the ten before them took 39 to 42 s.

Clock of the new top
--------------------

First build
~~~~~~~~~~~

The new netlist, laid out with release 1.2's scripts (commit 28d7975), gave a different placement and routing. The router took the south-west trunk branch 274.6 um long (221.2 um in release 1.2) and the pin net of ``u_tile_0`` 75.7 um (30.4 um), down over the SRAMs and back, so that pin came 13 ps later and the ECO padded the others up to it. Release 1.2's commit rebuilt on this machine gave its final DEF bit for bit, so the difference is the netlist's. ``make hierarchy-skew`` in the functional mode failed at FF:

.. code-block:: text

   FAIL FF func u_tile_0: 282 of 282 pairs beyond 30 ps, worst +44.7 ps (u_snapshot.snap_wdata[19]$_DFF_P_/CLK to u_tile_0/snap_wdata_in[19]$_DFF_P_/CLK)
   FAIL FF func u_tile_5: 234 of 282 pairs beyond 30 ps, worst +44.7 ps (u_lane_5.u_sched.smp_data[9]$_DFFE_PP_/CLK to u_tile_5/word_data[9]$_DFF_P_/CLK)
   FAIL FF func u_tile_7: 223 of 282 pairs beyond 30 ps, worst -44.1 ps (u_tile_7/u_sample_in.word_ready$_DFF_P_/CLK to u_lane_7.u_sched.smp_valid$_DFFE_PP_/CLK)
   HIERARCHY SKEW FAIL: 8 failures over 2 corner and mode sessions

Pairs into a tile averaged +10 to +18 ps at SS and +28 to +37 ps at FF. On the routed trunk, the wire from the root to the north branches took 29.5 ps at SS and 29.5 ps at FF, and the branches' wires 20 to 50 ps at both, where the trunk's cells went from 113.7 to 65.3 ps (0.57). The register tree's root chain was made of ``BUFx2`` cells in RVT, LVT and SLVT, whose delay scales by 0.46 to 0.53.

Fix
~~~

* Every trunk buffer is an SLVT ``BUFx16f``: 24 to 31 ps at SS into 20 to 40 fF, against 29 to 37 ps in LVT, which saves about 15 ps over the three stages. The ratio of FF to SS delay of the cell rises from 0.57 to 0.61.
* The ``clk`` register tree's root is an SLVT ``BUFx16f`` that hangs from the trunk root's net 120 um up the middle channel and drives the tree back down on M6 and M7, in place of the ``BUFx4`` at the clock pin and its chain. The register tree's path then holds about 30 ps of wire, as the trunk's does, and the pairs scale from SS to FF together.
* The ``axi_clk`` tree takes the same way, with an SLVT ``BUFx16f`` at its pin and another 120 um up the channel.
* The clock ECO delays the tiles to 6 ps below the latest tile, where it took them to 6 ps below the latest top register. Then it lifts every leaf that holds registers exchanging data with a tile until their mean stands within a pad step of that tile's interface registers, which stand 10 to 12 ps after the view's earliest clock tree path in flat timing (``RLS_ECO_PARTNER_LIFT`` = 7 ps).

Attempts
~~~~~~~~

Each attempt was a full top layout on this RTL, judged by ``make clock-report-top`` (SS, min / mean / max of the lane port registers, and the FF mean) and by ``make hierarchy-skew`` on the functional mode at SS and FF alone. The layout tool's ECO slacks are in ``runs/runs.csv`` (runs clock-1 to clock-8).

.. list-table::
   :header-rows: 1
   :widths: 34 22 10 34

   * - attempt
     - lane ports, SS (ps)
     - FF mean
     - tile pairs and crossings (func)
   * - clock-1: release 1.2's scripts
     - 330.5 / 339.9 / 346.6
     - 196.4
     - SS within 29.6 ps, FF up to 44.7 ps, 8 tiles fail
   * - clock-2: SLVT trunk
     - 306.2 / 314.7 / 321.9
     - 183.8
     - not run
   * - clock-3: a return buffer at 110 or 150 um ahead of the ``BUFx4`` root
     - register tree at 342 ps, 28 ps over the tiles
     -
     - not run, too slow to follow the tiles
   * - clock-4: the register root itself 80 um up
     - 304.5 / 313.8 / 325.4
     - 197.4
     - FF up to 36.0 ps, 5 tiles fail
   * - clock-5: the register root 120 um up
     - 310.9 / 316.7 / 321.9
     - 206.8
     - SS up to 32.9 ps, FF up to 30.8 ps (``u_tile_5``, ``u_tile_7``)
   * - clock-6: and partner leaves lifted to their tile
     - 310.6 / 319.7 / 334.5
     - 208.6
     - tiles within 23.7 ps, crossings up to 28.1 ps at FF
   * - clock-7: and the ``axi_clk`` return
     - 307.7 / 317.3 / 335.1
     - 206.6
     - tiles within 24.8 ps, crossings within 21.3 ps; the latest lane port register 0.1 ps over 335
   * - clock-8: and tiles padded to the latest tile, partner leaves aimed 3 ps below their tile
     - 298.2 / 309.4 / 316.5
     - 202.5
     - tiles -27.7 to +27.8 ps at FF, crossings within 16.1 ps
   * - release: and partner leaves aimed 7 ps above the view
     - 301.3 / 313.6 / 328.3
     - 205.1
     - tiles -19.3 to +20.9 ps at FF and -14.7 to +17.6 ps at SS, crossings within 21.1 ps

Aiming the partner leaves 3 ps below their tile alone, with the tiles still padded to the latest top register, left the latest lane port register at 335.1 ps, since it lies in a leaf that follows the latest tiles. Attempts clock-2 to clock-5 were working trees of commit 28d7975, the others of commit 774659b. Attempts clock-3 to clock-5 ran at six threads and the others at eight, and clock-5 gave the same clock and ECO figures at both.

A return wire is wire delay added to the register trees, so it costs latency, which the SLVT trunk and the lower tiles paid for. Repeaters on the trunk were not tried: at about 24 ps a ``BUFx16f`` stage against about 30 ps for 160 um of these wires, the trunk's long nets are nearly its fastest form, and more stages would have added latency without a like gain in the ratio.

Latency by segment
------------------

At SS, midway between early and late, min / mean / max in ps: at the tree stage on the placement estimate and routed ahead of the clock ECO (``make clock-stages-top``), and final (``make clock-report-top``). The tile's own segment is that of its slow view at the pins' slew (22 to 34 ps): 164.8 to 166.8 ps to its interface registers and 198.6 to 200.6 ps to its latest gated registers.

.. list-table::
   :header-rows: 1
   :widths: 24 12 22 22 20

   * - sinks
     - stage
     - release 1.2
     - release 1.3
     - budget
   * - tile clock pins
     - tree stage
     - 170.2 / 176.7 / 183.1
     - 147.9 / 155.7 / 163.0
     - at most 150, within 10
   * -
     - routed
     - 142.0 / 153.0 / 162.4
     - 125.6 / 139.7 / 147.2
     -
   * -
     - final
     - 159.4 / 162.3 / 166.9
     - 141.1 / 143.6 / 147.2
     -
   * - lane port registers
     - tree stage
     - 317.9 / 324.6 / 333.1
     - 313.1 / 324.7 / 338.5
     - mean at most 320, latest at most 335
   * -
     - routed
     - 301.9 / 307.7 / 315.6
     - 294.1 / 303.9 / 319.1
     -
   * -
     - final
     - 314.9 / 327.8 / 339.3
     - 301.3 / 313.6 / 328.3
     -
   * - other ``clk`` registers
     - final
     - 315.5 / 325.9 / 338.8
     - 299.6 / 318.0 / 330.8
     - mean at most 320
   * - SRAM clock pins
     - final
     - 323.1 / 330.0 / 334.8
     - 294.3 / 317.5 / 329.6
     - registers ± 30
   * - ``axi_clk`` registers
     - final
     - 324.7 / 330.4 / 343.5
     - 307.8 / 311.1 / 316.4
     - ``clk`` mean - 10 to + 10

At FF the lane port registers stand at 193.4 / 205.1 / 217.8 ps (180.7 / 191.8 / 199.0 in release 1.2) and the tile pins at 101.4 / 109.8 / 116.2 ps. The lane port registers scale from SS to FF by 0.65, where release 1.2's scaled by 0.59, because the register trees' paths now hold wire. The eight tile pins, routed ahead of the ECO, lie 21.6 ps apart against the 10 ps target, which is missed as in release 1.2 (20.4 ps). The ECO put 0 buffers at the register tree's root, 2 at tile pins, 112 at 112 top leaves, 73 at 73 leaves of tile partner registers and 23 at SRAMs. Every SRAM stands within 18.4 ps of its registers' mean (``u_cap_ram_5`` 18.4 ps early, where the ECO's aim was held down by the bound of its read setup at SS or its write hold at FF), and the hold repair put 247 buffers on SRAM inputs (277 in release 1.2).

Skew across the hierarchy
-------------------------

``make hierarchy-skew`` passed in all six corner and mode sessions, with the tile pairs within -14.7 to +17.6 ps at SS and -19.3 to +20.9 ps at FF, and the crossings within -21.0 to +21.1 ps at SS and -15.3 to +15.1 ps at FF (release 1.2: 46.2 ps at FF).

.. code-block:: text

   FF func: 14067 pairs, 72 ends at ports or cells that are no registers left out
   group           pairs   min ps   max ps  mean ps   over  in mean out mean
   u_tile_1          282    -16.3     17.8     -0.9      0      9.5    -11.0
   u_tile_3          282    -17.1     19.1     -0.6      0     10.2    -10.9
   u_tile_5          282    -18.6     20.9     -0.0      0      9.5     -9.1
   u_tile_7          282    -19.3     18.3     -1.2      0      8.3    -10.3
   clk>axi_clk       881    -15.3      8.6     -4.3      0
   axi_clk>clk     10930     -9.8     15.1      0.8      0
   HIERARCHY SKEW PASS: every pair within 30 ps in 6 corner and mode sessions

Flat timing passed in all six sessions: setup +16.3 ps at SS and hold +9.2 ps at FF (release 1.2: +16.3 and +5.9 ps), with no register unclocked and no endpoint unconstrained. On paths through the tile ports the worst setup is +23.2 ps at SS (``u_tile_7``) and the worst hold +32.2 ps at FF.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rls_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rls_solver: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rls_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults    (--release)
   SIGNOFF PASS rls_solver: 30 passed; not applicable: frozen, antenna, rebuilt, faults    (--release, at cc00258)

The lock check passed in every run, and the goals passed in each level's ``goals`` check (the tile's power 17.54 mW against at most 20.5 mW, the block's 192.21 mW against at most 211 mW, the die 141,689 um2 against 145,000 um2, 59 update cycles). The top's setup slack is +9.6 ps at SS, on ``u_tile_7/snap_rdata[19]`` to ``u_snapshot.pack[59]`` in the functional and capture modes, and its hold slack +9.1 ps at FF (release 1.2: +12.6 and +5.5 ps). The path runs from the north-east tile to the snapshot engine in the band, about 700 ps of data through eight buffers and the engine's slot mux. The layout tool's ECO reads it at about +21 ps, so its repair, aimed at +15 ps, leaves it. An ECO aimed at +25 ps gave the same ECO slack, and partner leaves aimed 10 ps above the view gave +9.6 ps in ``signoff run --only slack``, so the goal of +10 ps stays open with this figure (``setup_margin``). The tile's figures are release 1.2's.

The project's checks in the same ``make signoff``, which ended without an error:

.. code-block:: text

   SCAN SHIFT PASS rls_tile: 4 of 4 chains shift, 9473 of 9473 flops on chains
   SCAN SHIFT PASS rls_solver: 36 of 36 chains shift, 3498 of 3498 flops on chains, 75784 more in the tiles
   XPROP PASS rls_tile: 7 control outputs known in all 399 cycles from cycle 2 after reset
   XPROP PASS rls_solver: 10 control outputs known in all 391 cycles from cycle 10 after reset
   SLVT PASS block (rls_solver and 8 tiles): 7.0% SLVT (28767 of 413098 cells; LVT 141495, RVT 242836; limit 28%)
   ir_report: every rail of every tile instance and of the top within 3.0% at 1.25 x peak
   FLAT TIMING PASS: setup and hold met in 6 corner and mode sessions
   HIERARCHY SKEW PASS: every pair within 30 ps in 6 corner and mode sessions

The drop report's worst instance is ``u_tile_3`` at 1.55% on VSS, as in release 1.2. The top has 8 more flops than release 1.2 (3,498 on its chains), the reset-start flags of the snapshot engine.

Hand-off
--------

Once the top's figures were committed, ``make -j3 handoff THREADS=3 HANDOFF_THREADS=3 HANDOFF_RUN=release-1.3`` ran on the same build and wrote the views of both levels from the signed-off databases, without laying anything out:

.. code-block:: text

   rls_tile: SIGNOFF PASS on build/rls_tile/final.def (89cdc0d54675), the DEF of the handed-off database
   rls_solver: SIGNOFF PASS on build/rls_solver/final.def (3907bc8fd35c), the DEF of the handed-off database
   HAND-OFF SDC PASS: every port group within 0.5 ps of the project's constraints, in build/handoff/sdc_check.csv.partial
   manifest: 38 views of run release-1.3 at cc00258, in build/handoff/manifest.csv

Commit cc00258 adds the recorded figures and the pictures to 757cb7c, and changes no source of the layouts.

``make timing-report`` then timed both levels in every mode at SS and FF in OpenROAD's timer on the hand-off netlists and sign-off's parasitics: tile +22.5 ps setup at SS and +8.7 ps hold at FF, top +9.6 ps and +9.1 ps, equal to sign-off, with no register unclocked and no endpoint unconstrained in any of its 66 counts. ``make power-breakdown`` on sign-off's netlists, parasitics and activity at TT gives the top's clock tree buffers and inverters 2.99 mW (2.80 mW in release 1.2, budget 3.28 mW), the trunk's 13 SLVT ``BUFx16f``, the three buffers of the return wires and 210 delay buffers from the ECO among them, and the tile's 2.90 mW as before.

A mutant found after the release run
------------------------------------

Sign-off's mutant check on the top passed (90% of all drawn mutants caught, 90% of the control ones) but left alive, among others, the mutant that inverts ``hold && axi_running`` in the hold release term of the new copy load. That mutant loads the copies during an AXI reset and so discards a capture in progress at once, where the interface chapter has it go on and be discarded when the copies are next loaded. ``lane_copies`` now lets lane 0 capture through an ``axi_rst_n`` of 40 ``axi_clk`` cycles and reads back the words presented while the reset is low (commit 526fe45). On the RTL the run passes. On a copy of the RTL with that mutation, in every lane since the lanes share the module, it fails:

.. code-block:: text

   ERROR 22007384 ps cycle 23117: lane 4 after its stream: capture SRAM 4 differs from frame 0 in 1 of 8 words, first word 0 0xf9493c9b1d662b30, frame 0 has 0x2be2660c0ec84834
   ERROR 24227448 ps cycle 25449: lane 0 capture through axi_rst_n: 16 of 16 words stored during the reset differ from frame 0
   BENCH FAIL (2 errors)

``signoff run signoff/rls_solver.toml --only design,bench,coverage,mutants`` at commit 526fe45 then caught it, with the same draw: 28 of 30 of all mutants (93.3%, 90% before) and 18 of 20 control mutants (90%), the bench's 16 items passed, and coverage stayed at 99.6% of lines and 99.3% of branches. The survivors are three in the tile's code (``rls_rotator.sv:80``, ``rls_sequencer.sv:156`` and ``rls_sequencer.sv:125``) and bit 13 of the update counter, which the top's soak run reaches. The release run's other checks do not read the bench, and the gate-level check was not run again with the added check.

Not run
-------

The tile is release 1.2's, and its own figures, views and checks are unchanged. ``make timer-compare`` was not run on this build. The mutant proofs were not run again: the top's mutants passed sign-off's check in the release run and in CI, and the hand-planted mutants and proofs concern the tile. The bad-input targets of the timing report, the hand-off and the flat timing, and ``make chain-ends``, were not run on this build. ``make clock-stages-top`` is a report of latencies, which judges nothing. The SRAM clock gates (design review, rows P9 to P15) were not built.

CI: a clean clone of commit 757cb7c ran ``.ci/run`` with an empty home folder and passed 18 of 18 steps in 24 minutes, and a clean clone of commit 227270a, with the added bench check and the records, passed 18 of 18 in 20 minutes.
