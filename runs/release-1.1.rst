release-1.1: clock gating in the tile, make signoff from a clean checkout
========================================================================

Release 1.1 lowers the block's power at the workload from 234.8 mW to 192.5 mW at TT, and each tile's from 22.8 mW to 17.5 mW, against goals of at most 211 mW and 20.5 mW. The tile's boundary unit and rotators now load behind clock gates on the valid tags and enables that they already had (``runs/rtl-freeze.rst``, section "Changes for release 1.1"). Outlines, pins, bumps, the grid, clocks, modes, port budgets, uncertainty, OCV and the testbenches are those of release 1.0.1.

The release is commit 275cf47 for its layouts and sign-off. It was cloned into an empty folder beside the locked limits, with an empty build folder, and built with ``make finish-top THREADS=8`` and then ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. ``signoff run signoff/NAME.toml --release`` ran on both levels on the same build, each with its own ``--out`` (``build/signoff-release/NAME``) and three threads. The record check compares a run with ``runs/signoff.csv``, so the figures of this design were recorded first from the working build, whose final DEFs were the same (tile ``89cdc0d5``, top ``58d58faf``), and committed (bd02781 for the tile, ed79e7f for the top). The checkout was moved to each of these commits before the release runs of that level started. They change ``runs/signoff.csv`` alone.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rls_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rls_solver: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed in both runs, and both goals of each level passed in its ``goals`` check (the tile's power 17.54 mW against at most 20.5 mW, the block's 192.53 mW against at most 211 mW, and the update period and die area as before). The record check is not applicable with ``--record``. With ``--release``:

.. code-block:: text

   SIGNOFF PASS rls_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rls_solver: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run started once both tile runs had passed, and its levels and record checks passed (power 192.53 mW as recorded).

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

.. list-table::
   :header-rows: 1

   * - figure
     - rls_tile
     - rls_solver
   * - setup slack, every mode, SS
     - +22.5 ps (+19.7 in release 1.0.1)
     - +15.8 ps (+17.5)
   * - hold slack, every mode, SS and FF
     - +8.7 ps (+8.0)
     - +6.5 ps (+7.6)
   * - flat timing, every mode
     -
     - setup +10.8 ps at SS, hold +8.1 ps at FF (+13.7, +7.9)
   * - skew of register pairs across a tile's ports, and crossings
     -
     - within 25.7 ps at SS and 26.4 ps at FF, crossings within 16.4 ps (15.0, 19.5, 16.8)
   * - cells after synthesis, and routed without tap and fill cells
     - 41,564 and 47,349 (42,931 and 47,307)
     - 13,699 and 37,090 (13,699 and 38,102)
   * - SLVT share
     - 7.4% (11.3%)
     - 7.1% for the block (12.3%)
   * - line and branch coverage
     - 98.9%, 98.1% (99.0%, 98.8%)
     - 99.5%, 99.0% (99.5%, 99.1%)
   * - mutants caught, all and control
     - 100%, 90%
     - 93%, 90%, the same four survivors


Power
-----

Sign-off's power at the workload at TT, with the groups of ``make power-breakdown`` (timer sessions on sign-off's netlist, parasitics and activity, which give sign-off's totals to 0.04 mW). The breakdown ran on the sign-off runs of the working build that recorded the figures, whose final DEFs are the release's, with ``POWER_SIGNOFF`` pointing at them. The figures of release 1.0.1 are those of release 1.0 (``runs/release-1.0-power.rst``), whose tile layout and power are the same.

.. list-table:: rls_tile (mW)
   :header-rows: 1

   * - group
     - release 1.0.1
     - release 1.1
     - change
   * - register clock pins and internal clocking
     - 8.22
     - 4.84
     - -3.38
   * - clock tree buffers and inverters
     - 4.14
     - 2.90
     - -1.24
   * - clock gates
     - 0.05
     - 0.15
     - +0.10
   * - register data (new values and their nets)
     - 3.10
     - 3.15
     - +0.05
   * - combinational logic
     - 7.21
     - 6.44
     - -0.77
   * - leakage at TT
     - 0.082
     - 0.060
     - -0.022
   * - total, sign-off
     - 22.81
     - 17.54
     - -5.27
   * - leakage at SS (not in the total)
     - 0.590
     - 0.463
     - -0.127

