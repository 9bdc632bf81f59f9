tile-signoff-4 and top-signoff-3: both levels pass
===================================================

Both runs are whole sign-off runs with ``--record`` on the layouts of runs tile-route-5 and top-route-4, after the RTL freeze and the benches' last checks. The tile ran first (``signoff run signoff/rls_tile.toml -j 8``, 14 minutes), so that the top's ``levels`` check found a passing run of the tile on the same GDS and RTL. The top took 56 minutes on 8 threads, most of them in the DRC deck, while a clean clone ran CI on the same machine.

Tile
----

.. code-block:: text

   PASS  slack        45 of 45 items passed, 279 s
   PASS  coverage     3 of 3 items passed, 337 s
   PASS  mutants      2 of 2 items passed, 733 s
   PASS  gatesim      12 of 12 items passed, 666 s
   PASS  ir           2 of 2 items passed
   figures: bench_update_cycles=59 synth_cells=42931 die_area_um2=12131 core_area_um2=11645 cell_area_um2=7723.6
            wire_length_um=2.0477e+05 power_mw=22.198 period_ns=0.952 setup_slack_ns=0.028074 hold_slack_ns=0.008669
   SIGNOFF PASS rls_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The tile's layout and netlist are those of run tile-signoff-3, so its timing, power and drop are unchanged. The new bench checks caught 30 of 30 mutants over all modules and 18 of 20 in control logic (15 of 20 before). Coverage is 99.0% of lines and 98.8% of branches.

Top
---

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 641 s
   PASS  crossings    6 of 6 items passed, 119 s
   PASS  slack        54 of 54 items passed, 353 s
           setup/func/SS: 0.007321 ns (at least 0), lane_cap_data[296] to u_lane_4.u_capture.write_data[40]$_DFF_P_/D
   PASS  ir           2 of 2 items passed, 1035 s
           drop/VDD: 1.106 % (at most 1.9), 7.74 mV at u_tile_3 (227.448, 257.964)
           drop/VSS: 1.1084 % (at most 1.9), 7.76 mV at u_tile_5 (378.648, 257.58)
   PASS  mutants      2 of 2 items passed, 1806 s
   PASS  drc          3 of 3 items passed, 3004 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_update_cycles=59 synth_cells=13699 die_area_um2=1.8377e+05 core_area_um2=1.8181e+05
            cell_area_um2=4395.6 wire_length_um=6.2772e+05 power_mw=229.44 period_ns=0.952
            setup_slack_ns=0.007321 hold_slack_ns=0.001696
   SIGNOFF PASS rls_solver: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - failed checks
   * - top-signoff-2 (b55cd75)
     - +11.3
     - +0.7
     - gatesim, crossings
   * - top-signoff-3 (9ea332c)
     - +7.3
     - +1.7
     - none

Both timing margins lie on lane capture inputs. Coverage of the top is 99.5% of lines and 99.1% of branches, and 28 of 30 mutants over all modules and 18 of 20 in control logic were caught. The drop report of both runs (``make ir-report``) gives 1.86% at 1.25 times peak in the worst tile instance (``u_tile_5``, VSS) and 0.91% in the top's own cells, against 3%.

The project's own scripts on the same layouts: the scan shift passes on all 36 chains, the four-state check and the SLVT share (18.7% at the top, 13.7% for the whole block) pass, flat timing passes in every mode at SS and FF (flat-timing-3), and the skew check across levels fails on 13 tile interface pairs at SS (worst 33.2 ps against 30 ps), which stays in the pending list. The clean clone's CI passed all 16 steps in 22 minutes and rebuilt both final DEFs byte for byte.
