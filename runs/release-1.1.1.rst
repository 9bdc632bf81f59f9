release-1.1.1: the hand-off of release 1.1 completed
====================================================

Release 1.1.1 is a patch release of release 1.1. Its RTL, testbenches and test cases, outlines, pins, bumps, grid, clocks, modes, port budgets, uncertainty and OCV are release 1.1's, and so are its layouts: the clean build below gave the same final DEFs bit for bit (tile ``89cdc0d54675f73d``, top ``58d58faf240791d7``, the first 16 digits of each file's SHA-256, equal to release 1.1's). It changes the shift-mode constraints of both levels, which release 1.1's hand-off check had failed on, and the project's timing scripts, and runs what release 1.1 left unrun.

The layouts and sign-off come from commit 43d381d, cloned into an empty folder beside the locked limits with an empty build folder: ``signoff lock``, ``make finish-top THREADS=8`` and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. The clone was then fast-forwarded to commit 7d11211, which changes the timing reports' scripts and documents and no input of a layout (the layout files were listed before the hand-off and after the last target, and were the same), and ran ``make -j3 handoff THREADS=4 HANDOFF_RUN=release-1.1.1``, ``make timing-report THREADS=8``, ``make chain-ends``, ``make clock-gate-case``, ``make clock-report-top``, ``make timing-report-bad-inputs``, ``make handoff-bad-inputs``, ``make flat-timing-bad-inputs FLAT_THREADS=8`` and ``make timer-compare THREADS=8`` on the same build. ``--release`` was not run again, since no layout changed; release 1.1's release runs (run release-1.1) judged these same layouts.

Verdicts
--------

.. code-block:: text

   LOCK PASS
   SIGNOFF PASS rls_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rls_solver: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both goals of the tile and all three of the top passed in their ``goals`` check (power 17.54 mW against at most 20.5 mW, and 192.53 mW against at most 211 mW). The recorded figures are release 1.1's but for the timed endpoints, 57,769 in the tile and 27,388 at the top (57,561 and 27,380), since the shift mode now times ``scan_en`` into the clock gates' test enables and the tiles' ``scan_en`` pins; commit 7d11211 holds them. The tile's setup slack is +22.5 ps and its hold slack +8.7 ps, the top's +15.8 ps and +6.5 ps, as in release 1.1. The shift mode's setup slack is now the path from ``scan_en`` into a clock gate's test enable, +3,657.8 ps in the tile at SS.

The project's checks in the same run:

.. code-block:: text

   SCAN SHIFT PASS rls_tile: 4 of 4 chains shift, 9473 of 9473 flops on chains
   SCAN SHIFT PASS rls_solver: 36 of 36 chains shift, 3490 of 3490 flops on chains, 75784 more in the tiles
   XPROP PASS rls_tile: 7 control outputs known in all 399 cycles from cycle 2 after reset
   XPROP PASS rls_solver: 10 control outputs known in all 391 cycles from cycle 10 after reset
   SLVT PASS block (rls_solver and 8 tiles): 7.1% SLVT (29653 of 415882 cells; LVT 142791, RVT 243438; limit 28%)
   ir_report: every rail of every tile instance and of the top within 3.0% at 1.25 x peak
   FLAT TIMING PASS: setup and hold met in 6 corner and mode sessions
   HIERARCHY SKEW PASS: every pair within 30 ps in 6 corner and mode sessions

The drop report gives the tile 0.31% on VDD and 0.37% on VSS and the worst instance 1.55% (``u_tile_3``, VSS), as in release 1.1. Flat timing gives setup +10.8 ps at SS and hold +8.1 ps at FF, and the skew across levels stays within 26.4 ps, as in release 1.1; in shift mode the flat sessions now clock all 79,284 register clock pins of the block (below).

The cause
---------

The kit's clock gate has three arcs from ``CLK`` to ``GCLK``: one without a condition, with rising and falling delays, and two that fall only, under ``ENA + !ENA*SE`` and ``!ENA*!SE``. Release 1.1's shift constraints held ``scan_en`` at 1 at the port, which reaches every gate's ``SE``. OpenROAD's timer and OpenSTA then take ``ENA + !ENA*SE`` as true and disable the arc without a condition, the only one that rises, so that the registers behind a gate see the clock's falling edge alone and lose every check, without a warning. The layout tool keeps that arc. Sign-off reads a copy of the kit's sequential Liberty in which that condition is left out (its run folder, ``liberty/``), and clocks the gated registers.

