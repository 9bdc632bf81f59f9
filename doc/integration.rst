Integration notes
=================

These notes give what the chip around ``rls_solver`` must provide and what it receives. The ports, registers and reset rules are specified in the interface chapter of the specification, and the layout figures in its floorplan chapter.

Views
-----

``make handoff`` builds every view below from a checkout into ``build/handoff``, after laying out both levels if they are not built yet. It starts only when both levels' sign-off reports (``build/signoff/LEVEL/report.json``) give SIGNOFF PASS, and it takes the views from the databases that were signed off: the DEF written again from each handed-off database must have the SHA-256 of the DEF that sign-off read. ``build/handoff/manifest.csv`` lists each file with its level, corner or mode, size and SHA-256, the extraction that its timing rests on, and the run and commit that made it, and it names each level's signed-off DEF by its SHA-256. Release 1.0 is commit 08a0dfd (run release-1.0).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - view
     - ``rls_tile``
     - ``rls_solver``
   * - GDS
     - ``rls_tile.gds``
     - ``rls_solver.gds``, with the eight tile instances merged
   * - LEF
     - ``rls_tile.lef``: signal pins on M5, supply pins on the M6 straps, obstructions M1 to M6
     - ``rls_solver.lef``: pins by edge (next section), supply pins on the M8 and M9 straps, obstructions M1 to M7
   * - Liberty
     - ``rls_tile_slow.lib``, ``rls_tile_typical.lib``, ``rls_tile_fast.lib``
     - ``rls_solver_slow.lib``, ``rls_solver_typical.lib``, ``rls_solver_fast.lib``, with the tile by its own views
   * - netlist
     - ``rls_tile.v``, with scan and the clock tree
     - ``rls_solver.v``, with ``rls_tile`` as a module
   * - SPEF
     - ``rls_tile_slow.spef``, ``_typical``, ``_fast``, sign-off's extraction
     - ``rls_solver_slow.spef``, ``_typical``, ``_fast``, sign-off's extraction, the tile by instance
   * - SDC
     - ``rls_tile_MODE_CORNER.sdc`` for the modes ``func``, ``capture`` and ``shift`` and the corners ``slow``, ``typical`` and ``fast``
     - ``rls_solver_MODE_CORNER.sdc``, the same nine

Each Liberty view is written from the extracted layout in a session with only its own corner loaded, from the functional constraints without a driving cell, so the arcs carry the block's clock insertion delay. The tile's views are written in the tile's own layout run from the layout tool's extraction, and the top was built and signed off on them. The top's views read sign-off's parasitics.

The SPEF files are sign-off's own extraction of the final DEF, the one that its timing read. The three corners share one file's content, since ASAP7 has one set of RC rules. Release 1.0 handed off the layout tool's own extraction instead, on which ``make timing-report`` gave the tile +2.6 ps of setup slack at SS against +19.7 ps in sign-off (run release-1.0). A chip team that times the block from these files starts from the parasitics that were signed off. In OpenSTA and in OpenROAD's timer the hand-off files give sign-off's port slacks to 0.001 ps (run release-1.0.1). Up to release 1.1, ``make timing-report`` read the same parasitics in the layout tool's timer, whose delay calculation reads some internal paths of the tile lower than sign-off does; since release 1.1.1 it runs in OpenROAD's timer on the hand-off netlists and gives sign-off's worst slacks (run release-1.1.1). In release 1.0.1 the layout tool put the tile's worst path at +7.3 ps at SS, in the first rotator's carry chain, against sign-off's +19.7 ps on a path of the boundary unit. Run timer-compare-1 timed both paths in both timers on the same files. The layout tool's timer adds about 12 ps at each of three gates of the carry chain whose inputs it takes to switch together, a delay that the Liberty tables do not hold, and with that delay off it agrees with OpenSTA to within 0.2 ps at every endpoint under 100 ps of slack. A chip team should time the block against sign-off's figure, which is made from the kit's Liberty tables with 5% OCV on sign-off's own extraction and which OpenSTA reproduces from the hand-off files. A timer that adds such a term reads internal paths of the tile up to 69 ps lower in release 1.0.1 and up to 79 ps lower in release 1.1.1 (the tap update's carry chain at -32.6 ps against +47.8 ps in OpenSTA, where sign-off's worst path is +22.5 ps; run release-1.1.1), and those readings are not violations of the signed-off figure.