.. list-table:: rls_solver, the tiles included (mW)
   :header-rows: 1

   * - group
     - release 1.0.1
     - release 1.1
     - change
   * - tiles, 8 at their own run's figure
     - 182.47
     - 140.35
     - -42.12
   * - SRAMs, dynamic power of their view
     - 28.26
     - 28.26
     - 0
   * - SRAM figure added by sign-off (10 at 1.5 mW)
     - 15.00
     - 15.00
     - 0
   * - register clock pins and internal clocking
     - 4.07
     - 4.05
     - -0.02
   * - clock tree buffers and inverters
     - 3.19
     - 3.28
     - +0.09
   * - combinational logic
     - 0.18
     - 0.18
     - 0
   * - register data
     - 0.03
     - 0.03
     - 0
   * - leakage at TT
     - 1.522
     - 1.349
     - -0.173
   * - total, sign-off
     - 234.79
     - 192.53
     - -42.26
   * - leakage at SS of the top's cells and SRAMs (not in the total)
     - 2.854
     - 1.787
     - -1.067

In sign-off's own groups the tile went from 14.70 to 10.84 mW internal, 8.02 to 6.64 mW switching, 11.33 to 8.01 mW sequential, 4.20 to 3.06 mW clock and 7.28 to 6.47 mW combinational. The boundary unit, whose registers now sit 99% behind gates and load in 8.7% of cycles, fell from 8.47 to 4.13 mW, and each rotator from about 4.6 to 4.1 to 4.2 mW. The tile's 208 gates take 0.15 mW. The whole block leaks 8 x 0.463 + 1.787 = 5.5 mW at SS, against 7.6 mW in release 1.0.1. The SRAMs' figures are the abstract view's and are unchanged, since no SRAM gate was built.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - attempt
     - what it changed and measured
     - outcome
   * - power-attempt-1
     - gates on the boundary unit and rotators, judged at placement: register clocking 8.25 to 4.76 mW, about 19.75 mW a tile estimated, but synthesis -156.7 ps and 13.83% SLVT cells placed, because the gain sum drove eleven registers
     - rejected on the Vt share; cause found (review row P6)
   * - the gain held one cycle
     - ``gain_held`` with a bypass into the gain operand: synthesis -96.9 ps against -114.5 ps in release 1.0, 26 cells resized at placement against 88, 11.96% SLVT placed; 17.60 mW in sign-off's power on the first routed layout
     - kept
   * - tile gates split to 32 registers
     - copies of each larger gate at the tree stage: latency at the tree stage 222.2 to 233.4 ps against 222.0 to 233.0 ps, since the extra gates made more leaves and the tree stayed a level deeper
     - rejected, not in the flow
   * - tile gates as ICGx3 LVT
     - the tree stage makes each gate an ``ICGx3`` in LVT: 196 to 215 ps at the tree stage (194 to 203 ps in release 1.0.1), the routed tile's free registers at 122.4 ps at SS against 115.8 ps
     - kept
   * - SLVT cells back to LVT
     - after routing at the tile and after the repair of the top's ECO, on extracted wires: 2,606 tile cells (SLVT 12.9% to 7.4%) and 6,127 top cells; block SLVT share 7.1% against 12.3%
     - kept
   * - soft blockages in the tile channels
     - global routing of the top failed at up to 200% of the tracks in the mouth of the channel above ``u_snap_ram_0``, where placement had put 399 cells against 181 in release 1.0.1; with the three column channels blocked it routes
     - kept; the row channel was also blocked once and the north tiles' routed clock pins came 25 to 50 ps late, so it stays open
   * - router violations moved
     - two end-of-line markers on M2 at a scan flop of rotator 1 that a second route repeated; the flop moves four sites and its nets are routed again: 0 markers
     - kept
   * - SRAM clock gates (review rows P9 to P15)
     - scoped on release 1.0.1 without layout: about 27.65 mW saved on the abstract view, but the rising enable of ``u_snap_ram_1``'s gate misses by about 24 ps wherever the gate stands
     - not built, since the block meets its goal without them

Timing and clocks
-----------------

