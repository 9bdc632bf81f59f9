tile-signoff-1: first whole sign-off run of the routed tile
============================================================

The whole sign-off ran on the routed tile of tile-route-5 (``signoff run signoff/rls_tile.toml -j 8``, about 15 minutes), with the IR run fed only at the 416 landings a net of the top's stacks (``signoff/rls_tile.sources.toml``, copied from ``make bumps-top``) and with the power of the tile bench's workload run. Every design check passed. The run failed only because ``runs/signoff.csv`` had no row for the tile yet:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rls_tile: run once with --record, and commit it
   SIGNOFF FAIL rls_tile (not signed off): 26 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

No layout or setting changed. The same run with ``--record`` (tile-signoff-2) wrote the 13 recorded figures, which are committed, and ended with ``SIGNOFF PASS rls_tile: 26 passed``. The not-applicable checks have nothing to judge here: the tile holds no macro, ASAP7 has no antenna rules, and no view, fault, goal or frozen start is listed. A third whole run without ``--record`` (tile-signoff-3) compared the 13 figures with the committed ones and ended with ``SIGNOFF PASS rls_tile: 27 passed``. The figures of all three runs are the same.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - tile-signoff-1
     - tile-signoff-2
   * - verdict
     -
     - FAIL (record)
     - PASS
   * - setup slack, func SS
     - >= 0
     - +28.1 ps
     - +28.1 ps
   * - hold slack, func FF
     - >= 0
     - +8.7 ps
     - +8.7 ps
   * - clock slew at TT
     - 60 ps
     - 30.5 ps
     - 30.5 ps
   * - port register skew, SS
     - 47.6 ps
     - 11.1 ps
     - 11.1 ps
   * - workload power, TT
     -
     - 22.2 mW
     - 22.2 mW
   * - IR drop VDD / VSS
     - 0.5%
     - 0.351% / 0.382%
     - 0.351% / 0.382%
   * - router and deck DRC
     - 0
     - 0 / 0
     - 0 / 0
   * - utilization
     - 68%
     - 66.7%
     - 66.7%

The workload's power is well below the placement estimate of top-ir-1 (33.6 mW at an activity of 0.25 on every net, 0.60% and 0.58%), so the tile meets its 0.5% share of the drop on the committed grid, and the 2.7 um M5 pitch tried in that estimate is not needed. The worst points are under the clock tree's last buffers (``clkbuf_3_1__f_clk`` on VSS at 20.7, 56.7 um). At 1.25 times peak the tile's own drop scales to 0.48% of the 0.625% that it may use.

The deck ran on 36 of the tile's 135 windows of about 10 um. The check ran again alone with ``--seed`` 2, 3 and 4 (``--only drc``, about 6 minutes each), which took the four runs together over 91 of the 135 windows, and none found a marker outside the 11 rules that stock blocks also break. The other 44 windows were not checked.

What passed with a caveat
-------------------------

* ``rtl`` proved 8,199 of 9,422 register next states, and 1,223 (the rotators' ``cos_beta_high`` and their neighbours) rest on 64 random runs of 20,000 cycles. The project's own equivalence run (``make equiv-tile``) proves the routed netlist equal to the RTL with ``scan_en`` held at 0, in 20 s.
* Hold at FF has 8.7 ps. Flat timing across the hierarchy has read hold inside a block 4 to 6 ps worse than the block alone, so the top's flat timing must be read before this margin is counted on.
* Five control mutants survive (15 of 20 caught against a bar of 14). They belong to the tile bench.
* Power and IR come from a run without cell delays, so glitch power is left out. The scan shift mode was not searched for crossings, and one set of RC rules serves the slow and the fast corner.

Continuous integration
----------------------

CI now builds the tile through detailed routing, finishing and views (``make views-tile``), fails on a router DRC violation or a negative setup or hold slack in the final report that ``signoff/pending`` does not list (``make check-route-tile``), runs that check on bad inputs (``make check-route-bad-inputs``), and proves the routed netlist equal to the RTL (``make equiv-tile``). The check was seen to fail on a DRC count of 3, on setup and hold slack of -4.2 and -1.5 ps, on a missing report and on a miss under a pending row of another check, and to pass those misses once rows of their own list them.

A clean clone at commit 9e71fb6, whose CI also routes the top, ran the whole CI in 508 s with every step passing. The tile steps took 126 s from the RTL to the views, under 1 s for both route checks and 14 s for equivalence, and the clone's final DEF of the tile is identical to the one signed off here. A later step compares the committed feed points with those that ``make bumps-top`` writes from the current top floorplan (1 s), and it fails when one point of the committed copy is moved. That step was run alone in the same clone and not inside the timed run.