Release 1.1 put the boundary unit behind gates, and all eight of the tile's chain ends lie there. ``make chain-ends`` on release 1.1's hand-off netlist and sign-off's parasitics, at SS in shift mode with release 1.1's constraints (``git show 275cf47:constraints/rls_tile_shift.sdc``, given as ``CHAIN_SDC``), gave in OpenROAD's timer and in OpenSTA alike:

.. code-block:: text

   chain scan_in[0] to scan_out[0]
     first u_boundary.beta_high[13]$_DFF_P_ (SDFHx1_ASAP7_75t_L): no rising clock edge ((clk v) r ---:--- f 5182.9:5214.5)
       clock gate u_boundary.g_stage[2].u_gate.u_icg (ICGx3_ASAP7_75t_L), pins CLK=free, ENA=free, SE=1, GCLK=free
         CLK -> GCLK combinational
           Disabled by constant
           ^ -> ^ 26.81:28.93
           v -> v 25.50:27.21
         CLK -> GCLK combinational
           Disabled by constant
           Condition: !ENA*!SE
           v -> v 25.57:27.25
         CLK -> GCLK combinational
           Condition: ENA+(!ENA*SE)
           v -> v 25.50:27.21
     last u_boundary.square[38]$_DFF_P_ (SDFHx1_ASAP7_75t_L): no rising clock edge ((clk v) r ---:--- f 5183.2:5215.9)
       clock gate u_boundary.g_stage[5].u_gate.u_icg (ICGx3_ASAP7_75t_L), pins CLK=free, ENA=free, SE=1, GCLK=free
     setup from scan_in[0]: no path
     setup to scan_out[0]: no path
     hold from scan_in[0]: no path
     hold to scan_out[0]: no path

The other chains are alike: the first and last registers of chain 1 sit behind ``u_boundary.g_squares[0]`` and ``g_stage[15]``, of chain 2 behind ``g_stage[12]`` and ``g_stage[13]``, and of chain 3 both behind ``g_stage[11]``, each gate with ``SE=1``, its unconditioned arc disabled, no rising edge at the register and no path at the ports. The layout tool, on the same files, keeps the gate's arc (``CLK -> GCLK combinational`` without "Disabled"), puts the rising edge at 181.7 to 213.7 ps on chain 0's first register, and times the ports. Sign-off's own lines for the same ports (its facts of shift mode at SS):

.. code-block:: text

   slack  max  setup         0  3.812053  u_boundary.beta_high[13]$_DFF_P_/SI  scan_in[0]
   slack  max  setup         0  3.801515  u_boundary.squares[83]$_DFF_P_/SI    scan_in[1]
   slack  max  setup         0  3.775167  u_boundary.shift[48]$_DFF_P_/SI      scan_in[2]
   slack  max  setup         0  3.798831  u_boundary.first_low[17]$_DFF_P_/SI  scan_in[3]
   slack  max  output setup  1  3.791636  scan_out[0]  u_boundary.square[38]$_DFF_P_/QN
   slack  max  output setup  1  3.795686  scan_out[1]  u_boundary.projection[194]$_DFF_P_/QN
   slack  max  output setup  1  3.805830  scan_out[2]  u_boundary.mantissa[206]$_DFF_P_/QN
   slack  max  output setup  1  3.815360  scan_out[3]  u_boundary.first_high[8]$_DFF_P_/QN
   slack  min  hold          0  0.047294  u_boundary.beta_high[13]$_DFF_P_/SI  scan_in[0]
   slack  min  hold          0  0.051993  u_boundary.squares[83]$_DFF_P_/SI    scan_in[1]
   slack  min  hold          0  0.075692  u_boundary.shift[48]$_DFF_P_/SI      scan_in[2]
   slack  min  hold          0  0.054823  u_boundary.first_low[17]$_DFF_P_/SI  scan_in[3]
   slack  min  output hold   1  0.137941  scan_out[0]  u_boundary.square[38]$_DFF_P_/QN
   slack  min  output hold   1  0.139524  scan_out[1]  u_boundary.projection[194]$_DFF_P_/QN
   slack  min  output hold   1  0.133082  scan_out[2]  u_boundary.mantissa[206]$_DFF_P_/QN
   slack  min  output hold   1  0.118296  scan_out[3]  u_boundary.first_high[8]$_DFF_P_/QN

