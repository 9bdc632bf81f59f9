release-1.0-power: power of release 1.0 by group and by unit
=============================================================

Release 1.0 draws 234.8 mW at the sustained workload at TT in its sign-off run, and each tile 22.8 mW in its own run. This record breaks both figures down by group of cells and by unit, and counts the SRAM accesses of the workload. It is the basis of every power change in release 1.1, which keeps the outlines, pins, bumps, grid, clocks, port budgets and testbench of release 1.0. It lists candidates only and changes nothing.

Method
------

The sign-off power run of each level computes the power of every leaf instance in OpenSTA, from the final layout, the TT parasitics, the TT libraries of the three threshold flavors and the pin activity of a zero-delay Verilator run of the level's netlist in its testbench's workload. The tile's workload runs 42.8 us (44,963 cycles, three frames), the top's 29.9 us (31,371 cycles). The activity covers the whole run, reset included.

``make power-breakdown`` repeats each run in a separate timer session (``flow/common/power_breakdown.tcl``) on the netlist that sign-off exported from the final layout, with the same parasitics and libraries, the same port environment and the same pin activity, read from sign-off's activity file by ``scripts/power_breakdown.py``. For the release, it was run as follows.

.. code-block:: text

   make power-breakdown POWER_SIGNOFF=<release build>/signoff POWER_TILE_VIEWS=<release checkout>/build/rls_solver/tile

The session defines the clocks at their sign-off periods (clk at 0.952 ns, axi_clk at 1.904 ns) so that the timer groups the clock network. It then writes the power of every instance, and once more the power of every register with only its clock pin switching, which separates clocking from new data. It also lists the registers behind each clock gate and the sinks of every clock tree cell. A second session reads the SS libraries (0.63 V, 100 C) with the same activity and the SS parasitics for leakage at SS.

The run took 16 minutes on one thread a session. Both sessions reproduce sign-off's figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run (mW)
     - This run (mW)
     - Difference
   * - rls_tile
     - 22.809
     - 22.808
     - 0.00%
   * - rls_solver, its own cells and SRAM views
     - 37.317
     - 37.252
     - -0.17%
   * - rls_solver with tiles and the added SRAM figure
     - 234.785
     - 234.72
     - -0.03%

The top's difference lies in its combinational group (0.45 against 0.40 mW) and was not traced. One difference between the sessions is the SRAM view, which sign-off reads with its read arc changed to combinational, while this session reads the flow platform's view as it is.

The groups are disjoint. Clock tree cells are the buffers and inverters whose output carries a clock, clock gates are the integrated clock gating cells, and registers are the edge-triggered flops. A register's clocking is its power with the clock alone switching, and its data power is the remainder. Leakage is given once, as its own group, and the other groups hold internal and switching power only.

