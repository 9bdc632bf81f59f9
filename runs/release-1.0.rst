release-1.0: make signoff from a clean checkout
===============================================

Release 1.0 is commit 08a0dfd. It was cloned into an empty folder with an empty build folder and built with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which ran synthesis and the layout of both levels, the sign-off command on the tile and then on the top, the project's checks, the drop report, flat timing and the skew check across levels. The run took 145 minutes and ended with status 0. ``make handoff timing-report THREADS=8`` followed on the same build (11 minutes), and the manifest was written again with ``HANDOFF_RUN=release-1.0`` once the run's own outputs (the drop maps and ``runs/signoff.csv``) had been taken out of the clone's working tree, so that it names the clean commit.

Both routed layouts are the same as those of runs tile-route-8 and top-route-14. The final DEFs of both levels have the same checksum as those of the working build, so the clock report and the flat timing of those runs apply to the release layout too.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rls_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rls_solver: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check found no locked limits beside the clone and was not applicable there. On the same commit in the working checkout, ``signoff lock`` compared both limits files and gave ``LOCK PASS`` (0 of 2 locked files missing or changed). The kit has no antenna rules, and no ECO freezes anything.

.. list-table::
   :header-rows: 1

   * - figure
     - rls_tile
     - rls_solver
   * - die area
     - 11,841 um2 (goal at most 11,900)
     - 141,689 um2 (goal at most 145,000)
   * - setup slack, every mode, SS
     - +19.7 ps
     - +17.5 ps (``u_tile_1/snap_rdata[13]`` to ``u_snapshot.pack[13]``)
   * - hold slack, every mode, SS and FF
     - +8.0 ps
     - +7.9 ps
   * - power at workload, TT
     - 22.8 mW
     - 234.8 mW, the eight tiles included
   * - cells after synthesis
     - 42,931
     - 13,699 of the top's own
   * - routed wire length
     - 204,585 um
     - 685,074 um of the top's own
   * - line and branch coverage
     - 99.0%, 98.8%
     - 99.5%, 99.1%
   * - DRC windows
     - 36 of 130
     - 292 of 1,458

The mutant check passed at both levels with the survivors that it notes (tile survivors 94 and 103, top survivors 23, 27, 97 and 107), which the verification document follows up.

Project checks
--------------

.. code-block:: text

   SCAN SHIFT PASS rls_tile: 4 of 4 chains shift, 9422 of 9422 flops on chains
   SCAN SHIFT PASS rls_solver: 36 of 36 chains shift, 3490 of 3490 flops on chains, 75376 more in the tiles
   XPROP PASS rls_tile: 7 control outputs known in all 399 cycles from cycle 2 after reset
   XPROP PASS rls_solver: 10 control outputs known in all 391 cycles from cycle 10 after reset
   SLVT PASS block (rls_solver and 8 tiles): 12.3% SLVT (51257 of 416731 cells; LVT 106492, RVT 258982; limit 28%)
   ir_report: every rail of every tile instance and of the top within 3.0% at 1.25 x peak
   FLAT TIMING PASS: setup and hold met in 6 corner and mode sessions
   HIERARCHY SKEW PASS: every pair within 30 ps in 6 corner and mode sessions

Flat timing, with both levels' netlists and parasitics in one session a corner and mode:

.. list-table::
   :header-rows: 1

   * - corner
     - func setup / hold
     - capture setup / hold
     - shift setup / hold
     - worst skew, tile pairs / crossings
   * - SS
     - +13.7 / +24.5 ps
     - +13.7 / +24.5 ps
     - +5,436.9 / +24.5 ps
     - 14.9 / 17.1 ps
   * - FF
     - +125.2 / +7.9 ps
     - +125.2 / +7.9 ps
     - +5,711.5 / +7.9 ps
     - 19.5 / 8.8 ps

Timing in every mode
--------------------

``make timing-report`` reads each routed database with the hand-off parasitics of one corner in a session of its own. Its figures come from the layout tool's own extraction and timer, not from sign-off's, and read lower than sign-off at SS (tile +2.6 ps against +19.7 ps, top +6.1 ps against +17.5 ps). The full reports are under ``build/reports/timing``.

