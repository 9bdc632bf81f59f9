Project checks
==============

The sign-off command does not shift the scan chains, does not look for unknown control outputs after reset and does not measure the threshold voltage mix. The project checks these with scripts of its own. ``make checks`` runs all three and fails if any fails. Each check prints one ``PASS`` or ``FAIL`` line a level with its figure, and exits non-zero on a failure, on a missing or unreadable input, and on a simulation that does not end normally. The simulations run on four threads (``CHECK_THREADS``) and each check takes under ten seconds. The tools that run each step are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - target
     - reads
     - fails on
   * - ``check-scan``
     - each level's netlist from its latest saved layout, the kit's cell models
     - a chain that does not shift its pattern out after exactly its length and with its polarity, a flop on no chain, a chain on two clocks, a chain ending on a synchronizer's first stage
   * - ``check-xprop``
     - the RTL of each level with its own small testbench
     - an unknown or floating control output after reset has acted, a read that is not answered
   * - ``check-slvt``
     - each level's netlist from its latest saved layout
     - an SLVT share above 28% of cells in a level or in the whole block

The netlists are written from the last stage that the layout has saved (``3_place``, ``4_cts``, ``5_route`` or ``6_final``) into ``build/checks/LEVEL.v``, and are written again when the stage's database is newer. ``CHECK_TILE_STAGE`` and ``CHECK_TOP_STAGE`` select another stage. A level with no saved layout fails.

Scan shift
----------

The script traces every chain in the netlist from its ``scan_in`` port to the ``SI`` pin of the first flop, from each flop's ``QN`` to the next ``SI``, and from the last flop to the ``scan_out`` port, through any buffers and inverters that the layout added. A net that reaches no scan input, or more than one, breaks the chain. The trace gives each chain's length and its polarity. ASAP7's scan flop has only the ``QN`` output, so every flop and every inverter on the path inverts. Each flop's clock is traced back through buffers, inverters and clock gates to a port, and every flop of a chain must reach the same port. At the top, a chain must not end on a flop whose data input comes straight from ``rst_n`` or ``axi_rst_n``.

The testbench holds the design in shift mode (``scan_mode`` = 1, ``scan_en`` = 1, every other input 0) and drives both clocks at 10 ns, in phase. It shifts a random pattern into every chain for the longest chain's length plus 200 cycles, changing ``scan_in`` at each falling edge and sampling ``scan_out`` 1 ns before the rising edge. The run starts from X. A chain passes when its output stays unknown until its length in cycles has passed and then repeats the pattern, inverted where the chain inverts, to the end of the run. The script also reports the delay at which the pattern did come out, if any.

At the top every tile instance runs as the tile's own netlist, so the top's run shifts all 36 chains through more than 400,000 cells (2.5 s and 0.9 GB). The expected length of a tile chain seen from the top is the length traced in the tile's netlist. The SRAMs run as the project's SRAM model.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 40 16

   * - level
     - stage
     - scan flops
     - chain lengths
     - result
   * - ``rls_tile``
     - ``6_final``
     - 9,422
     - 2,355, 2,356, 2,355, 2,356
     - pass
   * - ``rls_solver``
     - ``3_place``
     - 3,104 of its own
     - 32 tile chains as above through the tiles' gates, then 864, 864 and 865 on ``clk`` and 511 on ``axi_clk``
     - pass

Unknown outputs after reset
---------------------------

``tb/rls_tile_xprop_tb.sv`` and ``tb/rls_solver_xprop_tb.sv`` run each level's RTL in the four-state simulator for 400 core cycles, from X and without random initialization. Both resets are asserted at time 0 and held for their minimum length of 8 ``clk`` cycles. Every input other than the clocks and resets is idle and known. After the tiles' regularized start, the top bench reads ``INIT`` (0x0000), lane 0's ``LANE_STATUS`` (0x010C) and the unmapped address 0x0800, and the tile bench makes a five-cycle snapshot read of entry 0. At every rising edge of ``clk`` from the first edge at which the reset has acted, each control output is sampled and any X or Z bit is counted.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - level
     - control outputs
     - checked from
   * - ``rls_solver``
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rresp``, ``irq``, ``lane_tap_valid``, ``scan_out``
     - cycle 10, since ``axi_rst_n`` acts within 5 ``axi_clk`` cycles
   * - ``rls_tile``
     - ``tap_valid``, ``smp_ready``, ``st_idle``, ``st_update``, ``st_frame``, ``st_saturated``, ``scan_out``
     - cycle 2, since the tile registers its reset once

