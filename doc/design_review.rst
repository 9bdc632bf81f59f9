Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it. Each row gives the failing case, its severity, the fix taken into the specification (or the reason for none), and the test or run that covers it. A second reading of the plan added the rows marked R2. Rows marked F come from a one-reader review of the floorplan on the new outlines (tile 121.824 x 97.2 um, top 532.224 x 266.22 um), against the requirements, the floorplan chapter of the specification, the integration notes and the run records. Where the covering test or run is not in place yet, or fails, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Taps updated through the rotator ports need 130 accesses a port pair an update, against 2 x 59 = 118 slots at P = 2, so an update takes at least 65 cycles.
     - serious
     - The 20 tap entries have a read and write path of their own, shared by the tap update, tap return and snapshots.
     - Schedule check of the reference model (``make model``); ``FIGURE update_cycles`` of the top's workload run.
   * - 2
     - Frames are separate captures far apart in time, so regressors that span two frames, and a first update without a matrix-vector product, give wrong taps.
     - serious
     - The first five words of a frame only fill the delay line (251 updates a frame), and a read-only pass forms the product before the first update of a frame and after a reset or reload.
     - Level step between frames in the top bench, checked against the model, which solves each frame alone; update count per frame.
   * - 3
     - One-cycle strobes crossing between the 2:1 clocks are missed or seen twice, and a set and clear in one cycle has no defined winner.
     - serious
     - Only levels and toggles cross. Core events are sticky flags or counters read as levels, AXI commands are toggles, the core samples an AXI-domain toggle to know the phase, and set wins over clear.
     - Top bench runs that make each event and command on both clock phases, and a set and clear of an interrupt bit in one cycle.
   * - 4
     - Taking the outside divider's delay as zero leaves about 300 ps of hold to repair on every crossing bit once the trees are built.
     - serious
     - A pin skew window of 40 ps either way is added to the uncertainty between the two clocks (a source latency on the generated clock would replace the measured one), and the ``axi_clk`` tree is built to the latency of the top's ``clk`` flops.
     - Timing in every mode at SS and FF (run top-signoff-2 passes). ``make hierarchy-skew`` judges the crossing pairs in every mode at SS and FF (run release-1.3).
   * - 5
     - The throughput goal of 59 cycles holds only at P = 2.
     - serious
     - The goal is derived again from 110/P + 4 if P moves.
     - Trial synthesis record in the run table, with the cell count at each P tried.
   * - 6
     - A window read accepted just before ``rst_n`` hangs the bus, and ``axi_rst_n`` alone changes the forgetting factor in mid-update.
     - serious
     - The core keeps copies of the lane controls loaded at safe points, core-backed addresses are held off during ``rst_n`` and an accepted one ends with SLVERR, and the core drops responses during ``axi_rst_n``. The forgetting factor is loaded while the tile is idle between frames, because the boundary forms the next update's rotation pairs during the current one and beta must not change inside a frame.
     - Top bench runs with each reset alone during window accesses and in mid-update, and an access in the first cycle after each reset.
   * - 7
     - Flops across the die leave an asynchronously asserted reset on different edges, so a snapshot address can reset while its write enable does not.
     - serious
     - Both edges of each reset are synchronized by plain flops and distributed as a timed path in stages of equal depth, and SRAM chip enable is held low in reset.
     - Timing of the reset distribution, and bench resets at the minimum length from a random start state.
   * - 8
     - Rounding the largest positive tap to 18 bits wraps it to the most negative value.
     - serious
     - Tap return rounds first and then saturates.
     - Model and bench vectors at 0x7FFFE, 0x7FFFF, 0x80000 and 0x80001.
   * - 9
     - A tile IR run fed at every M6 pin hides the drop between the landing points of the top's stacks.
     - serious
     - The top's M8 pitch is twice the tile's M6 pitch, and the tile's run is fed only at the landing points. The stacks leave M7 tracks free, and their drop counts in the top's share.
     - Tile and top IR runs (tile-signoff-3: 0.382% worst, top-signoff-2: 1.11%), and the per-instance drop report at 1.25 times peak (1.86% worst).
   * - 10
     - A tile tested only where it stands would be simulated at gate level as eight copies, beyond the machine.
     - serious
     - The tile has a bench of its own, with a sustained run for its power.
     - ``rls_tile_tb`` and the tile's gate-level simulation in sign-off (tile-signoff-3 passes).
   * - 11
     - Both phases built the same regressor, so both factors stayed equal.
     - minor
     - Each phase's window ends at its own feedback sample.
     - Model check that the two factors differ on uncorrelated data.
   * - 12
     - A 10 ns ``axi_clk`` in shift mode cannot come from a divide by 2.
     - minor
     - In shift mode the tester drives both clocks at 10 ns, in phase, with the outside divider bypassed.
     - Shift-mode timing and the scan shift simulation.
   * - 13
     - A planned size of twice the estimate lets the size check pass at three times the estimate.
     - minor
     - None. The planned size is a ceiling, and the cell count is held to the estimate by the choice of P.
     - Trial synthesis record.
   * - 14
     - A muted lane with a forgetting factor below 1 grows the inverse factor until it saturates.
     - minor
     - The specification states the tile's behaviour, and saturations are counted.
     - Muted-lane case in both benches.
   * - 15
     - Update counters read at arbitrary times err by one update at each end of an interval.
     - minor
     - The workload run reads each counter until it has just stepped at both ends.
     - Top workload run.
   * - 16
     - The clock plan's 150 ps early branch for the lane port registers cannot stand, because the port budgets count from the block's mean clock arrival and sign-off holds port registers within 30 ps of it.
     - serious
     - The lane port registers stay on the balanced tree, and the open item states their insertion delay at SS and FF and the chip-side cost of balancing to it. From release 1.2 the block's insertion delay is shortened instead, by a matched trunk to the tile clock pins (floorplan chapter, Clock plan).
     - Sign-off clocks group on the release layout (release-1.0, 24 of 24 items), ``make clock-report-top`` and ``make timing-report``. Release 1.3: 301.3 / 313.6 / 328.3 ps at SS (release-1.3, ``make clock-report-top``), 314.9 / 327.8 / 339.3 ps in release 1.2.
   * - 17
     - On the shorter band of the new outline, the control region's floor at core bottom + 15 um lies above the SRAM bottoms, so the region is inverted.
     - serious
     - The region runs from the lane register strip to the band top, west of the first capture SRAM's pin strip, and is sized to its named cells at 25% fill. The script stops the flow if it is inverted or does not fit.
     - Floorplan of top-route-11 and -14: 14.958 x 51.46 um, 530 named cells, and ``make check-floorplan``.
   * - 18
     - On the new landings the tile's drop may come near its 0.5% share.
     - moderate
     - The tile's IR ran on the new landings before the rest of the layout work.
     - tile-ir-1: 0.341% (2.39 mV).
   * - R2.1
     - After a reset of one domain alone, a toggle request and its last-seen copy disagree, so the core repeats an old command (for example a snapshot save that overwrites a good snapshot).
     - serious
     - While either domain is in reset, each toggle receiver loads its last-seen copy without acting, and detection resumes once both domains have left reset.
     - Top bench, each reset alone after odd and even numbers of requests.
   * - R2.2
     - A balanced tree that clocks the lane port registers at the tiles' insertion delay leaves too little of the 332 ps inside the block for the lane outputs.
     - serious
     - See the clock plan in the floorplan section of the specification.
     - Clock latency of the lane port registers on the routed top of the new outline: 365.9 / 373.0 / 385.6 ps at SS (top-route-14, ``make clock-report-top``). The case holds: the lane outputs cannot meet the clock plan's budget, and the chip balances its lane DSP to the block's insertion delay, whose cost the integration notes give. Release 1.2 brings that delay from a mean of 391.5 ps to 327.8 ps at SS (release-1.2), above the 320 ps set for it, and ``lane_port_clock_latency`` stays open with that figure.
   * - R2.3
     - A capture cut short by a DAC retrain cannot be abandoned and mixes old and new samples in one frame.
     - serious
     - Disable or abort takes effect at once during a capture, discards the partial frame, and the next arm starts at word 0.
     - Top bench, valid stopped in mid-frame, then abort and a new capture.
   * - R2.4
     - The top's IR run without the tiles' current at each stack landing can pass both shares and still break the 3% limit.
     - serious
     - The top's IR estimate draws at each landing of all eight instances the current that enters the tile there in the tile's own workload IR run, and checks the sum against the tile's power.
     - Top IR estimate top-ir-2 (landings from 3.0 to 149.5 uA, worst instance 1.18% at 1.25 times peak) and the per-instance drop report on the top's sign-off run.
   * - R2.5
     - During an AXI reset alone, the running frame could take the reset value of the forgetting factor.
     - serious
     - An AXI reset blocks every control load, the forgetting factor included, until the lane's current frame ends.
     - Top bench, a short ``axi_rst_n`` in mid-frame with a forgetting factor unlike its reset value.
   * - F1
     - On the new outline 55 bumps (28 VDD, 27 VSS) feed the block where 72 did, and the tile draws 22.8 mW against 22.2 mW, so each bump feeds about 1.34 times as much tile current as before. Every corner bump of the array is VDD, so the north-west corner of ``u_tile_1`` and the north-east corner of ``u_tile_7`` lie about 63 um from their nearest VSS bump and 31 um from a VDD bump. VSS also has fewer landings a tile (396 against 414) and was already the worse rail on the old outline (1.86% at 1.25 times peak in ``u_tile_5``, top-signoff-3). No IR run of the top has been made on the new outline, and the landing currents and drop maps in the floorplan chapter are still those of the previous outline (416 landings a net, tile-signoff-4 and top-signoff-3).
     - serious
     - The top's estimate ran on the new outline with the landing currents of the tile's sign-off run (top-ir-3), and the release run's figures replaced the chapter's landing currents and maps. VSS stays within its share, so the grid was not made denser.
     - Per-instance drop report of release-1.0 (``make ir-report``): worst instance 1.96% on VSS (``u_tile_3``) and 1.50% on VDD (``u_tile_5``) at 1.25 times peak, the tile's own drop 0.43% and 0.37%. The floorplan chapter's figures and maps are those of release-1.0 and top-ir-3. The grid was not changed.
   * - F2
     - The per-instance drop report of the release run adds the tile's worst drop to the top's drop at each instance, and the top's sign-off IR run gives each tile instance one row of its voltage file. The top's part is therefore read at one point of the instance, not at the worst of its 414 VDD and 396 VSS landings. Neither tile pitch (129.6 and 108 um) is a multiple of the 50 um bump pitch, so every instance sits differently over the bumps and the top's drop varies over its landings. On the old outline the sign-off figures at the tiles (6.77 to 7.76 mV) were not compared with the estimate at the landings (top-ir-2).
     - moderate
     - The two were compared once on the release build and the result is stated in the floorplan chapter. The report itself still reads the sign-off row alone.
     - top-ir-3 on the release build: the sign-off row is the larger in 13 of 16 instance rails, by up to 4.68 mV. Where the estimate is larger (VDD in ``u_tile_0``, ``u_tile_1`` and ``u_tile_7``, by at most 0.79 mV), both levels together give at most 1.12% at 1.25 times peak.
   * - F3
     - The clock plan drives each SRAM from a node about 60 ps ahead of the registers, because its 55 ps hold time (with the 10% derate) would otherwise need hold buffers on all of its 74 inputs, and its 5 um pin strip holds about five a pin. After the clock ECO the SRAM clock pins lie at 286.4 to 446.4 ps at SS, against 366.3 to 388.9 ps at the other ``clk`` registers (top-route-14, ``make clock-report-top``), because the ECO's delay buffers sit ahead of the leaves from which several SRAM buffers hang. The latest SRAM is clocked 57.5 ps after the latest register, so its inputs need hold delay for that skew as well as for its hold time, and the margin rests on the typical-only SRAM view.
     - minor
     - The tree stage counted 20 ps for each SRAM's buffer and its wire, which take 65 to 80 ps at SS, so nine SRAMs were 5 to 79 ps late on the tree's estimate and the repairs gave them 1,078 hold buffers on 479 pins. Three of them hung on leaves that the ECO then delayed. The clock ECO now takes each SRAM after the leaves and brings it to the mean latency of the registers that it exchanges data with, by delay buffers ahead of its ``BUFx4``, within the margins of its write setup, read setup and write hold. No lead is kept, because the write paths lose setup first (a 60 ps lead gave -196.3 ps). Six SRAMs are within 3.6 ps of their registers at SS. ``u_cap_ram_3``, ``u_cap_ram_5``, ``u_cap_ram_6`` and ``u_snap_ram_1`` stay 26.1 to 69.8 ps late as scheduled skew for their write paths, whose worst setup slack would go from +39.0 to +43.7 ps down to -29.3 to +17.6 ps without it. A change at the tree stage, which would also take off their hold buffers, did not close setup in two trials and stays open.
     - top-sramclock-1, the ECO on the routed top of release-1.0: SRAM clock pins at 371.0 to 445.9 ps at SS against 366.1 to 388.7 ps at the other ``clk`` registers, the worst SRAM path +39.0 ps at SS (was +15.9 ps), 1,102 hold buffers on SRAM pins, and the level at +16.0 ps of setup and +9.0 ps of hold in every mode at SS and FF in the layout tool, with the SRAM paths as estimates. ``make clock-report-top`` lists each SRAM against its registers. The sign-off command has not run on this layout.
   * - F4
     - The routed tile fills 68.5% of its core (7,786.3 of 11,372.9 um2, tile-route-8), so 61 um2 of added cells (0.54 points) takes it above the 69% that the floorplan check allows. On the same outline the clock tree settings of tile-route-6 gave 69.2%. A later tile change, such as the hold repair of an ECO, can therefore fail the check, and the outline can widen by at most 11 sites (0.594 um) before the tile passes its die-area goal of 11,900 um2.
     - minor
     - None now, because the tile is signed off on this outline (tile-signoff-6). A change that crosses 69% would need the wider outline, with new layouts of both levels and a new tile IR run.
     - ``make check-floorplan`` on the routed tile of tile-route-8 (68.5%, 19 of 19 checks).
   * - F5
     - The AXI4-Lite interface is to be on the west edge, but its clock ``axi_clk`` enters at the middle of the south edge (x = 266.220 um), 266 um from the AXI pins, while ``axi_rst_n`` and the AXI channels stay on the west edge. The chip must bring the AXI clock to the middle of the south edge, away from the rest of the interface.
     - minor
     - None in the layout, because both clocks must enter side by side to hold the 40 ps window between them, and ``clk`` enters at the middle so that its tree reaches the tiles and the lane port registers from the centre. The pin section of the floorplan chapter and the integration notes state this departure and its reason.
     - ``make check-floorplan`` holds both clock pins at the middle of the south edge (54 of 54 checks on the placement of top-route-11), and the integration notes give their positions. Crossing register pairs are within 17.1 ps at SS (flat-timing-11).