.. code-block:: text

   level,mode,corner,wns_ps,tns_ps,whs_ps,ths_ps,setup_failing_endpoints,hold_failing_endpoints,slew_violations,capacitance_violations,fanout_violations,groups_without_path
   rls_tile,func,SS,2.6,0.0,24.5,0.0,0,0,0,0,0,-
   rls_tile,func,FF,236.6,0.0,7.9,0.0,0,0,0,0,0,-
   rls_tile,capture,SS,2.6,0.0,24.5,0.0,0,0,0,0,0,-
   rls_tile,capture,FF,236.6,0.0,7.9,0.0,0,0,0,0,0,-
   rls_tile,shift,SS,3733.8,0.0,24.5,0.0,0,0,0,0,0,-
   rls_tile,shift,FF,3855.6,0.0,7.9,0.0,0,0,0,0,0,-
   rls_solver,func,SS,6.1,0.0,26.2,0.0,0,0,0,0,0,resets:hold
   rls_solver,func,FF,131.5,0.0,9.0,0.0,0,0,0,0,0,resets:hold
   rls_solver,capture,SS,6.1,0.0,26.2,0.0,0,0,0,0,0,-
   rls_solver,capture,FF,131.5,0.0,9.0,0.0,0,0,0,0,0,-
   rls_solver,shift,SS,5428.1,0.0,26.2,0.0,0,0,0,0,0,-
   rls_solver,shift,FF,5707.4,0.0,9.0,0.0,0,0,0,0,0,-

In the functional mode the reset inputs have no hold path, because the functional constraints bound only their wire to the first synchronizer stage (476 ps) and check no hold on them. The worst path of each group of the top in the functional mode, setup / hold in ps:

.. list-table::
   :header-rows: 1

   * - group
     - SS
     - FF
   * - lane inputs
     - 21.0 / 52.6
     - 134.4 / 18.0
   * - lane outputs
     - 6.1 / 82.7
     - 131.5 / 38.3
   * - AXI inputs
     - 472.1 / 48.6
     - 751.4 / 10.4
   * - AXI outputs
     - 689.9 / 116.4
     - 859.5 / 55.5
   * - irq
     - 906.1 / 138.3
     - 1,015.4 / 61.7
   * - tile inputs
     - 19.5 / 103.6
     - 341.8 / 22.8
   * - tile outputs
     - 17.9 / 115.1
     - 312.6 / 42.9
   * - clk to axi_clk
     - 46.2 / 127.6
     - 415.2 / 35.9
   * - axi_clk to clk
     - 33.3 / 140.5
     - 365.1 / 46.4
   * - scan chains
     - 170.7 / 26.2
     - 423.4 / 9.0

Clock latency by sink class (count, minimum, mean, maximum and spread, ps):

.. list-table::
   :header-rows: 1

   * - sinks
     - SS
     - FF
   * - top registers
     - 2,267: 366.3 / 375.4 / 388.9, 22.6
     - 216.0 / 224.9 / 237.6, 21.6
   * - lane port registers
     - 712: 365.9 / 373.0 / 385.6, 19.7
     - 215.8 / 224.9 / 238.7, 22.9
   * - AXI registers
     - 511: 370.4 / 373.3 / 376.2, 5.8
     - 221.9 / 223.8 / 226.1, 4.1
   * - tile clock pins
     - 8: 206.5 / 210.3 / 214.1, 7.6
     - 126.8 / 134.3 / 139.8, 13.0
   * - SRAM clock pins
     - 10: 286.4 / 382.6 / 446.4, 160.0
     - 173.7 / 228.2 / 264.3, 90.6
   * - tile registers, inside the tile
     - 9,422: 170.8 / 175.8 / 186.2, 15.4
     - 96.4 / 102.8 / 106.2, 9.8

No slew, capacitance or fanout violation was found in any session. The worst slew was 208.6 ps on the top and 131.9 ps on the tile at SS.

Drop at 1.25 times peak
-----------------------

From the sign-off IR runs of both levels (``make ir-report``). The tile's own drop is 2.07 mV on VDD and 2.39 mV on VSS.

