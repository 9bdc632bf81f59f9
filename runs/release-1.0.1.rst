release-1.0.1: make signoff from a clean checkout beside the locked limits
==========================================================================

Release 1.0.1 is commit 661f83c for its layouts and sign-off, and commit cbbcdcd for its hand-off. It was cloned into an empty folder beside the locked limits, with an empty build folder, and built with ``make finish-top THREADS=8`` and then ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which laid out nothing more and ran the sign-off command on the tile and on the top, the project's checks, the drop report, flat timing and the skew across levels. ``signoff run signoff/NAME.toml --release`` ran on both levels beside it on the same build, each with its own ``--out`` (``build/signoff-release/NAME``) and three threads. The checkout was then moved to commit cbbcdcd, whose changes since 661f83c are the hand-off rules, their scripts and documents alone (``mk/handoff.mk``, ``scripts/handoff_manifest.py``, ``scripts/handoff_sdc.py``, ``flow/common/handoff_views.tcl``, ``flow/common/handoff_sdc_session.tcl``, ``doc/``, ``tools/README.rst``), and ``make -j6 handoff``, ``make timing-report``, ``make clock-report-top`` and ``make handoff-bad-inputs`` followed.

Against release 1.0 the tile is the same layout (the same final DEF), and the top differs by the clock ECO that balances each SRAM to its registers (run top-sramclock-1). The layout targets now follow their sources by content, and the hand-off is written from the signed-off databases with sign-off's parasitics and constraints that load on their own.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rls_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rls_solver: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed in both runs (0 of 82 locked files missing or changed, 0 pending rows off the locked list). The record check is not applicable with ``--record``, which wrote the figures into ``runs/signoff.csv``. The kit has no antenna rules, and no ECO freezes anything.

With ``--release`` (``build/signoff-release/NAME``, three threads each, beside the run above):

.. code-block:: text

   SIGNOFF PASS rls_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The release bars opened nothing at the tile: its record check passed against ``runs/signoff.csv``, and ``lane_port_clock_latency`` is a project key, which sign-off does not judge.

At the top the first run with ``--release`` failed two checks:

.. code-block:: text

   FAIL  levels       0 of 1 items passed
           fail rls_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       17 of 18 items passed
           fail power_mw: 52.323, recorded as 234.78 (within 4.7)
   SIGNOFF FAIL rls_solver (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The run had been started together with the tile's runs, before any run of the tile had ended, so it found no passing run of the tile's GDS and counted the eight tiles with no power of their own (52.3 mW in place of 234.8 mW). Every other check passed, DRC and LVS among them. The same run made by ``make signoff`` after the tile's passed both checks. The top's ``--release`` run was therefore started again on the same build once both tile runs had passed (``build/signoff-release2/rls_solver``, ten threads), with the checkout at commit cbbcdcd, whose changes read by sign-off are none.

.. code-block:: text

   SIGNOFF PASS rls_solver: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The second run passed every check with the release bars, levels and record among them (power 234.8 mW as recorded).

.. list-table::
   :header-rows: 1

   * - figure
     - rls_tile
     - rls_solver
   * - setup slack, every mode, SS
     - +19.7 ps
     - +17.5 ps
   * - hold slack, every mode, SS and FF
     - +8.0 ps
     - +7.6 ps (+7.9 in release 1.0)
   * - power at workload, TT
     - 22.8 mW
     - 234.8 mW, the eight tiles included
   * - cells after placement and routing, without tap and fill cells
     - 47,307
     - 38,102 of the top's own (38,275 in release 1.0)
   * - line and branch coverage
     - 99.0%, 98.8%
     - 99.5%, 99.1%
   * - mutants caught, all and control
     - 100%, 90%
     - 93%, 90%, survivors 23, 27, 97 and 107 as in release 1.0

Project checks
--------------

.. code-block:: text

   SCAN SHIFT PASS rls_tile: 4 of 4 chains shift, 9422 of 9422 flops on chains
   SCAN SHIFT PASS rls_solver: 36 of 36 chains shift, 3490 of 3490 flops on chains, 75376 more in the tiles
   XPROP PASS rls_tile: 7 control outputs known in all 399 cycles from cycle 2 after reset
   XPROP PASS rls_solver: 10 control outputs known in all 391 cycles from cycle 10 after reset
   SLVT PASS block (rls_solver and 8 tiles): 12.3% SLVT (51284 of 416558 cells; LVT 106532, RVT 258742; limit 28%)
   ir_report: every rail of every tile instance and of the top within 3.0% at 1.25 x peak
   FLAT TIMING PASS: setup and hold met in 6 corner and mode sessions
   HIERARCHY SKEW PASS: every pair within 30 ps in 6 corner and mode sessions

Flat timing gave +13.7 ps of setup at SS and +7.9 ps of hold at FF in every mode, and the skew check found the tile pairs within 15.0 ps at SS and 19.5 ps at FF and the crossings within 16.8 ps. The checkout had been moved to commit cbbcdcd before these two scripts ran, and none of the files that they read differs between the two commits. The drop per instance is that of release 1.0 (worst ``u_tile_3`` VSS 1.96%, ``u_tile_5`` VDD 1.50%), and the maps in ``doc/images`` are this run's, now drawn with their scale, the tile outlines and the bumps.

SRAM clocks
-----------

``make clock-report-top`` on the release layout gives the latencies below at SS, min / mean / max in ps. The clock ECO balanced six SRAMs to their registers. The other four hang from a register leaf or above the latest registers after the tree stage and stay late, as skew that their write paths use (run top-sramclock-1).

.. list-table::
   :header-rows: 1

   * - sinks
     - release 1.0
     - release 1.0.1
   * - SRAM clock pins
     - 286.4 / 382.6 / 446.4
     - 371.0 / 397.4 / 445.9
   * - other ``clk`` registers
     - 366.3 / 375.4 / 388.9
     - 366.1 / 375.4 / 388.7
   * - lane port registers
     - 365.9 / 373.0 / 385.6
     - 366.0 / 373.0 / 385.3
   * - hold buffers on SRAM inputs
     - 1,078
     - 1,102

Hand-off
--------

``make -j6 handoff`` took 20 minutes and ``make timing-report`` one. The layout folders of both levels were listed with their dates before and after them. The only files that differed were the temporary sums that the layout targets write while they compare their inputs, and no stage database, DEF, GDS or log changed. Since this run the temporary sum is removed when nothing changed. The manifest (``build/handoff/manifest.csv``, 38 views of run release-1.0.1 at cbbcdcd) names the final DEF that sign-off read at each level (tile ``367efec825d2``, top ``3de572e867b7``) and confirmed that the handed-off databases write the same DEFs and that both sign-off reports say SIGNOFF PASS.

The SPEF views are sign-off's own extraction, and the SDC views are written for each mode and corner with the register that sign-off's helper picks there. ``build/handoff/sdc_check.csv`` gave every port group of both levels, in every mode, the same worst setup and hold slack on the hand-off files as on the project's constraints, to 0.001 ps at SS and FF (``HAND-OFF SDC PASS``), in OpenROAD's timer and in OpenSTA alone. ``make handoff-bad-inputs`` failed the manifest and the check on every bad input, a sourced SDC, another DEF, another verdict, a missing report, an output delay 2 ps longer, a removed reference pin, removed output delays and a failing session among them.

``make timing-report`` times the same hand-off parasitics in the layout tool's timer. It found no failing endpoint and no slew, capacitance or fanout violation in any of the 12 sessions. Its worst setup slack at SS is +7.3 ps at the tile, on another path than sign-off's +19.7 ps, and +17.6 ps at the top. Its worst hold is +8.0 ps and +7.6 ps at FF.

Not run
-------

Sign-off's DRC and the others ran in the release run itself, and nothing was left out of it. The flat timing's bad inputs (``make flat-timing-bad-inputs``) were not run on this build.