``scripts/xprop_check.py`` reads the simulator's log and fails when an output is missing from the bench's summary, when any sample was unknown, when a read was not answered or when the summary is absent. Both levels pass. The reads return 0x00010000 (OKAY), 0x00000004 (OKAY) and 0 (SLVERR), and the snapshot read returns 0x10000.

SLVT share
----------

``scripts/slvt_share.py`` counts the standard cells of each netlist by threshold voltage from the suffix of the cell name (``_ASAP7_75t_SL``, ``_L`` and ``_R``). Tap, filler and decap cells are not counted, and neither are the SRAMs and tiles at the top. When both levels are given, it also counts the whole block with the tile's cells taken once for every tile instance. The script reads DEF as well as Verilog.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - level
     - stage
     - cells
     - SLVT
     - LVT
     - SLVT share
   * - ``rls_tile``
     - ``6_final``
     - 48,131
     - 6,343
     - 12,641
     - 13.2%
   * - ``rls_solver`` (own cells)
     - ``3_place``
     - 17,715
     - 1,238
     - 1,379
     - 7.0%
   * - block (top and eight tiles)
     -
     - 402,763
     - 51,982
     - 102,507
     - 12.9%

Bad inputs
----------

``make checks-bad-inputs`` gives each check an input on which it must fail and fails itself if any check passes. The inputs are copies of the tile's netlist with the first ``SI`` pin in the file tied low (a cut chain), with the first ``SE`` pin tied low (the chain is intact, so only the simulation can find it), and with every RVT cell renamed to SLVT, a missing netlist, and a plusarg ``+force_x`` that drives an X onto one idle input of each bench for one cycle (``s_axi_arvalid`` at the top, ``smp_valid`` in the tile). Its output was::

   bad input: the first scan input of the tile netlist tied low
   FAIL chain 1 (scan_in[1] to scan_out[1]): 2130 flops, non-inverting, clock clk: after 2130 flops the chain reaches nothing; pattern never comes out
   FAIL 226 flops on no chain, for example g_rotator[0].u_rotator.accumulator[0]$_DFF_P_, ...
   FAIL the chains hold 9196 of the netlist's 9422 flops
   SCAN SHIFT FAIL rls_tile: 3 of 4 chains shift, 9196 of 9422 flops on chains
   bad input: the first scan enable of the tile netlist tied low
   FAIL chain 1 (scan_in[1] to scan_out[1]): 2356 flops, non-inverting, clock clk: pattern never comes out
   SCAN SHIFT FAIL rls_tile: 3 of 4 chains shift, 9422 of 9422 flops on chains
   bad input: an unknown on an idle input of each level
   XPROP FAIL rls_tile: smp_ready unknown in 285 cycles from cycle 116
   XPROP FAIL rls_solver: s_axi_arready unknown in 2 cycles from cycle 141
   bad input: every RVT cell of the tile netlist made SLVT, and a missing netlist
   SLVT FAIL rls_tile: 73.7% SLVT (35490 of 48131 cells; LVT 12641, RVT 0; limit 28%)
   SLVT FAIL rls_tile: cannot read build/checks/bad/missing.v (No such file or directory)
   every check failed on its bad input

The rule on synchronizer stages was shown to fail once by hand, on a copy of the top's placed netlist in which the data input of the last flop of chain 32 was connected to ``rst_n``::

   FAIL chain 32 (scan_in[32] to scan_out[32]): 864 flops, non-inverting, clock clk: ends on u_lane_0.u_ctl.ctl_lambda[3]$_DFF_P_, a synchronizer's first stage

Note that a single unknown cycle on ``smp_valid`` leaves ``smp_ready`` unknown until the next reset, because the tile's stream state takes the X.

Limits of the checks
--------------------

The scan simulation has no delays (specify blocks are off), so it checks connectivity and shift order, not shift timing, which sign-off's ``shift`` mode covers. At the top the tiles run as the netlist of the tile's latest stage, which need not be the one whose abstract the top was placed with. The four-state run is on RTL, where an unknown ``if`` condition takes the ``else`` branch, so it can miss an X that a gate-level run would show. Capture traffic, window accesses, snapshots and interrupts are not exercised in it. The SLVT count follows the cell names of the ASAP7 libraries and counts instances, not area.
