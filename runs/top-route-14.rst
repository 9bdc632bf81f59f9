top-route-14: clock latency and skew across levels on the new outlines
======================================================================

On the old outline (top-route-4) the top's tree reached the tile clock pins at 331 ps and the top's registers at 526 ps mean at SS, and flat timing (flat-timing-3) found 13 tile interface register pairs 30 to 33.2 ps apart. These runs took the top onto its 532.224 x 266.22 um outline with the clocks entering at the middle of the south edge, and then worked on the skew across the tile boundaries. Each top run took the synthesized netlist to GDS on the tile of tile-route-8 (about 14 minutes on 8 threads, or 5 minutes from the ECO stage). Flat timing and the skew check ran in OpenSTA on both levels' netlists and wires (``make hierarchy-skew FLAT_MODES=func``, SS and FF side by side, about 14 minutes on 5 threads).

Latency
-------

Latencies are at SS on extracted wires, for a rising edge, midway between early and late, from the flat sessions.

.. list-table::
   :header-rows: 1

   * - run
     - top registers (ps)
     - tile interface registers (ps)
     - tile clock pins (ps)
   * - top-route-4 (old outline)
     - 526 mean
     -
     - 331
   * - top-route-10
     - 312.8 to 371.5, mean 330.1
     - about 337 to 355
     - 175.5 to 193.4
   * - top-route-11
     - 335.6 to 405.4, mean 359.3
     - 334 to 362
     - 171.5 to 190.8
   * - top-route-13
     - 353.2 to 376.4, mean 363.0
     - 360.4 to 391.0
     -
   * - top-route-14
     - 366.3 to 388.9, mean 375.4
     - within 15 ps of the top's, pair by pair
     - 206.5 to 214.1

The tree's buffers are LVT up to BUFx12f on both levels, on M5 wire estimates, and the tile's own tree is held within 20 ps (tile-route-8). Against top-route-4, the top's registers came about 160 ps earlier and the tile pins about 150 ps earlier.

Skew across levels
------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flat run
     - SS groups failing
     - worst pair (ps)
     - result
   * - top-route-5
     - leaf delay BUFx4 RVT on every top register leaf
     - flat-timing-5
     - many
     - 87
     - rejected
   * - top-route-6
     - no leaf delay
     - flat-timing-6
     - 10
     - 57.4
     - u_tile_4 about 30 ps early
   * - top-route-9
     - delay buffers ahead of tile pins more than 4 ps early
     - flat-timing-7
     - 14
     -
     - rejected, pins 178 to 219 ps
   * - top-route-10
     - the same with a 15 ps window
     - flat-timing-8
     - 6
     - 44.7
     - FF passes
   * - top-route-11
     - and leaf delay BUFx2 LVT
     - flat-timing-9
     - 10 (14 with FF)
     - 65.9
     - rejected
   * - top-route-12
     - the layout tool's own tree repair on the routed top, 20 ps bound
     -
     -
     -
     - its one round was undone (89.0 to 90.8 ps of clock skew in its own measure)
   * - top-route-13
     - ECO on extracted wires: tiles up to the latest top register less 24 ps, early leaves to the latest tile less 20 ps, one BUFx2 LVT a step
     - flat-timing-10
     - 2
     - 32.5
     - setup -8.9 ps on lane capture inputs
   * - top-route-14
     - ECO: tiles to 6 ps below the latest top register, every leaf to the tiles' mean, BUFx2 of the flavor nearest the target, constraints read again
     - flat-timing-11
     - 0 (0 at FF)
     - 17.1 (crossing); tile pairs 14.9 at SS and 19.5 at FF
     - adopted

Tree settings tried and rejected without routing: the tree builder without balancing (``-no_tree_balance``, registers at 386 ps at the estimate), a 20 ps skew bound on the top's tree (421 ps), and an exclusive region for each lane's logic (placement setup -1,156 ps).

Two causes came out of these runs. The tree builder balances the tile pins against the top's registers on the placement estimate, and the routed wires spread the top's register leaves over about 60 ps, with a few far leaves in the tile channels up to 35 ps after the rest. A fixed delay on every leaf moves the whole spread and cannot close it. So the ECO stage measures every tile pin and top leaf on the extracted wires of the routed tree and only adds delay, the tiles first, then each leaf that leads them. The first ECO (top-route-13) stepped 20 to 30 ps a buffer, which left the tiles 30 ps apart (360.4 to 391.0), and the port budgets still counted from the mean arrival before the ECO, so the timing repair missed the lane capture inputs that flat timing then failed by 8.9 ps. top-route-14 picks the buffer flavor (SLVT, LVT or RVT) nearest each target and reads the constraints again.

Flow figures of top-route-14: ECO setup +15.9 ps and hold +9.0 ps, final setup +5.2 ps and hold +9.0 ps with both corners loaded, 0 router DRC violations, 9 buffers ahead of tile clock pins and 309 ahead of 170 top leaves. Hold buffers in top-route-14 (the same placement and tree as top-route-10): 2,983 after the tree, 2,469 at global route and 1,092 more in the ECO after the clock changes.

Runs top-route-10, -12 and -13 ran on working-tree changes over the commit that the runs table names, and those changes are described above. flat-timing-11 on top-route-14 passed in the functional mode: setup +13.7 ps at SS and hold +7.9 ps at FF on both levels' wires, no failing endpoint, and every tile interface and crossing pair within 30 ps at both corners:

.. code-block:: text

   SS func u_tile_1   280 pairs  -14.9 to 14.8 ps   0 over
   SS func clk>axi_clk 957 pairs -17.1 to 7.8 ps    0 over
   FF func u_tile_2   280 pairs  -16.0 to 19.5 ps   0 over
   HIERARCHY SKEW PASS: every pair within 30 ps in 2 corner and mode sessions

The latencies of top-route-14 in the first table are those of ``make clock-report-top``, in the layout tool on the top's extracted wires with the tile's timing view. The sign-off command's timing groups then ran on the same layout (``signoff run signoff/rls_solver.toml --only slack,electrical,clocks -j 4``, run top-timing-14, 23 minutes beside a CI run), in every mode at SS and FF with the tile timed by its views:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 528 s
   PASS  slack        54 of 54 items passed, 530 s
   PASS  clocks       24 of 24 items passed, 1358 s
   figures: period_ns=0.952 setup_slack_ns=0.017521 hold_slack_ns=0.007904

Not run on these layouts: the capture and shift modes of flat timing and the whole sign-off.
