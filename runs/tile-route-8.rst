tile-route-8: the tile on its 121.824 x 97.2 um outline
=======================================================

The tile moved from 140.4 x 86.4 um to 121.824 x 97.2 um (11,841 um2 against the goal of 11,900 um2), with the core 1.08 um inside the outline and the M5 strap pairs starting 0.3 um into the core, so that a 23rd pair feeds the east edge. The outline's derivation is in the Floorplan chapter of the specification. Three clock tree settings were tried on it (commit b361964 plus the outline, runs tile-route-6 and -7; commit fc01ebb for tile-route-8). Each ran from the synthesized netlist to GDS on 8 threads in about 5 minutes, and tile-route-8 gave the same DEF again on 4 threads.

.. list-table::
   :header-rows: 1

   * - run
     - tree buffers, skew bound
     - insertion at the estimate (ps)
     - hold buffers
     - routed cells / core
     - result
   * - tile-route-5 (old outline)
     - stock list, no bound
     - 181 to 247 (routed)
     -
     - 66.3%
     - reference
   * - tile-route-6
     - every LVT buffer, 15 ps
     -
     -
     - 69.2%
     - outside the 67 to 69% window
   * - tile-route-7
     - stock RVT list, 20 ps
     - 286
     -
     - 70.0%
     - slower tree, outside the window
   * - tile-route-8
     - LVT BUFx4 to BUFx12f, 20 ps
     - 194 to 203 (skew 8.9)
     - 658
     - 68.5%
     - adopted

With the larger LVT buffers in the list the tree needed 1,024 hold buffers, against 658 with BUFx12f at most. The flow's own figures on the routed tile of tile-route-8 (both corners loaded) were setup +11.4 ps and hold +7.9 ps, with no router DRC violation.

IR drop on the new landings
---------------------------

The tile's IR check ran alone on the layout of tile-route-8, fed at the 414 VDD and 396 VSS landings of the new top grid (``signoff run signoff/rls_tile.toml --only ir``, run tile-ir-1). The worst drop was 0.341% of the supply (2.39 mV), against the tile's share of 0.5%.

Whole sign-off
--------------

The whole sign-off ran on this layout without ``--record`` (``signoff run signoff/rls_tile.toml -j 8``). Of 28 checks, 27 passed. The ``record`` check failed, because the run's figures differ from the old outline's row in ``runs/signoff.csv`` by more than 2%:

.. code-block:: text

   setup_slack_ns 0.0197   power_mw 22.8   cell_area_um2 7786.3   die_area_um2 11841

A second whole run, with ``--record`` (run tile-signoff-6, ``signoff run signoff/rls_tile.toml --record -j 4``, 48 minutes beside a CI run), gave SIGNOFF PASS and wrote the new outline's figures to ``runs/signoff.csv``:

.. code-block:: text

   figures: die_area_um2=11841 core_area_um2=11373 cell_area_um2=7786.3 power_mw=22.809
            setup_slack_ns=0.019654 hold_slack_ns=0.007985 timed_endpoints=57021
   SIGNOFF PASS rls_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The DRC deck ran on 36 of the tile's 130 windows, and the equivalence check left 1,222 of 28,315 compare points to 20,000 random cycles, as sign-off's notes say.
