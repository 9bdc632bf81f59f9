tile-place-2: setup repair on the legal placement
=================================================

The first placement of the tile's full RTL (``ROTATORS`` = 2, 43,754 cells from synthesis) reached -81.6 ps of setup slack in the functional mode at the slow corner, with ideal clocks, 5% derates and 30 ps of uncertainty. The stock flow repairs only design rules at placement, so the netlist went to the clock tree stage as synthesis built it.

Every failing path was logic. The worst ran through the tap update's final sum, and the rest through the rotators' half products and the boundary's square and refinement products.

.. code-block:: text

   slack   start                                   end                                     gates  logic  wire
   -81.6   u_tap_update.partial_low[12]            u_tap_update.result[46]                 28     848.4  49.9
   -63.1   g_rotator[0].u_rotator.sine_beta[12]    g_rotator[0].u_rotator.sine_beta_high   16     809.9  39.6
   -62.3   g_rotator[0].u_rotator.gain_operand[2]  g_rotator[0].u_rotator.cos_gain_low     21     831.7  21.3
   -46.4   u_condition.beta[3]                     u_boundary.sin_beta_product[33]         26     833.5  28.1

A hook after detailed placement now runs setup repair on the legal placement and legalizes again. It resized 20,965 cells (11,170 of them to another threshold), took out 646 buffers and put in 1,116, and rebuilt 786 cones of logic.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - cell area (um2)
     - utilization
     - SLVT
   * - tile-place-1, no repair
     - -81.6
     - -4,563
     - 7,692
     - 66.1%
     - 10.2%
   * - tile-place-2, setup repair
     - +28.2
     - 0
     - 7,571
     - 65.0%
     - 15.8%

Both runs used the tile RTL of the working tree before it was committed in 7995809, so their netlists differ a little from later ones. The rebuilt cones make the equivalence check of the placed netlist longer. The clock tree, hold repair, routing and IR drop were not run.