The SDC files load on their own, with the netlist, the SPEF, the tile's Liberty for the top and the kit's Liberty, in OpenSTA and in the layout tool. They hold the signed-off constraints of each mode with sign-off's side of every condition, and name in each port delay the register clock pin that it counts from (``-reference_pin``). That register is the one nearest the block's mean clock arrival at the file's corner, as in sign-off's session of that corner, so a corner's file must be used with that corner's Liberty. Clocks are propagated in the files. ``build/handoff/sdc_pins.csv`` gives each register and its distance from the mean, and the Project checks chapter describes how the files are checked. The shift files hold ``scan_en`` at the scan flops' select pins, not at the port. Held at the port, ``scan_en`` also reaches the clock gates' test enables, and OpenROAD's timer and OpenSTA then disable the kit gate's one rising ``CLK`` to ``GCLK`` arc, since a sibling arc's condition (``ENA + !ENA*SE``) becomes true, and leave every gated register unclocked without a warning (Project checks, section "Clock gates in shift mode"). A chip team that writes its own shift constraints should hold ``scan_en`` in the same way, or use a timer that keeps that arc, and should count its unclocked registers: with these files both open timers clock every register of both levels in every mode (``build/reports/timing/untimed_counts.csv``). Release 1.1's hand-off held ``scan_en`` at the port and so left the tile's scan ports and 6,513 of its 9,473 registers untimed in shift mode in those timers. ``make timing-report`` writes timing in every mode and corner under ``build/reports/timing``, and ``make bumps-top`` the bump map, a copy of which is ``doc/bump_map.csv``.

Figures that rest on the SRAMs' typical-only timing view carry a 10% derate and are estimates. These are every path to or from an SRAM pin, the SRAM clock pins' insertion delay and the SRAMs' 1.5 mW each in the IR runs.

Pins
----

The block is 532.224 x 266.22 um. Pins are 0.024 um wide and 0.2 um deep, at the die edge.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - edge
     - layer
     - pins
     - ports
   * - south
     - M5
     - 714
     - ``lane_cap_data`` (512), ``lane_cap_valid`` (8), ``lane_tap_value`` (144), ``lane_tap_index`` (40), ``lane_tap_valid`` (8), ``clk``, ``axi_clk``
   * - west
     - M4
     - 127
     - the AXI4-Lite slave ``s_axi_*`` (114), ``irq``, ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[35:32]``, ``scan_out[35:32]``
   * - north
     - M5
     - 64
     - ``scan_in[31:0]``, ``scan_out[31:0]``, the chains through the tiles

Clocks
------

``clk`` (952 ps) and ``axi_clk`` (1904 ps) must come from one source, with ``axi_clk`` divided by 2 outside the block and its rising edges aligned with those of ``clk``. The skew between the two pins must stay within 40 ps either way, which the constraints add to the uncertainty of every path between the two clocks. Every path between the domains is a timed single-cycle path of ``clk``, so no other relation between the clocks is allowed.

In shift mode the tester drives both clock pins at 10 ns, in phase, with the divider bypassed.

Both clock pins are on M5 at the middle of the south edge (``clk`` at x = 266.028 um, ``axi_clk`` at x = 266.220 um), so that the chip can hold the 40 ps window between them over a short distance. ``axi_clk`` therefore enters 266 um from the rest of the AXI4-Lite interface on the west edge, and the chip must route it to the south edge with ``clk``.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The port registers sit at the block's mean insertion delay, because the port budgets count from that mean, and the top's registers follow the tiles' interface registers. The tiles' pins have a trunk of their own, and both register trees take their root over a return wire up the middle channel, so that they scale from SS to FF with the trunk (floorplan chapter, Clock plan). The figures below are those of the routed top of release 1.3 (run release-1.3, ``make clock-report-top``), on extracted wires, for a rising edge, midway between early and late. The tiles' registers sit behind their clock pins by their slow and fast views' ``min_clock_tree_path`` and ``max_clock_tree_path``, at the pins' slew.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - sinks
     - SS, min / mean / max (ps)
     - FF, min / mean / max (ps)
   * - lane port registers (``clk``)
     - 301.3 / 313.6 / 328.3
     - 193.4 / 205.1 / 217.8
   * - other ``clk`` registers
     - 299.6 / 318.0 / 330.8
     - 196.2 / 208.9 / 221.2
   * - ``axi_clk`` registers
     - 307.8 / 311.1 / 316.4
     - 204.3 / 206.6 / 208.9
   * - tile clock pins
     - 141.1 / 143.6 / 147.2
     - 101.4 / 109.8 / 116.2
   * - tile registers (pin plus view)
     - 307.2 to 346.2
     - 201.3 to 239.3

