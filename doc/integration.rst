Integration notes
=================

These notes give what the chip around ``rls_solver`` must provide and what it receives. The ports, registers and reset rules are specified in the interface chapter of the specification, and the layout figures in its floorplan chapter.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - made by
   * - GDS of the top with all eight tile instances
     - ``make`` on the top level, after the tile's GDS
   * - tile GDS, LEF abstract, Liberty at SS, TT and FF
     - ``make finish-tile views-tile``, each Liberty view written in a session with one corner and from constraints without a driving cell
   * - netlists, SPEF and SDC of both levels
     - the layout flow's final stage and the sign-off run's extraction
   * - bump map
     - ``make bumps-top``; a copy is kept in the documentation folder

Figures that rest on the SRAMs' typical-only timing view carry a 10% derate and are estimates.

Clocks
------

``clk`` (952 ps) and ``axi_clk`` (1904 ps) must come from one source, with ``axi_clk`` divided by 2 outside the block and its rising edges aligned with those of ``clk``. The skew between the two pins must stay within 40 ps either way, which the constraints add to the uncertainty of every path between the two clocks. Every path between the domains is a timed single-cycle path of ``clk``, so no other relation between the clocks is allowed.

In shift mode the tester drives both clock pins at 10 ns, in phase, with the divider bypassed.

Both clock pins are on M5 at the middle of the south edge (``clk`` at x = 266.028 um, ``axi_clk`` at x = 266.220 um), so that the chip can hold the 40 ps window between them over a short distance.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The block has one balanced tree a clock, and the port registers sit on it at the block's mean insertion delay, because the port budgets count from that mean. The figures below are those of the routed top of run top-route-14 (``make clock-report-top``), on extracted wires, for a rising edge, midway between early and late. They are not yet from a signed-off layout.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - sinks
     - SS, min / mean / max (ps)
     - FF, min / mean / max (ps)
   * - lane port registers (``clk``)
     - 365.9 / 373.0 / 385.6
     - 215.8 / 224.8 / 238.7
   * - other ``clk`` registers
     - 366.3 / 375.4 / 388.9
     - 216.0 / 224.9 / 237.6
   * - ``axi_clk`` registers
     - 370.4 / 373.3 / 376.2
     - 221.9 / 223.8 / 226.1

The chip's lane DSP must be clocked to match the lane port registers. On the clock path that the two do not share, 5% OCV acts on about twice this latency, which costs about 37 ps at SS. The block's branches scale from SS to FF by 0.60 to 0.64, so a chip branch that scales otherwise adds about 13 ps at FF.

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

The block takes its supply only from its own bump array of 55 bumps (28 VDD, 27 VSS, 50 um pitch, VDD and VSS alternating, pads of 20 um assumed), listed in the bump map of the documentation folder. M8 and M9 carry only power, so the chip's routing above the block must stay off them. The IR budget of 3% per rail at 1.25 times the peak-workload power is used inside the block, and the package and the chip's bump supply must be budgeted apart.