Cells without a hierarchical name are given to units by their loads. These are the gates that synthesis left unnamed (31,565 of the tile's cells, with 5.8 mW) and the buffers of repair. A cell's share of a unit is the share of its fanout that reaches that unit's registers, clock gates or macros, through other unnamed cells where needed. A clock tree cell is shared among the units of the registers that it reaches, in proportion to their number. The load rate of a unit is the mean number of transitions of its registers' outputs a cycle, which is the share of cycles in which a register takes a new value. A register that is enabled but loads the value it already holds does not count.

``make power-breakdown-bad-inputs`` then showed the script and the session failing on five bad inputs: an activity value that is not a number, an instance report without the factor file's 130 clock gates, a missing instance report, an SRAM without activity on its chip enable, and a session on parasitics that are missing.

Tile
----

The tables in this record are those that ``make power-breakdown`` writes to ``tables.rst`` in its folder, on the release run. All figures are in mW at TT unless stated.

.. list-table:: Tile by group
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - Clock tree buffers and inverters
     - 4.14
     - 18.2%
   * - Clock gates
     - 0.05
     - 0.2%
   * - Register clock pins and internal clocking
     - 8.22
     - 36.0%
   * - Register data (new values and their nets)
     - 3.10
     - 13.6%
   * - Combinational logic
     - 7.21
     - 31.6%
   * - Leakage at TT
     - 0.082
     - 0.4%
   * - Total
     - 22.81
     - 100%
   * - Leakage at SS (not in the total)
     - 0.590
     -

The tile has 9,422 registers. Only the factor file's 2,600 entry registers sit behind clock gates (130 gates, one an entry), which is 27.6% of the registers. Clocking the other 6,822 registers every cycle costs more than the whole combinational logic.

.. list-table:: Tile by unit
   :header-rows: 1

   * - Unit
     - Registers
     - Gated
     - Loads
     - Clock tree
     - Register clocking
     - Register data
     - Logic
     - Leakage TT
     - Total
     - Leakage SS
   * - boundary unit
     - 3196
     - 0%
     - 11.8%
     - 1.78
     - 3.86
     - 0.81
     - 2.00
     - 0.035
     - 8.47
     - 0.248
   * - rotator 1
     - 1136
     - 0%
     - 26.6%
     - 0.64
     - 1.35
     - 0.72
     - 1.95
     - 0.014
     - 4.67
     - 0.096
   * - rotator 0
     - 1131
     - 0%
     - 26.3%
     - 0.64
     - 1.34
     - 0.70
     - 1.90
     - 0.013
     - 4.59
     - 0.093
   * - tap path
     - 640
     - 0%
     - 11.3%
     - 0.37
     - 0.75
     - 0.17
     - 0.73
     - 0.006
     - 2.04
     - 0.044
   * - factor file
     - 2680
     - 97%
     - 1.2%
     - 0.41
     - 0.16
     - 0.64
     - 0.54
     - 0.012
     - 1.76
     - 0.089
   * - sample path
     - 417
     - 0%
     - 0.8%
     - 0.23
     - 0.48
     - 0.01
     - 0.01
     - 0.001
     - 0.74
     - 0.010
   * - sequencer
     - 124
     - 0%
     - 17.4%
     - 0.07
     - 0.15
     - 0.05
     - 0.08
     - 0.001
     - 0.35
     - 0.005
   * - port registers
     - 72
     - 0%
     - 0.0%
     - 0.04
     - 0.09
     - 0.00
     - 0.00
     - 0.000
     - 0.14
     - 0.003
   * - conditioning
     - 26
     - 0%
     - 0.1%
     - 0.01
     - 0.03
     - 0.00
     - 0.00
     - 0.000
     - 0.05
     - 0.001

The units are these instances: the factor file (``u_factor_file``), the rotators (``g_rotator[0]``, ``g_rotator[1]``), the boundary unit (``u_boundary``), the sequencer (``u_sequencer``), conditioning (``u_condition``), the sample path (``u_sample_in`` and the sample word registers at the tile's pins), the tap path (``u_tap_update`` and ``u_tap_out``) and the port registers of the control and snapshot inputs. The clock tree column includes the factor file's clock gates. Of the tile's clock tree, 2.35 mW lies in cells that reach several units and 1.22 mW in cells that reach the boundary unit alone.

Top
---

The top's own cells and SRAM views take 37.3 mW. Sign-off adds each tile at the 22.81 mW of its own run, and adds 1.5 mW for each SRAM from the top's limits file, on top of what the SRAM view charges. The 15.0 mW so added is the specification's figure for IR drop (each macro at 1.5 mW, accessed every cycle) and no change of the design will lower it.

.. list-table:: Top by group
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - Tiles (8 at 22.81 mW, their own run)
     - 182.47
     - 77.7%
   * - SRAMs, dynamic power of their view
     - 28.26
     - 12.0%
   * - SRAM figure added by sign-off (10 at 1.5 mW)
     - 15.00
     - 6.4%
   * - Register clock pins and internal clocking
     - 4.07
     - 1.7%
   * - Clock tree buffers and inverters
     - 3.19
     - 1.4%
   * - Combinational logic
     - 0.18
     - 0.1%
   * - Register data (new values and their nets)
     - 0.03
     - 0.0%
   * - Leakage at TT (1.29 mW of it in the SRAMs)
     - 1.522
     - 0.6%
   * - Total
     - 234.72
     - 100%
   * - Leakage at SS of the top's cells and SRAMs (not in the total)
     - 2.854
     -

The tiles' leakage at SS adds 8 times 0.590 mW, so the whole block leaks 7.6 mW at SS against 2.2 mW at TT. The SRAM view has a single leakage figure, which is used at both corners.

The top has 3,490 registers and no clock gate. Its registers take a new value in less than 1% of the cycles in every unit, so the top's own power is almost all clocking.

.. list-table:: Top by unit
   :header-rows: 1

   * - Unit
     - Registers
     - Gated
     - Loads
     - Clock tree
     - Register clocking
     - Register data
     - Logic
     - Leakage TT
     - Total
     - Leakage SS
   * - capture SRAMs
     -
     -
     -
     - 0.00
     - 0.00
     - 0.00
     - 22.66
     - 1.060
     - 23.72
     - 1.223
   * - snapshot SRAMs
     -
     -
     -
     - 0.00
     - 0.00
     - 0.00
     - 5.65
     - 0.274
     - 5.93
     - 0.371
   * - lane control
     - 824
     - 0%
     - 0.5%
     - 0.67
     - 1.05
     - 0.01
     - 0.04
     - 0.022
     - 1.79
     - 0.146
   * - frame schedulers
     - 632
     - 0%
     - 0.8%
     - 0.62
     - 0.75
     - 0.01
     - 0.03
     - 0.019
     - 1.43
     - 0.124
   * - capture writers and lane port registers
     - 584
     - 0%
     - 0.8%
     - 0.56
     - 0.72
     - 0.01
     - 0.02
     - 0.005
     - 1.31
     - 0.043
   * - SRAM window
     - 530
     - 0%
     - 0.0%
     - 0.49
     - 0.69
     - 0.00
     - 0.00
     - 0.033
     - 1.22
     - 0.199
   * - snapshot engine
     - 202
     - 0%
     - 0.0%
     - 0.18
     - 0.27
     - 0.00
     - 0.00
     - 0.038
     - 0.49
     - 0.261
   * - tap return
     - 192
     - 0%
     - 0.1%
     - 0.21
     - 0.25
     - 0.00
     - 0.00
     - 0.004
     - 0.47
     - 0.029
   * - register file
     - 412
     - 0%
     - 0.1%
     - 0.15
     - 0.26
     - 0.00
     - 0.00
     - 0.001
     - 0.41
     - 0.010
   * - clock tree to tiles and SRAMs
     -
     -
     -
     - 0.26
     - 0.00
     - 0.00
     - 0.00
     - 0.000
     - 0.26
     - 0.001
   * - AXI slave
     - 94
     - 0%
     - 0.1%
     - 0.03
     - 0.06
     - 0.00
     - 0.00
     - 0.007
     - 0.10
     - 0.046
   * - buffers to tile inputs
     -
     -
     -
     - 0.00
     - 0.00
     - 0.00
     - 0.03
     - 0.055
     - 0.08
     - 0.379
   * - reset tree
     - 20
     - 0%
     - 0.0%
     - 0.02
     - 0.02
     - 0.00
     - 0.00
     - 0.000
     - 0.04
     - 0.002

Each row covers all eight lanes where the unit is per lane. The capture writers hold the lane port registers of the capture data (``u_lane_N.u_capture``), and lane control is ``u_lane_N.u_ctl``. The SRAM rows include the buffers that drive their pins. Of the top's clock tree, 2.42 mW lies in cells that reach several units, and 0.25 mW in cells that reach only tile and SRAM clock pins (the SRAM clock buffers and the delay buffers ahead of the tile clock pins). The shared cells are divided by the number of sinks, so the 18 macro clock pins take little of them.

SRAM accesses
-------------

The counts come from the top's activity over the whole workload run of 31,371 cycles, of which the tiles update in 12,450. The chip enable's duty gives the enabled cycles and the write enable's duty the written cycles. The frame scheduler asserts the write enable only with the chip enable, so the read cycles are the difference.

.. list-table:: SRAM cycles in the top's workload (31,371 cycles)
   :header-rows: 1

   * - SRAM
     - Clocked
     - Enabled
     - Read
     - Written
     - Enabled share
   * - u_cap_ram_0 to u_cap_ram_7 (each)
     - 31,371
     - 1,024
     - 512
     - 512
     - 3.3%
   * - u_snap_ram_0, u_snap_ram_1 (each)
     - 31,371
     - 0
     - 0
     - 0
     - 0%

Every capture SRAM is written with two frames and read for two, and the snapshot SRAMs are not used in the workload. All ten are clocked in every cycle.

The SRAM's view (``fakeram_256x64``) charges its clock pin 1.345 pJ on each edge, with no condition on the chip enable, and 0.013 pJ on each transition of an input pin. It makes no difference between a read and a write.

.. list-table:: What the SRAM view charges
   :header-rows: 1

   * - Cycle
     - Charge
   * - Enabled, read or write
     - 2.690 pJ, and 0.013 pJ for each transition on ce_in, we_in, addr_in or wd_in
   * - Clocked, not enabled
     - 2.690 pJ
   * - Idle, clock stopped
     - 0.123 pJ of leakage (128.9 uW)

A clocked cycle thus costs the same as an access, and 2.69 pJ at 1.05 GHz is the 2.83 mW that each SRAM draws, whether it is used or not. These SRAM figures rest on an abstract view and are estimates.

Largest classes and candidates
------------------------------

The figures for the whole block multiply the tile's by eight. Savings are upper bounds from this run's activity and have not been measured.

.. list-table::
   :header-rows: 1

   * - Class
     - Block (mW)
     - Candidate
     - Upper bound of the saving
     - Cost
   * - Tile register clocking outside the factor file
     - 64.5
     - Clock gates on the boundary unit's pipeline stages, the rotators, the tap and sample paths and the port registers, each enabled by its valid tag or load condition
     - 54.2 mW (6.78 mW a tile, 3.40 of it in the boundary unit) if each gate opened only in the cycles in which its registers load, less the gates' own power
     - One gate for each bank of registers and its enable logic, a setup check on each enable at the gate's earlier clock, a tree rebuilt under the gates within the skew budget, scan_en on every gate, and area on a tile at 68.8% of its fixed outline. Registers that now hold their value through a feedback multiplexer give that area back.
   * - Tile combinational logic
     - 57.7
     - Hold the operands of the boundary unit's multipliers and of the rotators when the valid tag is low, so that idle cycles do not switch the multiplier trees
     - Not estimated. The rotators load new values in 26% of cycles and the boundary unit in 12%, so most of the logic switches on live data
     - Gates on the multiplier inputs, on paths with 19.7 ps of setup slack at SS. The zero-delay activity leaves glitch power out, so both the present figure and any saving are low estimates
   * - Tile clock tree
     - 33.1
     - Gates placed at the root of each bank, so that leaf buffers stop with their registers, and a tree with fewer levels and smaller leaf buffers
     - Part of the 33.1 mW, in proportion to the clocking saved behind each gate
     - Insertion delay and skew of the tile tree, which sets the tile pin latency that the top balances against
   * - SRAM clocks
     - 28.3
     - A clock gate on each SRAM's clock, enabled by its chip enable
     - 27.5 mW by the view (capture SRAMs from 2.83 to 0.09 mW each, snapshot SRAMs to leakage), less the gates' own power
     - A gate in each SRAM clock branch. The chip enable is formed combinationally in the frame scheduler and the snapshot engine and must reach the gate before the clock edge. The SRAM clock branches are balanced again after the tree. The saving is the view's, and the real macro may charge a disabled cycle less than the view does
   * - Top register clocking and tree
     - 7.3
     - Clock gates on the lane control, frame scheduler, capture writer, window and snapshot registers, which load in under 1% of cycles
     - 4.1 mW of register clocking and part of the 2.9 mW of tree that feeds the top's registers
     - Gates in the control region and the lane strip, and a new balance of the tile clock pins against the top registers, which the clock ECO sets 6 ps below the latest top register

Leakage is 0.4% of the tile at TT and small at SS as well, so a change of threshold flavor is not a candidate.

Not run or not checked
----------------------

The read counts assume that the write enable is never asserted without the chip enable, which the frame scheduler's logic gives. No simulation counted read and write cycles directly. The activity has no glitches, because it comes from a run without cell delays, so the combinational power is low by an amount not known. The tiles are counted at their own workload, three frames of the tile bench, and not at the tiles' activity inside the top's workload. The unit shares of unnamed cells and shared clock tree cells are an allocation by fanout, not a measurement, and 0.001 mW of the tile's cells reach only its output ports. Leakage at SS is from the SS libraries at the workload's duty, and the SRAM view and the tile's top-level figure have no SS leakage of their own beyond what is stated.