The tile's mean clock arrival at its registers in sign-off is 200.1 ps at SS and 117.0 ps at FF, against 175.5 and 102.9 ps in release 1.0.1. The clock gates behind which 6,513 of the 9,473 registers now sit are each an ``ICGx3`` in LVT after the tree stage, and the tile's free registers, which hold its interface, are about 6.6 ps later behind the clock pin than in release 1.0.1 (122.4 against 115.8 ps at SS, in a session of the layout tool's timer on both routed tiles). The top's clock ECO therefore counts 168 ps for the tile's own insertion delay in place of 162 ps.

``make clock-report-top`` on the release layout gives these latencies, min / mean / max in ps:

.. list-table::
   :header-rows: 1

   * - sinks
     - release 1.0.1, SS
     - release 1.1, SS
     - release 1.1, FF
   * - lane port registers
     - 366.0 / 373.0 / 385.3
     - 386.1 / 391.5 / 400.0
     - 219.5 / 223.5 / 234.1
   * - other ``clk`` registers
     - 366.1 / 375.4 / 388.7
     - 385.4 / 395.2 / 403.7
     - 218.4 / 227.1 / 236.2
   * - tile clock pins
     -
     - 215.2 / 220.4 / 226.8
     - 128.4 / 131.9 / 137.5
   * - SRAM clock pins
     - 371.0 / 397.4 / 445.9
     - 387.7 / 429.4 / 464.4
     - 216.5 / 243.4 / 263.4
   * - hold buffers on SRAM inputs
     - 1,102
     - 1,057
     -

The lane port registers miss release 1.0.1's latency at SS by 18.5 ps at the mean, and stay in ``signoff/pending`` with the figures. Before the clock ECO the tile registers stood at 343.5 to 391.0 ps at SS and the top's at 334.5 to 369.9 ps. The ECO only adds delay, so it brought every tile and then every top leaf up to the latest tile (385.1 to 401.1 ps after it). Two working layouts of this release that were not kept, one with the row channel blocked as well and one on the tile before its router markers were mended, gave 413.1 and 383.2 ps at the mean, so the figure follows the routed tree's latest tile branch more than the tile itself. At FF the lane port registers are where they were (224.8 ps in release 1.0.1). Five SRAMs stay 64 to 68 ps late as skew for their write paths (``u_cap_ram_3``, ``u_cap_ram_5``, ``u_cap_ram_7``, ``u_snap_ram_0``, ``u_snap_ram_1``).

Static drop at 1.25 times peak, the top's part and the tile's own together, for each tile instance (``make ir-report``):

.. list-table::
   :header-rows: 1

   * - instance
     - VDD 1.0.1
     - VDD 1.1
     - VSS 1.0.1
     - VSS 1.1
   * - top's own cells
     - 1.02%
     - 1.01%
     - 1.10%
     - 1.06%
   * - u_tile_0
     - 0.87%
     - 0.71%
     - 1.45%
     - 1.17%
   * - u_tile_1
     - 0.97%
     - 0.78%
     - 1.39%
     - 1.11%
   * - u_tile_2
     - 1.35%
     - 1.08%
     - 1.87%
     - 1.50%
   * - u_tile_3
     - 1.34%
     - 1.06%
     - 1.96%
     - 1.55%
   * - u_tile_4
     - 1.47%
     - 1.17%
     - 1.77%
     - 1.42%
   * - u_tile_5
     - 1.50%
     - 1.18%
     - 1.86%
     - 1.47%
   * - u_tile_6
     - 0.95%
     - 0.76%
     - 1.48%
     - 1.18%
   * - u_tile_7
     - 1.06%
     - 0.84%
     - 1.43%
     - 1.14%

The tile's own drop is 0.31% on VDD and 0.37% on VSS (0.37% and 0.43% in release 1.0.1). ``make bump-currents`` gives each bump's current in the top's sign-off IR run (``doc/bump_currents.csv``): 275.0 mA on each net at the run's 192.5 mW, from 1.55 to 26.97 mA a VDD bump and 1.81 to 19.45 mA a VSS bump, and 1.25 times that at 1.25 times peak.

Hand-off
--------

``make handoff`` ran after ``make signoff`` on the release build and wrote the views of both levels from the signed-off databases (GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of each mode and corner), laying nothing out: the layout folders of both levels held the same files with the same dates before and after it. Its constraint check failed (``HAND-OFF SDC FAIL: 12 failures``), so the manifest was not written and ``make timing-report``, which followed it, did not run. 237 port groups of both levels gave the same slack on the hand-off files as on the project's constraints, within the check's 0.5 ps, and 39 are held by case analysis as before. The 12 failures are the tile's ``scan_in`` and ``scan_out`` groups in shift mode, at SS and FF, for which OpenROAD's timer and OpenSTA found no path on the project's constraints as well as on the hand-off files (``build/handoff/sdc_check.csv.partial``). Sign-off timed the same ports in its slack check and passed. The likely cause is the new clock gates: in shift mode ``scan_en`` is held at 1, these timers pass no rising edge through a gate whose test enable is held at 1, and a chain that begins or ends on a gated register then has no timed path at the port. This was not confirmed, and the hand-off is therefore incomplete. A chip team that times the tile's shift mode in OpenSTA will see these ports untimed.

``make clock-report-top`` ran on the release build and gave the clock table above.

Not run
-------

The SRAM clock gates were not built. The mutant proofs (``make mutant-proofs``) and the hand-planted mutants (``make mutant-kills``) were not run again on release 1.1, and their formal copy turns only the factor file's gated registers into enabled ones, so it does not model the new gates. The flat timing's bad inputs (``make flat-timing-bad-inputs``) were not run on this build. The timer comparison of run timer-compare-1 was made on release 1.0.1 and not repeated on this release. The tile insertion figure of 122.4 ps for the free registers comes from a timer session, not from a project target. The lane port latency goal was missed and stays in ``signoff/pending``.

CI: a clean clone of commit ab12aa4 ran ``.ci/run`` with an empty home folder, and passed 17 of 17 steps.