.. list-table::
   :header-rows: 1

   * - where
     - VDD, top / total mV
     - VDD at 1.25 x peak
     - VSS, top / total mV
     - VSS at 1.25 x peak
   * - top's own cells
     - 5.69
     - 1.02%
     - 6.17
     - 1.10%
   * - ``u_tile_0``
     - 2.82 / 4.89
     - 0.87%
     - 5.72 / 8.12
     - 1.45%
   * - ``u_tile_1``
     - 3.39 / 5.46
     - 0.97%
     - 5.39 / 7.78
     - 1.39%
   * - ``u_tile_2``
     - 5.48 / 7.54
     - 1.35%
     - 8.08 / 10.47
     - 1.87%
   * - ``u_tile_3``
     - 5.46 / 7.53
     - 1.34%
     - 8.59 / 10.98
     - 1.96%
   * - ``u_tile_4``
     - 6.16 / 8.22
     - 1.47%
     - 7.54 / 9.93
     - 1.77%
   * - ``u_tile_5``
     - 6.31 / 8.38
     - 1.50%
     - 8.01 / 10.40
     - 1.86%
   * - ``u_tile_6``
     - 3.22 / 5.29
     - 0.95%
     - 5.87 / 8.26
     - 1.48%
   * - ``u_tile_7``
     - 3.88 / 5.95
     - 1.06%
     - 5.61 / 8.00
     - 1.43%

The worst is ``u_tile_3`` on VSS at 1.96% against the limit of 3%. Where the tile's drop lies against its units is given in the floorplan chapter (``scripts/ir_regions.py`` at commit 491423e, on this run's tile IR files).

Hand-off
--------

``make handoff`` wrote 24 views, each listed with its size and SHA-256 in ``build/handoff/manifest.csv`` under run release-1.0 at 08a0dfd:

.. list-table::
   :header-rows: 1

   * - view
     - rls_tile
     - rls_solver
   * - GDS
     - ``rls_tile.gds``
     - ``rls_solver.gds``, eight tile instances merged
   * - LEF
     - ``rls_tile.lef``: 188 pins south and 9 north on M5, VDD and VSS on M6 (18 each), obstructions M1 to M6
     - ``rls_solver.lef``: 714 pins south and 64 north on M5, 127 west on M4, VDD and VSS on M8 and M9, obstructions M1 to M7
   * - Liberty
     - ``rls_tile_slow.lib``, ``_typical``, ``_fast``
     - ``rls_solver_slow.lib``, ``_typical``, ``_fast``
   * - netlist
     - ``rls_tile.v``
     - ``rls_solver.v``
   * - SPEF
     - ``rls_tile_slow.spef``, ``_typical``, ``_fast``
     - ``rls_solver_slow.spef``, ``_typical``, ``_fast``
   * - SDC
     - ``rls_tile_func.sdc``, ``_capture``, ``_shift``
     - ``rls_solver_func.sdc``, ``_capture``, ``_shift``

The manifest check confirmed that the tile's GDS, LEF and three Liberty views are the same files that the top merged and was signed off with.

Checks on bad inputs
--------------------

On the release build, ``make checks-bad-inputs``, ``make handoff-bad-inputs`` and ``make timing-report-bad-inputs`` each ended with every check failing on its bad input. ``make ir-report-bad-inputs`` (commit 6e75d7f) did the same after its first version passed the input without ``u_tile_3``, because it removed only rows named with a pin. ``make flat-timing-bad-inputs`` was not run again in this release, because it starts two flat sessions of its own.

Open and not run
----------------

* ``lane_port_clock_latency`` stays in ``signoff/pending`` with its figures. The lane port registers sit at the block's mean insertion delay, and the chip must balance its lane DSP to it (integration notes).
* The sign-off command was not run with ``--release``.
* ``make handoff`` and ``make timing-report`` after ``make signoff`` laid both levels out again, because the tile's views are rewritten each time and the top then counts as out of date. The new layouts had the same DEF checksums, so the sign-off reports still describe them, but the hand-off's timestamps are those of the second layout.
* The SRAM timing rests on the typical-only SRAM model and is an estimate.
