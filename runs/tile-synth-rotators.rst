Size of the tile and the top, and the number of rotators
========================================================

The tile was synthesized at the slow corner with ``ROTATORS`` = 2, the planned value (``make synth-tile``). The last synthesis before the signed-off layout (tile-signoff-3) gave 42,931 cells, 9,422 of them registers and 130 clock gates, against the estimate of 37,000 and the specification's ceiling of 74,000.

Only P = 2 was synthesized. The RTL stops elaboration at any other value, because P = 1 needs a gain register of 20 rows and an interleaved schedule of its own, and P = 3 would pass a row's gain between rotators. The plan's rule (set P to the count nearest 37,000) could therefore not be applied, and P stays at 2 with the locked goal of 59 cycles an update, which the workload run meets. The shortfall is listed as ``tile_size`` in the pending list. A smaller reciprocal square root (one Newton step from a larger table) is the first place to look for area.

Netlists at the freeze
----------------------

Both levels were synthesized again from the RTL at its freeze (commit 8bdc97e), with ``make synth-tile`` and ``make synth-top`` writing to a trial folder at four threads. Both netlists came out byte for byte equal to those of the flow, so every figure below is that of the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - cells
     - registers
     - area (um2)
   * - ``rls_tile``
     - 42,931
     - 9,422
     - 6,712.3
   * - ``rls_solver`` (own cells, without 10 SRAMs and 8 tiles)
     - 13,699
     - 3,490
     - 1,946.5 (8,826.2 with the SRAMs)

Trial at one rotator (tile-synth-p1)
------------------------------------

A copy of the RTL with ``ROTATORS`` = 1 in the package, and nothing else changed, was synthesized with the flow's tile target in a trial folder. Synthesis stopped at elaboration on the sequencer's check that ``ROTATORS`` is 2 (the ``$fatal`` in its block ``g_unsupported``), so no cell count exists for P = 1. P = 3 stops at the same check and was not tried.

Units of the tile (tile-units-1, tile-units-2)
----------------------------------------------

In the flow's netlist 33,379 of the tile's cells (77.8%) carry no unit name, so the units were counted by instance path in two further syntheses from the same RTL. Run tile-units-1 kept every module as a block of its own, with nothing optimized across its borders, and gave 47,800 cells. Run tile-units-2 optimized across the borders as the flow does and then assigned the cells to the modules, and gave the flow's 42,931.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - unit
     - cells, modules kept (tile-units-1)
     - cells, optimized across (tile-units-2)
     - registers
   * - ``u_boundary``
     - 18,893
     - 18,083
     - 3,196
   * - ``g_rotator[0].u_rotator``
     - 7,594
     - 7,136
     - 1,131
   * - ``g_rotator[1].u_rotator``
     - 7,552
     - 7,260
     - 1,136
   * - ``u_factor_file`` (with 130 clock gates)
     - 6,298
     - 4,621
     - 2,680
   * - ``u_tap_update``
     - 4,572
     - 3,694
     - 602
   * - ``u_sample_in``
     - 1,628
     - 879
     - 351
   * - ``u_sequencer``
     - 668
     - 607
     - 124
   * - ``u_tap_out``
     - 193
     - 136
     - 38
   * - ``u_condition``
     - 108
     - 74
     - 26
   * - registers of ``rls_tile`` itself
     - 138
     - 138
     - 138
   * - gates without a unit
     - 156
     - 303
     - 0
   * - total
     - 47,800
     - 42,931
     - 9,422

The boundary unit serves both phases whatever P is, and so does the factor file, whose two read ports each select among the 55 entries of one phase. A rotator is 7,100 to 7,600 cells, a sixth of the tile, not the third that the plan assumed.

Estimate at one rotator
-----------------------

Without a netlist, P = 1 is estimated from run tile-units-2. One rotator fewer leaves 42,931 - 7,260 = 35,671 cells. The remaining rotator would hold the state of both phases: ten more gain rows of 24 bits, a second rotation pair and its products with beta, and a second column sum, about 350 registers with their selection, or some 700 cells. P = 1 therefore comes to about 36,000 to 36,500 cells, 500 to 1,000 below 37,000, where P = 2 is 5,931 above. P = 1 stays nearer 37,000 than P = 2 as long as what it adds is less than the 7,260 cells of the rotator that it removes, so on this estimate the plan's rule would choose P = 1.

At P = 1 an update takes 110 + 4 = 114 cycles, so a frame of 251 updates takes about 28,600 cycles (27.3 us) in place of 14,809 (14.1 us), and the locked goal of 59 cycles would have to be derived again at 114. No schedule for P = 1 has been written or run in the reference model, so whether the read-rotate-write loop and the hand-over between updates fit in 114 cycles is not known. P stays at 2 because the frozen RTL builds no other value.

The top's own cells (top-units-1)
---------------------------------

In the flow's netlist of the top, 10,205 of the 13,699 cells (74.5%) carry no unit name. Only the registers and the four kept cells of the reset synchronizers do. Run top-units-1 kept every module as a block of its own and gave 13,688 cells, 11 fewer than the flow, with the same 3,490 registers in the same units. Only five cells stayed outside every module: a tie cell and four buffers that hold the top's four scan outputs low until layout stitches the chains. The specification's table of the top's units comes from this run.

A run that optimized across the borders before assigning cells to modules (top-units-2) gave the flow's 13,699 but left 2,113 cells outside every module and put 1,116 cells into the eight capture SRAM wrappers, which hold one gate each in the RTL, so it was not used for the table.

The four unit runs used a copy of the synthesis script with one added line for the hierarchy, since the flow has no target for them. The counts were made with ``make unit-cells`` on those netlists (``UNIT_TOP_NETLIST`` and ``UNIT_TILE_NETLIST``), and ``make unit-cells-bad-inputs`` shows the count failing on a statement it cannot read, a stray character, a top without cells and a missing netlist.