The block's insertion delay is therefore 299.6 to 346.2 ps at SS and 193.4 to 239.3 ps at FF, from the earliest top register to the latest gated register inside a tile. Release 1.2 clocked the lane port registers at 314.9 / 327.8 / 339.3 ps at SS and 180.7 / 191.8 / 199.0 ps at FF, and release 1.1 at 386.1 / 391.5 / 400.0 ps and 219.5 / 223.5 / 234.1 ps.

The chip's lane DSP must be clocked to match the lane port registers. On the clock path that the two do not share, 5% OCV acts on about twice this latency, which costs about 31 ps at SS and 21 ps at FF (39 ps at SS in release 1.1). The block's register trees scale from SS to FF by about 0.65, and its tile trunk by about 0.76, so a chip branch of cells alone, at about 0.55, reaches the lane port registers about 30 ps early at FF when balanced at SS.

Resets
------

Both resets are asynchronous at the pins, active low, and must be held for at least 8 ``clk`` cycles (4 ``axi_clk`` cycles) with both clocks running. Either can be asserted alone. The synchronizers are bypassed while ``scan_mode`` is high.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - budget outside the block
     - note
   * - ``lane_cap_*`` in, ``lane_tap_*`` out
     - 620 ps
     - registered next to the pins, on the block's balanced tree (see Clock insertion delay)
   * - ``s_axi_*`` in and out
     - 860 ps
     - each input reaches a register within a few gates, each output comes from a register
   * - ``irq`` out
     - 40% of 1904 ps
     - level, from a register
   * - scan ports, ``scan_en``, ``scan_mode``
     - 40% of the period of their mode
     - ``scan_en`` and ``scan_mode`` are static in the functional mode

Every input is driven in the constraints by a ``BUFx4`` and every output loads 5 fF.

Power
-----

At the workload, which is also the peak workload (all eight tiles updating back to back), the block draws 192.5 mW at TT, of which each tile takes 17.5 mW (run release-1.1; 234.8 and 22.8 mW in release 1.0.1). Of the rest, the ten SRAMs take 28.3 mW by their view and 15.0 mW more that sign-off adds from the specification's limits, and the top's own cells 8.9 mW. The block leaks 5.5 mW at SS. The IR limit of 3% per rail applies at 1.25 times the workload's power, 240.7 mW. ``doc/bump_currents.csv`` gives each bump's current in the top's sign-off IR run at 192.5 mW (275.0 mA on each net, 1.55 to 26.97 mA a VDD bump and 1.81 to 19.45 mA a VSS bump) and at 1.25 times that.

The block takes its supply only from its own bump array of 55 bumps (28 VDD, 27 VSS, 50 um pitch, VDD and VSS alternating, pads of 20 um assumed), listed with their coordinates, nets, feed points and the tile landings nearest to each in ``doc/bump_map.csv``. M8 and M9 carry only power, so the chip's routing above the block must stay off them. The block's M8 straps run east to west at a pitch of 10.8 um and its M9 straps north to south at 6.25 um, with widths and positions given in the power grid section of the floorplan chapter. A chip grid that joins the block on M9 must land on those straps, and the bumps must lie on the array of the bump map. The IR budget of 3% per rail at 1.25 times peak is used inside the block, where the worst tile instance reaches 1.55% on VSS (``u_tile_3``, release-1.1), so the package and the chip's bump supply must be budgeted apart.

Test
----

``scan_mode`` high selects test, which bypasses the reset synchronizers, and ``scan_en`` high shifts. The 36 chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 31 run through the tiles (four a tile, 2,355 or 2,356 flops each), chains 32 to 34 through the top's ``clk`` registers (993 flops each) and chain 35 through the ``axi_clk`` registers (511 flops). The even-numbered chains 0 to 30 and chains 32 to 35 invert from input to output, because the scan flops have only an inverting output, and the tester must allow for it. Shift runs at 10 ns on both clock pins.

Open items
----------

* The lane port registers' insertion delay (above) is not the 150 ps early branch of the first clock plan, so the chip balances its lane DSP to the block's delay (313.6 ps at SS in release 1.3) and carries the cost given there.
* Every SRAM clock pin arrives within 18.4 ps of its registers' mean at SS (run release-1.3), ``u_cap_ram_5`` the earliest. Their paths rest on the typical-only model.
