Tartan-RLS specification
========================

Tartan-RLS solves the transmit predistortion taps of the eight DAC lanes of a coherent DSP. Each lane has two interleaved DAC phases. The block takes aligned reference and feedback captures of every lane, runs inverse QR-RLS on each phase's 10-tap problem in the lane's own tile, and returns the 20 taps of the lane to its predistorter. Software controls it over an AXI4-Lite slave and keeps snapshots of every lane's factors and taps for a warm restart after a DAC retrain. There is one instance per chip.

The block is one ASAP7 partition with a core clock of 1.05 GHz at the slow corner (SS, 0.63 V, 100 C). This document gives the plan of the block and includes the chapters on the tile, the interface and the floorplan.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - level
     - module
     - instances
     - contents
   * - top
     - ``rls_solver``
     - one
     - AXI4-Lite slave and registers, capture writers, frame scheduling, snapshot engine, SRAM window, tap return, reset distribution, ten SRAMs
   * - tile
     - ``rls_tile``
     - ``u_tile_0`` to ``u_tile_7``, lane n in ``u_tile_n``
     - one lane's solver, hardened once and placed eight times

The capture SRAMs are ``u_cap_ram_0`` to ``u_cap_ram_7`` and the snapshot SRAMs ``u_snap_ram_0`` (lanes 0 to 3) and ``u_snap_ram_1`` (lanes 4 to 7). Every SRAM is a ``fakeram_256x64`` macro behind the wrapper ``rls_sram_256x64``, clock gates are the kit's ICG behind ``rls_clock_gate``, and reset synchronizers are ``rls_reset_sync``. The layout and timing scripts find these objects by name.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - period
     - relation
   * - ``clk``
     - 952 ps
     - core clock of the top and of every tile
   * - ``axi_clk``
     - 1904 ps
     - ``clk`` divided by 2 outside the block, rising edges aligned, synchronous

``axi_clk`` arrives on its own pin and is timed as a clock generated from the ``clk`` pin, so every path between the two domains is timed and no synchronizer is used between them. The outside divider and its distribution leave a skew of at most 40 ps either way between the two pins. The constraints add this window to the uncertainty of every path between the two clocks (70 ps for setup and 48 ps for hold), because a source latency on the generated clock would replace the latency that sign-off measures through the tree. Inside the block the ``axi_clk`` tree is built to the latency of the top's ``clk`` flops, so the crossing paths carry little skew beyond that window.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - 952 ps and 1904 ps
   * - ``shift``
     - 1
     - 1
     - both 10 ns, in phase, driven by the tester with the outside divider bypassed
   * - ``capture``
     - 1
     - 0
     - 952 ps and 1904 ps (at-speed capture)

The clock uncertainty is 30 ps for setup and 8 ps for hold in every mode, and on-chip variation is 5% early and late on cells and nets. The SRAMs have only a typical timing view, so they carry a 10% derate at SS and FF, and every figure that rests on that view is an estimate. Setup is signed off at SS and hold at SS and FF, with extracted parasitics.

Sizing and throughput
---------------------

Each tile has P = ``ROTATORS`` Givens rotators, and one update of both phase problems takes 110/P + 4 cycles. The RTL is built for P = 2, which gives 59 cycles an update (the schedule is derived in the chapter on the tile). P = 1 and P = 3 need a schedule and gain forwarding of their own, so they are not built.

A frame is 256 capture words and gives 251 updates, so a lane streams a frame in about 251 x 59 = 14,809 cycles (14.1 us) plus the read-only pass and tap return.

Size
~~~~

The tile was estimated at 37,000 cells and the top's own logic at 30,000, about 330,000 cells for the block, and P was to be set after trial synthesis to the value whose tile count is nearest 37,000. Synthesis of the RTL at its freeze (commit 8bdc97e, ``make synth-tile`` and ``make synth-top``) gives the sizes below. Counts are standard cells, and the top's counts leave out its ten SRAMs and eight tile instances. Layout adds buffers, clock tree and hold cells of its own, so the table also gives the cells of the release layouts (run release-1.0.1) after placement and after routing, without tap, filler and decap cells.

.. list-table::
   :header-rows: 1
   :widths: 28 15 15 15 15 12

   * - level
     - estimate
     - synthesis
     - placed
     - routed
     - registers
   * - tile at P = 2
     - 37,000
     - 42,931
     - 45,525
     - 47,307
     - 9,422
   * - top's own logic
     - 30,000
     - 13,699
     - 21,086
     - 38,102
     - 3,490
   * - block (eight tiles and the top)
     - 330,000
     - 357,147
     - 385,286
     - 416,558
     - 78,866

The block is therefore about 357,000 cells, 8% over the estimate. The tile is 5,931 cells over its estimate because the boundary unit, with the two Newton steps of its reciprocal square root, is 18,083 cells, 42% of the tile, and serves both phases whatever P is. The top is 16,301 cells under its estimate because it holds no datapath, only control, counters and the paths between the pins, the SRAMs and the tiles, and the captures and snapshots sit in the SRAMs. Both levels stay within the specification's ceilings of 74,000 and 60,000 cells. Release 1.1 puts the boundary unit and the rotators behind clock gates (``runs/rtl-freeze.rst``), which takes the tile to 41,564 cells and 9,473 registers after synthesis and 47,349 cells after routing, and the block's routed cells to 415,882 with the top's 37,090 (run release-1.1).

