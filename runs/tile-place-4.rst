tile-place-4: layout at high effort
===================================

With the committed tile RTL and setup repair at placement, the tile placed at -57.1 ps (tile-place-3), past the target of -48 ps. All 41 failing ends were logic, between 17 and 27 gates deep and under 55 ps of wire.

.. code-block:: text

   slack   start                                   end                                     gates  logic  wire
   -57.1   u_boundary.estimate_square[3]           u_boundary.first_low[25]                21     845.1  38.7
   -45.2   g_rotator[0].u_rotator.sample[1]        g_rotator[0].u_rotator.product_low[28]  21     794.3  45.0
   -44.7   u_boundary.refined_square[2]            u_boundary.second_low[32]               22     832.8  35.4
   -44.3   u_tap_update.use_scale                  u_tap_update.partial_high[28]           25     804.1  51.1

Repeating only the detailed placement stage at high effort gave +18.6 ps on the same global placement (tile-place-3h). Every layout step now runs at high effort, and the whole placement from the floorplan on gave -4.6 ps (tile-place-4). The one failing end is the tap update's final sum, which ends in a ripple of eight full adders (``u_tap_update.partial_low[13]`` to ``u_tap_update.result[47]``, 23 gates, 775 ps of logic).

.. list-table::
   :header-rows: 1

   * - run
     - effort
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cell area (um2)
     - cells
   * - tile-place-3
     - normal
     - -57.1
     - -3,345
     - 19.1
     - 7,544
     - 46,988
   * - tile-place-3h
     - high at detailed placement
     - +18.6
     - 0
     -
     -
     -
   * - tile-place-4
     - high
     - -4.6
     - -4.6
     - 17.7
     - 7,487
     - 46,165

The run takes about 80 s on 8 threads. Placement slack moved between +28 and -5 ps over the RTL edits of these runs, so the margin to the target is small while the rotators, boundary and tap update keep 20 or more gates between registers. The clock tree, hold repair, routing and IR drop were not run. Run 3 used a working tree with edits to ``rls_boundary.sv`` and ``rls_tap_update.sv`` that were committed later.