``make clock-gate-case`` shows the same on one ``ICGx3_ASAP7_75t_L`` and one ``SDFHx1_ASAP7_75t_L`` with ``scan_en`` on both (Project checks, section "Clock gates in shift mode", gives its lines): with ``scan_en`` held at the port both open timers disable the rising arc and leave the register unclocked with three endpoints unconstrained, and with ``scan_en`` held at the flop's select pin both clock it; the layout tool clocks it either way.

The fix
-------

Since commit 3759b1e the shift constraints of both levels hold ``scan_en`` at the scan flops' select pins (``set_case_analysis 1 [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == SE"]``) and not at the port. Every scan flop still selects its scan input; the gates' test enables stay free, so that the rising arc stays, and ``scan_en`` is timed into them as a signal. The hand-off check's tolerance, its groups and its rule on groups without a path are unchanged; the groups of ``scan_en`` in the tile's shift mode and of ``scan_controls`` in the top's are now timed and compared, where release 1.1 listed them as held by case analysis. The scan stitching and the layouts are unchanged.

With these constraints ``make chain-ends`` gives every chain end a rising edge (chain 0's first register at 181.8 to 213.7 ps) and the sixteen port slacks of both open timers equal sign-off's above to 0.1 ps (setup from ``scan_in[0]`` +3,812.1 ps, hold +47.3 ps, and so on). Sign-off's timing groups passed on release 1.1's layouts with them before the clean build (``signoff run ... --only timing``, 8 checks at each level).

Untimed counts, before and after
--------------------------------

Every timing session now counts the register clock pins that no rising clock edge reaches and the endpoints with no check (Project checks, section "Untimed counts"). Before: release 1.1's shift constraints on release 1.1's hand-off netlists and sign-off's parasitics, in OpenROAD's timer and OpenSTA, on the project's constraints and on the hand-off files, at SS and at FF, in sixteen sessions of ``flow/common/handoff_sdc_session.tcl`` with the counts of commit 43d381d, run outside make on release 1.1's release build. All eight sessions of a level gave the same counts:

.. list-table::
   :header-rows: 1

   * - level, shift mode
     - unclocked register clock pins
     - endpoints with no check
   * - ``rls_tile``, release 1.1
     - 6,513 of 9,473
     - 13,385 of 19,187, all unconstrained
   * - ``rls_solver``, release 1.1
     - 0 of 3,508
     - 2 of 9,128, both blocked (the reset bypass multiplexers' synchronizer inputs)
   * - ``rls_tile``, release 1.0.1 (hand-off files only)
     - 2,600 of 9,422 (2,200 factor entries and 400 tap registers of the factor file)
     - 5,293 of 19,007
   * - ``rls_solver``, release 1.0.1 (hand-off files only)
     - 0 of 3,508
     - 2 of 9,128 (the same two pins; that count had no kind for them yet)

Release 1.0.1's counts come from the hand-off files of its release build (run release-1.0.1), at SS and FF in both timers, with an earlier version of the count that knew no blocked or unread kind; its project constraints were not run. So in release 1.0.1 the same held for the factor file's gates: in shift mode OpenROAD's timer and OpenSTA timed none of the factor file's 2,600 registers, while its hand-off check passed, because the chain ends were not gated. The functional and capture modes do not hold ``scan_en`` at 1 and their constraints did not change; their counts below are release 1.1's as well, since the databases are the same (they were not run on release 1.1's constraints separately).

After, in run release-1.1.1, ``build/reports/timing/untimed_counts.csv`` (written by ``scripts/timing_summary.py`` in ``make timing-report``) has 66 rows: each level and mode in OpenROAD's timer on the project's constraints at SS and FF (the report's own sessions and the hand-off's), in OpenSTA on the project's constraints and on the hand-off files at SS and FF, in OpenROAD's timer on the hand-off files at SS and FF, and in the layout tool on the hand-off files at SS. No session has an unclocked register clock pin or an unconstrained endpoint. The nonzero counts, each with its reason:

.. list-table::
   :header-rows: 1

   * - level and mode
     - sessions
     - register clock pins, endpoints
     - nonzero counts
   * - ``rls_tile`` ``func``, ``capture``
     - OpenROAD, OpenSTA (10 each)
     - 9,473, 19,187
     - none
   * - ``rls_tile`` ``shift``
     - OpenROAD, OpenSTA (10)
     - 9,473, 20,403
     - 1,008 blocked: the scan enable tree's last buffers, whose loads are all select pins held at 1
   * - ``rls_tile`` every mode
     - layout tool (1 each)
     - 9,473, 19,257 to 19,465
     - none
   * - ``rls_solver`` ``func``
     - OpenROAD, OpenSTA (10); layout tool (1)
     - 3,508, 9,128 (9,132)
     - layout tool only: 4 unread inputs, ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]``, listed as unread in the top's sign-off configuration
   * - ``rls_solver`` ``capture``
     - all 11
     - 3,508, 9,128
     - 2 blocked: ``u_reset_tree.u_axi_sync.u_bypass/B2`` and ``u_reset_tree.u_core_sync.u_bypass/B2``, which ``scan_mode`` at 1 deselects
   * - ``rls_solver`` ``shift``
     - OpenROAD, OpenSTA (10); layout tool (1)
     - 3,508, 9,256 (9,136)
     - 122 blocked (2 in the layout tool): the scan enable tree's last buffers and the two bypass inputs

