top-route-1: first routed top
=============================

The top went from the synthesized netlist to GDS with the eight tile GDS instances merged (``make finish-top``, about two minutes on 8 threads), with the window read stage in the RTL, the clock tree hooks, hold repair at SS and FF in one session, and a timing repair on the routed layout as a stage of its own. Routing kept to M2 to M7. Figures in the tables are the flow's own, with both corners loaded, unless marked as sign-off's.

Window read path
----------------

The placed top missed by 67.9 ps on the software window's read of ``u_cap_ram_6``, whose data crossed the band to the register file at the west end in one cycle. A register stage now takes the read data beside each column's pair of capture SRAMs and beside each snapshot SRAM, and ``window_rdata`` loads from it one cycle later. The path left the list of misses, and all ten top runs of the testbench pass.

SRAM pin access
---------------

The first global route stopped before it began:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_snap_ram_0.u_ram/rd_out[0] (fakeram_256x64). 1390 pins have none
   ... 1390 pins of blocks lie on no track of their layer (place_macro puts them on tracks)

The SRAMs stood at a row-aligned height (73.17 um), which put their M4 pin stubs between M4 tracks. The floorplan script now lowers them onto the M4 track grid (73.152 um), and every pin has an access point.

Clock tree
----------

The first tree clocked the ``clk`` registers at about 533 ps and the ``axi_clk`` registers at 131 ps, and the hold repair behind it reached its buffer limit:

