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

Each tile has P = ``ROTATORS`` Givens rotators, and one update of both phase problems takes 110/P + 4 cycles. The RTL is built for P = 2, which gives 59 cycles an update (the schedule is derived in the chapter on the tile). P = 1 and P = 3 need a schedule and gain forwarding of their own, so they are not built. The first synthesis of the tile at P = 2 gave about 43,600 cells and 47,200 after placement, against an estimate of 37,000. The boundary unit with its two Newton steps is about 18,000 of them.

A frame is 256 capture words and gives 251 updates, so a lane streams a frame in about 251 x 59 = 14,809 cycles (14.1 us) plus the read-only pass and tap return.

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