The flat timing counted in the same way in all six sessions: 79,284 register clock pins, none unclocked, and of 161,064 endpoints (170,912 in shift mode) none unconstrained, 2 blocked in capture and 8,186 blocked in shift mode (1,008 in each tile and 122 at the top).

Hand-off
--------

``make -j3 handoff`` after the clean sign-off wrote every view from the signed-off databases and laid nothing out. Its constraint check passed:

.. code-block:: text

   261 group slacks compared, largest difference +0.000 ps (rls_tile func SS sign-off timer inputs hold)
   HAND-OFF SDC PASS: every port group within 0.5 ps of the project's constraints
   manifest: 38 views of run release-1.1.1 at 7d11211

261 group slacks are compared and equal, and 27 are untimed by case analysis (``scan_en`` in the tile's and ``scan_controls`` in the top's functional and capture modes, and the top's reset hold in the functional mode); release 1.1 had 237 equal, 39 untimed and 12 failing. In shift mode the tile's ``scan_in`` group reads +3,775.167 ps of setup and +47.294 ps of hold at SS, in OpenROAD's timer on both sets of constraints and in OpenSTA on the hand-off files, and ``scan_out`` +3,791.636 ps and +118.296 ps, sign-off's figures. The tile's mean clock arrival in shift mode at SS is 200.103 ps in every open session, the functional mode's and sign-off's; release 1.1's shift sessions read 196.07 ps, since they left the gated registers out, and named another reference register in release 1.1's shift files. The hand-off took 26 minutes with three sessions side by side.

``make timing-report`` then timed both levels in every mode at SS and FF in OpenROAD's timer on the hand-off netlists and sign-off's parasitics, and its summary passed with the counts above (14 minutes):

.. code-block:: text

   level       mode     corner     wns      tns     whs      ths  failing
   rls_tile    func     SS        22.5      0.0    23.9      0.0        0
   rls_tile    func     FF       243.0      0.0     8.7      0.0        0
   rls_tile    capture  SS        22.5      0.0    23.9      0.0        0
   rls_tile    capture  FF       243.0      0.0     8.7      0.0        0
   rls_tile    shift    SS      3657.8      0.0    23.9      0.0        0
   rls_tile    shift    FF      3788.5      0.0     8.7      0.0        0
   rls_solver  func     SS        15.8      0.0    26.7      0.0        0
   rls_solver  func     FF       165.0      0.0     6.5      0.0        0
   rls_solver  capture  SS        15.8      0.0    26.7      0.0        0
   rls_solver  capture  FF       165.0      0.0     6.5      0.0        0
   rls_solver  shift    SS      4018.8      0.0    26.7      0.0        0
   rls_solver  shift    FF      4959.4      0.0     6.5      0.0        0

These are sign-off's worst slacks at each level. A rehearsal of the same target on release 1.1's build in the layout tool's timer, as release 1.1's scripts ran it, read the tile's functional mode at SS as -32.6 ps on three endpoints of the tap update's carry chain (``u_tap_update.result[47]`` and two more), where sign-off reads +22.5 ps, so the reports moved to OpenROAD's timer (commit 78e79a1; ``tools/README.rst``).

Bad inputs
----------

Each check that this release added or changed was run on inputs on which it must fail, on the same build:

.. code-block:: text

   make clock-gate-case
   pass .../sta_at_port.txt: 1 unclocked register clock pins, 3 unconstrained endpoints; expected the register unclocked (the count fails on this input)
   pass .../sta_at_registers.txt: 0 unclocked register clock pins, 0 unconstrained endpoints; expected no unclocked register and no unconstrained endpoint
   pass .../openroad_at_port.txt: 1 unclocked register clock pins, 3 unconstrained endpoints; expected the register unclocked (the count fails on this input)
   pass .../openroad_at_registers.txt: 0 unclocked register clock pins, 0 unconstrained endpoints; expected no unclocked register and no unconstrained endpoint
   pass .../layout_at_port.txt: 0 unclocked register clock pins, 0 unconstrained endpoints; expected no unclocked register and no unconstrained endpoint
   pass .../layout_at_registers.txt: 0 unclocked register clock pins, 0 unconstrained endpoints; expected no unclocked register and no unconstrained endpoint
   CLOCK GATE CASE PASS

   make timing-report-bad-inputs
   bad input: the tile's shift report with gated registers unclocked
   FAIL rls_tile shift SS OpenROAD on the project (report) constraints: 6513 unclocked register clock pins, with no reason given (see .../untimed.txt)
   bad input: the top's capture report without its count of unconstrained endpoints
   FAIL .../rls_solver/capture_FF/summary.txt: no count unconstrained_endpoints
   the summary failed on every bad input

   make flat-timing-bad-inputs
   bad input: the shift constraints with scan_en held at the port, as in release 1.1
   FF shift: status 0, 470 s
   FAIL FF shift: 52104 unclocked register clock pins of 79284 register clock pins and 161064 endpoints (listed in .../untimed.txt)
   every check failed on its bad input

The earlier bad inputs of these targets (a missing SPEF, an unparsed or cut report, a 2 ns shift period, a skew limit of 1 ps, a cut pair list) failed as before, and ``make handoff-bad-inputs`` failed on each of its twelve inputs, among them a port delay 2 ps longer (-2.000 ps), a file without its reference pin (+216.940 ps) and a session without parasitics.

So release 1.1's flat timing of shift mode, which passed, timed none of the tiles' 52,104 gated registers (6,513 in each of the eight tiles).

Flat timing's sessions were run again after the fast-forward by ``make flat-timing-bad-inputs``, since the count script had changed (the unread kind); ``make flat-timing`` on them gave the same table as in ``make signoff`` (setup +10.8 ps at SS, hold +8.1 ps at FF, every register clocked; 12 to 14 minutes a session, three side by side on four threads each).

Timer comparison
----------------

``make timer-compare`` on the release 1.1.1 build (the tile at SS in func mode, on sign-off's netlist and extraction):

.. code-block:: text

   worst setup path of each session
     sign-off's report: 22.4540 ps
     open timer: 22.4536 ps, g_rotator[0].u_rotator.sine_beta_high[4]$_DFF_P_/QN -> g_rotator[0].u_rotator.sine_beta_entry[40]$_DFF_P_/D
     layout tool: -32.5800 ps, u_tap_update.partial_low[22]$_DFF_P_/QN -> u_tap_update.result[47]$_DFF_P_/D
     layout tool, table delays: 22.3345 ps, g_rotator[0].u_rotator.sine_beta_high[4]$_DFF_P_/QN -> g_rotator[0].u_rotator.sine_beta_entry[40]$_DFF_P_/D
   endpoints under 100 ps of setup slack in either session, against the open timer
     layout tool: 950 endpoints, largest difference -78.5708 ps at u_tap_update.result[47]$_DFF_P_/D, 225 more than 1 ps lower, 22 more than 10 ps lower
     layout tool, table delays: 933 endpoints, largest difference -0.1969 ps at u_sequencer.read_index[13]$_DFFE_PP_/D, 0 more than 1 ps lower

OpenSTA gives sign-off's worst slack to 0.0004 ps. The layout tool's timer reads the tap update's carry chain 80.3 ps slower than OpenSTA (-32.58 against +47.76 ps on that path), 13.2 to 14.9 ps more at each of five full adders and 3.8 and 7.2 ps more at two complex gates ahead of them, the term it adds for inputs that switch together; with that term off it is within 0.2 ps of OpenSTA at every endpoint under 100 ps. Release 1.1's gated tile puts more of these chains near the limit than release 1.0.1 did (there 69 ps at most). The integration notes' advice stands on the released layout: time against sign-off's figure, which OpenSTA and OpenROAD's timer reproduce from the hand-off files, and which ``make timing-report`` now gives.

Mutants
-------

Run mutants-1.1.1 on the RTL of release 1.1 (unchanged since commit 2107353), with its own build folder and four threads. Its formal copy (commit 1b91f29) now models every clock gate of the release 1.1 tile, the boundary unit's and rotators' as well as the factor file's: each gated register loads on ``clk`` under its gate's enable, with ``scan_en`` at 0, and the copy stops on any gate or gated block not in its table.

- ``make mutant-proofs-bad-inputs`` (281 s): the proofs fail on ``tap_value`` resetting to 1 (the checker not equivalent in 88 s, ABC at frame 1 in 133 s); the formal copy stops on four broken copies of the RTL (a stage's registers taken off its gate, a renamed gate output, a gate on another enable, the boundary file missing); and the tile bench fails all six runs on a copy with the gain rows' gates held open, while it passes all six on the formal copy itself.
- ``make mutant-kills`` (1,176 s, most of it the build of the two benches): M3, the sequencer's stall state, is killed by the tile bench's frames run in 2.2 s, and M4, bit 13 of a lane's update counter, by the top's soak run in 233 s.
- ``make mutant-proofs`` (26,478 s): T1, T1h, T2, M1 and M2 ended undecided in both proofs (the checker at exit 2 after 1,527, 1,471, 1,531, 1,492 and 1,430 s of its 1,800 s budget; ABC found no difference in 12 ticks and ``dprove`` gave no answer, stopped by its 3,600 s time-out, and for M1 at its conflict limit after 3,569 s). No mutant was proved equivalent, and none was found not equivalent.

The survivors of sign-off's own mutant check are those of release 1.1 (tile 100% and 90%, top 93% and 90%). ``doc/verification.rst`` gives each mutant.

Not run
-------

``--release`` was not run again on the unchanged layouts. The project constraints of release 1.0.1 were not counted (only its hand-off files), and the functional and capture modes of release 1.1 were not counted on release 1.1's own commit (their constraints and databases are those counted above). No planted mutant has a proof. The SRAM clock gates (review rows P9 to P15) were not built, and ``lane_port_clock_latency`` stays in ``signoff/pending`` as in release 1.1.

Layout files: the 221 files under the build's layout folders were listed after sign-off and again after the last target, and were the same; the only new files under a folder named ``layout`` were the timer comparison's own session (``build/reports/timer_compare/layout``).

CI: a clean clone of commit 975e169, whose scripts and makefiles are those of this release, ran ``.ci/run`` with an empty home folder and passed 18 of 18 steps in 42 minutes (``make clock-gate-case`` is the new step), and a clean clone of commit 8d20ec0 passed the same 18 steps again; later commits change records and documents only.