P could not be chosen by the tile's count alone. A trial synthesis of the tile at P = 1 (run tile-synth-p1) stopped at elaboration, because the RTL supports P = 2 only, so no P = 1 count exists. A rotator is 7,136 to 7,594 cells (runs tile-units-1 and tile-units-2), a sixth of the tile rather than the third that the estimate assumed. Without one rotator the tile has 35,671 cells, and the state of the second phase in the remaining rotator adds about 350 registers, so P = 1 is estimated at 36,000 to 36,500 cells a tile. The 330,000 cells are the block's estimate, so the choice is made on the block. At P = 2 the block has 357,147 cells, about 27,000 above the estimate. At P = 1 it would have eight such tiles and the same top, 302,000 to 306,000 cells, 24,000 to 28,000 below it. Within the estimate's error both values lie equally far from it, and P = 2 is kept as planned, because it updates in 59 cycles against 114 at P = 1.

Units of the top
~~~~~~~~~~~~~~~~

The top's units are listed below with their cells and registers, summed over their copies. The cells come from run top-units-1, a synthesis of the top from the same RTL with every module kept as a block of its own, which gives 13,688 cells against the flow's 13,699. That run is used because the flow's netlist is flat, and there 10,205 of the 13,699 cells carry no unit name. The registers keep their names in both netlists and agree unit by unit. ``make unit-cells`` counts the cells of a netlist by instance path.

.. list-table::
   :header-rows: 1
   :widths: 30 28 12 15 15

   * - unit
     - module
     - copies
     - cells
     - registers
   * - AXI4-Lite slave
     - ``rls_axi_slave``
     - 1
     - 327
     - 94
   * - register file and interrupt
     - ``rls_regs``
     - 1
     - 2,274
     - 412
   * - reset distribution and both synchronizers
     - ``rls_reset_tree``, ``rls_reset_sync``
     - 1
     - 44
     - 20
   * - last reset stage of each lane
     - ``rls_lane``
     - 8
     - 16
     - 8
   * - SRAM window
     - ``rls_window``
     - 1
     - 1,841
     - 530
   * - lane control (core copies of the controls, status and counters)
     - ``rls_lane_ctl``
     - 8
     - 3,381
     - 816
   * - capture writer
     - ``rls_capture``
     - 8
     - 1,365
     - 584
   * - frame scheduler
     - ``rls_frame_sched``
     - 8
     - 2,835
     - 632
   * - snapshot engine
     - ``rls_snapshot``
     - 1
     - 1,006
     - 202
   * - tap return
     - ``rls_tap_return``
     - 8
     - 584
     - 192
   * - SRAM wrappers (chip enable held in reset)
     - ``rls_sram_256x64``
     - 10
     - 10
     - 0
   * - clock gates
     - ``rls_clock_gate``
     - 0
     - 0
     - 0
   * - scan outputs of the top's chains, outside every module
     - ``rls_solver``
     - 1
     - 5
     - 0
   * - total
     -
     -
     - 13,688
     - 3,490

The top has no clock gate of its own, since every clock gate sits in the tiles, in the factor file and, from release 1.1, in the boundary unit and the rotators. Its test logic is the scan bypass of each reset synchronizer (two cells each, counted with the synchronizers) and a tie cell with four buffers that hold the top's four scan outputs low until layout stitches the chains. Layout also replaces every register by a scan flop, so the synthesized count holds no scan multiplexer.

Scan
----

Every flop is a scan flop, and every clock gate is opened by ``scan_en`` in ``shift`` mode. Each tile has four chains on ``clk`` and the top four more of its own, each chain with its own ``scan_in`` and ``scan_out`` pin at the top (36 pairs). No chain changes clock, and no chain ends on a reset synchronizer's first stage. The chains are stitched by location after a first global placement, so their order follows the layout.

Power and IR drop
-----------------

The supply is a bump array at 50 um pitch over the whole die, VDD and VSS alternating, and the bumps are the only feed points. The static drop limit is 3% per rail at 1.25 times the peak-workload power. Sign-off measures the drop at the workload's own power, where the limit is therefore 2.4%. The limit is shared between the levels because their drops add:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - share at workload power
     - path
   * - tile
     - 0.5%
     - from the tile's M6 straps at the landing points of the top's stacks to its cells
   * - top
     - 1.9%
     - from the bumps through M9, M8 and the stacks to the tiles' M6 straps, and to the top's own cells

Every SRAM counts 1.5 mW, accessed every cycle. The peak workload is all eight tiles updating back to back on full-scale, uncorrelated captures, and its activity comes from the sustained testbench runs.

.. include:: tile.rst

.. include:: interface.rst

.. include:: floorplan.rst