Release 1.1 power changes
-------------------------

Two changes proposed for release 1.1 alter the clock structure, so they had a one-reader review before their RTL, against the requirements, the Tile, Scan and Power sections of the specification, the floorplan chapter and the run records release-1.0-power and top-sramclock-1. Rows P1 to P8 cover clock gates on the registers of the boundary unit and the rotators, each opened by the load enable or valid tag that its registers already have. Rows P9 to P15 cover a clock gate in each SRAM's clock branch at the top, opened by the SRAM's chip enable. Where a case was worked through without a fault, the row says what was checked. Figures from power-attempt-1 rest on placement and on a simulation of the placed netlist. Release 1.1 builds the tile's gates of rows P1 to P8. The SRAM gates of rows P9 to P15 are not built, because the tile's gates alone bring the block under its goal (run release-1.1).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A register with a synchronous reset behind a gate misses its reset. The boundary's valid tags, ``root_valid`` and ``coef_valid``, and the rotator's ``write_enable``, ``saturated``, ``sum_valid`` and ``gain_valid`` are cleared by ``rst_n`` at a clock edge. The gates are opened by the valid tags, which reset holds low, so a gated ``write_enable`` would keep its power-up value through reset and could write a factor entry in the first cycle after it.
     - serious
     - Every register with a reset stays on the free clock. Only registers without a reset, whose value is read under a valid tag, go behind gates, and no gate has to be opened by reset.
     - Tile bench runs on the changed RTL (power-attempt-1, all six pass, the reset run included) and the four-state check of the tile's control outputs after reset (passes).
   * - P2
     - A gated register keeps its old value in cycles in which the free-running one loaded invalid data, so any reader that uses it without its tag sees another value. Worked through: the rotation pair is loaded only on a diagonal slot, where the rotator's assertion requires ``coef_valid``. The tap update reads the root of column 0 only under ``root_valid``. The squares and the previous root and shift are loaded and read under ``valid[5]`` and ``valid[24]``. The local copies of beta load with the stage that reads them, and beta does not change inside a frame. No reader was found that takes a value outside its tag. The rotator's accumulator adds a product in every cycle and is not gated.
     - none found
     - None needed. The gated registers power up unknown and stay so until their first load, where the free-running ones could take defined values during reset, so every control output must still be known after reset.
     - Tile bench runs with the rotator's assertions, and the four-state check of the tile's control outputs after reset, which passes on the change (power-attempt-1).
   * - P3
     - The read-rotate-write loop of a factor entry must close within 7 cycles (6 in the schedule of the Tile section). Worked through: a gate adds no register stage. The loop's registers (the factor file's read register, rotator stages 1 to 4, ``write_enable``, ``write_index`` and ``write_data``) are not gated, because the rotators' tags are high in 92.6% of the workload's cycles. The rotation pair loads in the same cycle as before, and the gain recurrence (read in slot t, written at the end of t+3) passes a gate per gain row whose enable is decoded from the stage 3 tags in that cycle.
     - none found
     - None needed.
     - Tile workload run on the changed RTL (``FIGURE update_cycles`` 59, power-attempt-1).
   * - P4
     - The gates are clocked one tree level ahead of their registers, so their enable paths lose that insertion delay against register paths, and the shift lines of the boundary (about 1,100 bits that pass from one stage to the next without logic) now run between registers under different gates. Worked through: every enable is one tag register or a compare of tags (row, column, phase) with no more than three levels of logic. The factor file's 130 gates already sit in the same tree, which is built within 20 ps of skew, and none of the gated registers is a port register, so the skew check at the port registers is not affected.
     - none found
     - None at placement. The clock gating checks and the hold buffers on the shift lines appear only after the tree and must be read there.
     - Placed timing of power-attempt-1 (+20.7 ps with ideal clocks, against +22.1 ps for release 1.0). The tree, routing and sign-off of the change have not run.
   * - P5
     - The tile fills 68.5% of its core against the 69% that the floorplan check allows (F4), and 76 gates are added.
     - none found
     - None needed. The gates take the place of the load multiplexers of 1,314 register bits that had an enable (the product store, squares, previous roots, rotation pairs, gain rows and final gain), so synthesis gives 113 um2 less than release 1.0.
     - power-attempt-1: placed cell area 7,576.2 against 7,702.2 um2 (66.6% against 67.7% of the core).
   * - P6
     - Gating the rows of a register that had a load enable takes away its multiplexer, so the logic ahead of it drives every row directly. In the rotator the last bit of the gain sum then drives the ten gain rows and the final gain, and synthesis of power-attempt-1 ended at -156.7 ps against -114.5 ps for release 1.0. Placement repair resized 12,074 cells against 88, and the placed tile holds 13.83% SLVT cells against 10.56%, above the 12.3% of release 1.0.
     - serious
     - The new gain is registered once in ``gain_held`` and written to its row from there a cycle later, and a read of that row in the same cycle takes ``gain_held``, so the recurrence keeps its four slots and the gain sum drives two registers. Synthesis then ends at -96.9 ps and placement repair resizes 26 cells.
     - power-attempt-1 (failed on the Vt share at placement) and release-1.1 (fixed, tile bench 6 of 6 with 59 cycles an update).
   * - P7
     - Shift must clock every flop. Worked through: each new gate is an instance of the clock gate wrapper with its test enable on ``scan_en``, as in the factor file, so shift opens it. In capture the gates follow their enables, which come from scan flops. The scan stitching traces a flop's clock through a gate to the clock port, so chains stay on ``clk``. A gate inferred by synthesis instead of the wrapper would leave its test enable to synthesis, and the synthesis script bars the kit's gate cells so that every gate comes from the wrapper.
     - none found
     - None needed, provided the gates stay in the RTL as wrappers.
     - Scan shift simulation through every chain, not run on the change.
   * - P8
     - The equivalence check must pair gated registers on both sides. Worked through: the gates are wrapper instances in the RTL, kept by synthesis like the factor file's, so the check compares the same gated clocks in the RTL and the netlist and needs no hints of inferred gates.
     - none found
     - None needed.
     - The synthesized netlist of power-attempt-1 holds 206 gates (130 + 76). The equivalence check has not run on it.
   * - P9
     - A gate latches the chip enable at its own clock pin, which lies ahead of the SRAM's clock pin by the gate's delay, the SRAM's buffer stage (65 to 80 ps at SS, top-sramclock-1) and any delay buffers of the clock ECO behind it. The chip enable is formed combinationally in the frame scheduler and the snapshot engine, and its worst setup slack at the SRAM in release-1.0 at SS is +46.8 ps (``u_snap_ram_1`` from ``u_window.busy``) and +71.9 ps (``u_cap_ram_7``). The enable of ``u_snap_ram_1`` would therefore miss the gate by about 18 ps or more (the gate's enable setup at SS is 41 to 54 ps against the SRAM's 50 ps), and ``u_snap_ram_1`` is one of the four SRAMs that the ECO holds 26.1 to 69.8 ps late for their write paths. A later reading of the kit's tables on the routed top of release 1.0.1 corrects the setup figure: 41 to 54 ps is the falling enable, and the rising enable, which opens the gate, needs 64 to 80 ps at SS. The enable of ``u_snap_ram_1`` would then miss by about 24 ps wherever the gate stands, and that of ``u_cap_ram_7`` would close only with the gate after its delay buffers.
     - serious
     - The gate's enable must come from a register. Either each request is decided one cycle earlier and the chip enable registered, or the gate stands after the delay buffers at the SRAM's pin and the clock ECO counts it in the branch, with the enable paths timed against it. Both change the clock ECO, and the first also the frame scheduler and the snapshot engine with their tests.
     - Not built in release 1.1, since the tile's gates alone bring the block within its power goal. Timing estimated from the kit's tables on release 1.0.1 only.
   * - P10
     - A gate in the branch delays the SRAM's clock pin by its own delay (about 20 to 45 ps at SS for the kit's smallest gate). The six SRAMs that the clock ECO brought within 3.6 ps of their registers have no lead left to absorb it, so each of their 74 inputs needs that much more hold delay, on top of the 55 ps hold time that already takes 1,102 hold buffers in pin strips of about five buffers a pin (F3).
     - moderate
     - The clock ECO balances each SRAM with its gate in the branch, taking the gate's delay off the delay buffers ahead of it, and the branch of an SRAM without delay buffers is shortened by the gate's delay.
     - Not run. Hold buffer count on SRAM pins after the clock ECO (``make clock-report-top``).
   * - P11
     - An SRAM read whose data must stay valid while its clock is stopped. Worked through: the frame scheduler takes the read word in the cycle after the read (``read_wait``), the window in the cycle of its acknowledge, which follows the access, and the snapshot engine in its load wait state after the read. No reader holds off past the next clock edge, and the view's model holds its read port in cycles without chip enable, so the read port shows the same word with the clock stopped as with it running.
     - none found
     - None needed. This rests on the abstract SRAM view, which does not describe the macro with a stopped clock beyond its model.
     - Top bench runs (workload, snapshot, registers) on the change, not run.
   * - P12
     - Reset with a gated SRAM clock. Worked through: the chip enable is held low while each SRAM's domain is in reset, so the gate stays shut and no access can start. The gate's latch has no reset and is transparent while the clock is low, so it holds the chip enable from the first low phase of the clock. In a four-state run the gate output is unknown before the first clock while the chip enable is already low, so the model writes nothing. A reset of one domain alone changes only the chip enable, which the gate follows.
     - none found
     - None needed.
     - Top bench reset runs and the four-state run on the change, not run.
   * - P13
     - Shift with a gated SRAM clock. With its test enable on ``scan_en``, as the Scan section requires of every gate, the gate passes the shift clock, and the SRAM can be written from the chip and write enables of flops that are shifting. The free clock of release 1.0 does the same, so the change adds no fault, and SRAM contents are not kept across scan in either release.
     - none found
     - None needed.
     - Scan shift simulation of the top, not run on the change.
   * - P14
     - The equivalence check compares each SRAM at its pins. Worked through: the gate sits in the SRAM wrapper in the RTL, so both sides show the gated clock at the macro's clock pin, and the chip enable still reaches the macro.
     - none found
     - None needed.
     - Not run.
   * - P15
     - The saving is the view's. The SRAM view charges 1.345 pJ on every clock edge whatever the chip enable (release-1.0-power), so gating removes 27.5 mW of the block's 28.3 mW by the view. If the kit's macro charges a disabled cycle less, the real saving is smaller, and the 15.0 mW that sign-off adds for IR (1.5 mW a macro) is not changed by the design.
     - minor
     - None. The run records give the saving as an estimate on the abstract view.
     - release-1.0-power.