.. code-block:: text

   [INFO CTS-0901]  Latency 386.7 - 562.1 ps, skew 175.4 ps ...          (clk, with the tiles' insertion delay)
   [INFO CTS-0901]  Latency 131.1 - 133.5 ps, skew 2.4 ps ...            (axi_clk)
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 7063 buffers

Every crossing between the two clocks needed about 400 ps of hold delay. A chain of buffers at the ``axi_clk`` root now brings its registers to the ``clk`` registers' latency. With that, 4,046 hold buffers remained, most of them in front of the SRAMs. The SRAMs are taken off the clock while the tree is built, and hanging them on the nearest leaf afterwards clocked them 40 to 70 ps after the registers that write them, against a hold time of 55 ps. Hanging them on an upper net of the tree instead slowed every register below that net (up to 713 ps). Each SRAM now has a buffer of its own, placed at a driver of the tree about 60 ps ahead of the registers, and the hold buffers after the tree fell to 4,193.

After routing, extraction read the ``clk`` tree about 30 ps faster than the placement estimate (501 against 533 ps) while the ``axi_clk`` chain stayed, so the chain now aims 30 ps below the ``clk`` registers. The latencies of this run are given in the Floorplan document, section "Clock entry and lane port timing".

Routed repair
-------------

The routed layout missed setup on crossings from ``axi_clk`` into the lane controls and the snapshot engine, where hold buffers for the nearer registers share the path to the far lanes:

.. code-block:: text

   Startpoint: u_reset_tree.axi_running$_DFF_P_ (axi_clk)
   Endpoint: u_lane_0.u_ctl.event_toggle[1]$_DFF_P_ (clk)
     535.81 ^ u_reset_tree.axi_running$_DFF_P_/CLK
     ... 13 hold buffers and the lane control logic ...
   1375.42   data arrival time
   1322.21   data required time
    -53.21   slack (VIOLATED)

The ECO stage (``flow/rls_solver/eco.tcl``) repairs on extracted parasitics and routes in place, between the fillers and the final step. It first aimed for 10 ps, and the final step's metal fill took 7 ps of that back. A sign-off timing run on that layout read the setup slack at +0.1 ps and failed hold on the two reset inputs in the capture and shift modes by 48.9 ps, because the flow's view had no hold check on them. The flow's view now times the resets' hold as the test modes drive them, and the ECO aims for 15 ps. The whole sign-off run that followed (signoff-1 below) still failed hold from ``axi_rst_n`` to ``u_reset_tree.axi_reset_n`` by 25.5 ps in capture and shift: synthesis made the scan bypass of the reset synchronizer an ``OA222`` whose bypass input is live only with ``scan_mode`` high, and the flow's view held ``scan_mode`` low. The flow now leaves ``scan_mode`` free as well, with no setup repair from it since it is static.

With ``scan_mode`` free the clock tree changed, and the SRAM hook walked up to tree drivers up to 400 um from their SRAMs, which clocked ``u_cap_ram_0`` at 863 ps and left hold at -286 ps after the tree. It also missed the leaves below the tree's ``CKINVDC`` cells. The hook now follows those cells and takes no driver over 40 um from the SRAM, so seven of the ten SRAMs hang on their nearest leaf. The ECO of the final layout:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -39.943, total -410.854, hold slack 3.605, pins at or over limits 5.
   [INFO RCX-0911] Round 1 kept: setup slack 3.219, total 0.000, hold slack 8.189, pins at or over limits 5.
   [INFO RCX-0911] Round 2 kept: setup slack 3.317, total 0.000, hold slack 8.142, pins at or over limits 5.
   eco: 0 router markers

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - placement (ideal clocks, SS)
     - +60.4
     -
     -
     -
     - 21,890
     - 2,869
   * - clock tree
     - +0.3
     - +3.3
     -
     -
     - 26,430
     - 3,282
   * - global route
     - -0.0
     - -12.7
     - 23 tracks, 23 edges
     -
     - 39,763
     - 4,448
   * - detailed route
     - -39.9
     - +3.6
     -
     - 0
     - 39,763
     - 4,448
   * - ECO and final step
     - +10.9
     - +3.0
     -
     - 0
     - 40,037
     - 4,474

Cells leave out taps, endcaps, fillers and the 18 macros. The global route's overflow is counted against the adjusted capacity, with free tracks on every edge, and detailed routing left no violation. The global route's repair added 11,322 buffers on 9,796 nets that run over the tiles, whose edges the repair sharpens, which is most of the growth from the clock tree to the routed layout. The layout holds 6,766 hold buffers, 1,772 of them on the lane capture inputs. SLVT cells are 23.1% of the final cells. The equivalence check proved the final netlist equal to the RTL in 8 s, with the tiles and SRAMs compared at their pins.

Sign-off
--------

Two whole sign-off runs were made on the top (``signoff run signoff/rls_solver.toml -j 8``, 43 and 45 minutes), each after the tile's own whole run had passed on the same tile GDS. The first ran on the layout before the ``scan_mode`` change:

.. code-block:: text

   FAIL  structure    fail unread_input: 4 unread inputs not listed under [[allow]] ...: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  slack        fail hold/capture/SS: -0.0255 ns (at least 0), axi_rst_n to u_reset_tree.axi_reset_n$_DFF_P_/D
   SIGNOFF FAIL rls_solver (not signed off): 25 passed; failed: gatesim, structure, crossings, slack, record

The AXI address bits 1:0 are ignored, as the interface specification states, and are now listed as unread inputs. The second ran on the final layout with ``--record``:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: ... cell_area_um2=4473.6 ... power_mw=229.25 period_ns=0.952 setup_slack_ns=0.01126 hold_slack_ns=0.000652 ...
   SIGNOFF FAIL rls_solver (not signed off): 27 passed; failed: gatesim, crossings

.. list-table::
   :header-rows: 1

   * - sign-off run
     - setup (ps)
     - hold (ps)
     - failed checks
   * - first, before the ``scan_mode`` change
     - +5.1
     - -25.5 (capture and shift)
     - gatesim, structure, crossings, slack, record
   * - second, final layout
     - +11.3
     - +0.7
     - gatesim, crossings

The worst hold is 0.65 ps at FF, on ``lane_cap_data[96]`` into ``u_lane_1.u_capture.write_data[32]``. The flow read it 2.4 ps better, so the margin is thin. The drop at the top is 1.11% on each rail at the workload's 229 mW, fed at the bump feed points, against the top's share of 1.9%. With the tile's own run added at each instance's landings (``make ir-report``), the worst instance is ``u_tile_5`` on VSS at 1.86% of the supply at 1.25 times peak, within the 3% limit.

The two checks that still fail are listed in the pending list. ``gatesim`` stops at time 0 in every run on a tile assertion (``rls_rotator.sv:201``) whose ``disable iff (!rst_n)`` does not cover the random start of the top's reset registers. ``crossings`` counts ``u_reset_tree.axi_reset_n`` and ``u_reset_tree.core_root_n`` as first stages of the reset synchronizers, because synthesis mapped the scan bypass as an ``OA222`` with a consensus term that reads the reset pin. Neither was changed here, because both lie in the RTL and synthesis.

CI from a clean clone passed all 16 steps in 19 min 11 s, with the second sign-off run on the machine at the same time, and rebuilt the same final DEF. In that run the project's own checks shifted all 36 chains through the final top netlist and the tiles, and counted 23.1% SLVT cells at the top. The early clock branch for the lane port registers (the floorplan document gives why) and flat timing across the hierarchy were not done.
