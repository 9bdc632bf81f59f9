tile-tree-1: a shallower tile clock tree
========================================

The lane port registers at the top were clocked 391.5 ps after the block's ``clk`` pin at SS (mean), and that latency is the top's tree to a tile clock pin plus the tile's own insertion delay to its interface registers. This run shortens the tile's part. The tile's outline, pins, grid, RTL and constraints are unchanged.

Outcome: not taken into release 1.2. Without the constraints' driving cell on ``clk``, which is how the tile's views and the top see the pin, the taken attempt clocks the tile's registers only 3.5 ps earlier on average (176.3 to 172.8 ps), and its routed hold at FF in the layout tool's timer fell from +8.8 to +5.4 ps, against the +5 ps target, where flat timing has read a tile's hold 4 to 6 ps worse than the tile alone. The top's own trunk met the block's latency target without it. The run's settings were made on a working branch (commits e5e9716 and eca0d69) that was not merged, so the flow of this repository builds release 1.1's tile tree. The settings are given in full below.

Cause
-----

In release 1.1 every clocked path of the tile crossed five or six buffers at SS, each about 30 to 40 ps, and the tree's first buffer stood at the middle of the tile. On a free register (layout tool's timer, extracted wires) the stages were:

.. list-table::
   :header-rows: 1

   * - stage
     - arrival (ps)
   * - first ``BUFx12f``, 56 um from the pin, driven over that trunk by the port's driving cell
     - 55.8
   * - three branch buffers
     - 91.9, 118.4, 149.9
   * - leaf ``BUFx8``, about 20 registers
     - 192.8

Three causes were found in the tree:

* Every clock gate drove a single buffer, and that buffer its registers. Every ``ICG`` cell was on the dont-use list, so the builder could not size a gate, and it put a buffer behind each one. Made ``ICGx5`` beforehand and still fixed, the gates kept their buffers (850 buffers in a trial). That level cost the 6,513 gated registers 25 to 30 ps, and the free registers were balanced to it.
* 35 gates of the boundary unit and the rotators drive 26 to 199 registers spread over up to 40 um, so they sat one or two levels ahead of their registers and fed subtrees of their own. The tree stage reported the clock at a gate 104 ps before its last register.
* A leaf aims at a slew of 37.5 ps, which holds it to about 20 registers, so the tree needs about 450 leaves and four levels above them.

Fixes
-----

Attempt 2 makes three changes:

* The tree may size each clock gate among ``ICGx3``, ``ICGx4`` and ``ICGx5`` in LVT, whose clock pins are alike (2.13 fF), so a gate with up to about 24 registers drives them itself as a leaf. The ``DC`` sizes stay on the dont-use list, because their clock pin is 5.75 fF.
* Leaves aim at 60 ps of slew at the registers, so that a leaf drives about 25 registers, and the tree needs fewer buffers above them.
* Once the tree is built, its first buffer is moved to the clock pin, so that the port's driver sees one buffer input and the buffer drives the 56 um trunk.

A third fix was built and routed but not taken (attempt 3): before the tree, a gate with more than 24 registers got a copy for each further group of at most 24, split in halves along the longer side of the group, and every gate and copy was placed at the centre of its registers (105 copies, 313 gates). It took the routed tile 12.3 ps further, but the equivalence checker could not prove the routed netlist equal to the RTL (no answer after 840 s and no relation found between the registers, also with copied clock gates allowed in its job, and no answer after 420 s with the gates read as enables as well, when the check was stopped), where release 1.1's netlist and attempt 2's each proved equal in 26 s. The copies are left out until they can be proved.

Trials of the tree alone
------------------------

Before the flow runs, each idea was tried on release 1.1's placed tile in a session that builds the tree as the flow's stage does and stops before repair (in the first trial it gave release 1.1's tree again, 489 buffers and 217.3 to 235.3 ps). The latency is the tree builder's own estimate from the pin, without the driving cell.

.. list-table::
   :header-rows: 1

   * - trial
     - change against release 1.1
     - buffers
     - levels
     - latency (ps)
     - result
   * - B
     - every LVT clock gate free to the builder
     - 360
     - 5 to 6
     - 212.7 to 223.3
     - gates become leaves, 190 of them as ``DC`` sizes
   * - C
     - B, leaves at 60 ps
     - 422
     - 4 to 5
     - 199.0 to 211.9
     - 181 ``DC`` gates, 650 fF more on the tree's nets
   * - D
     - B, leaf clusters of 40
     - 329
     - 6 to 7
     - 215.0 to 227.6
     - deeper, not taken
   * - E
     - B, leaves at 80 ps
     - 488
     - 5 to 6
     - 206.1 to 218.8
     - no better than C, not taken
   * - G
     - gates made ``ICGx5`` and still fixed
     - 850
     - 6
     - 221.0 to 233.0
     - every gate kept its buffer
   * - I
     - ``ICGx3`` to ``ICGx5`` in LVT free
     - 443
     - 5 to 8
     - 215.6 to 235.0
     - the large gates keep deep subtrees
   * - J
     - I, leaves at 60 ps
     - 318
     - 5 to 7
     - 205.6 to 221.0
     - all registers 205.5 ps in mean with the driving cell
   * - K
     - J, first buffer at the pin
     - 318
     - 5 to 7
     - as J
     - first buffer 53.9 to 27.8 ps, all registers 202.5 ps
   * - L
     - K, the builder's own gate copies
     - 279
     - 5
     - 193.8 to 204.4
     - 345 copies, all registers 185.0 ps

The builder's copies of trial L did not carry over to the flow: on the placement of the changed dont-use list they became attempt 1, with 382 copies of about 8 registers and a deeper tree. Attempt 3 therefore made the copies in the flow's own script, where their size and place follow from the registers.

Latency by segment
------------------

Arrivals of a rising ``clk`` edge from the pin at SS, midway between early and late, in ps (min / mean / max), with the constraints' ``BUFx4`` driving cell on ``clk``, read by a layout tool session outside the repository that walks each register's clock net back to the pin. Interface registers are the 191 registers next to the tile's ports (187 free, 4 behind a gate). The tree stage is ``4_cts`` on estimated wires, routed is ``6_final`` with its extracted parasitics.

.. list-table:: tree stage
   :header-rows: 1

   * - segment
     - release 1.1
     - attempt 1
     - attempt 2
     - attempt 3
   * - pin to first tree cell
     - 66.5
     - 28.9
     - 28.2
     - 27.4
   * - pin to free registers (2,960)
     - 210.4 / 215.8 / 219.3
     - 196.3 / 202.4 / 208.1
     - 191.4 / 194.6 / 197.7
     - 175.4 / 179.0 / 183.8
   * - pin to interface registers, free
     - 210.4 / 214.2 / 218.4
     - 197.1 / 201.1 / 207.7
     - 191.5 / 194.0 / 196.7
     - 175.6 / 179.3 / 183.4
   * - pin to clock gates
     - 128.4 / 166.9 / 175.1
     - 115.7 / 170.5 / 180.4
     - 116.1 / 148.6 / 158.1
     - 132.5 / 140.8 / 148.5
   * - pin to gated registers (6,513)
     - 215.2 / 220.9 / 228.1
     - 192.5 / 202.5 / 213.8
     - 189.5 / 196.8 / 205.9
     - 174.8 / 182.9 / 192.9
   * - all registers
     - 210.4 / 219.3 / 228.1
     - 192.5 / 202.5 / 213.8
     - 189.5 / 196.1 / 205.9
     - 174.8 / 181.7 / 192.9
   * - tree buffers (input capacitance, fF)
     - 489 (707)
     - 462 (736)
     - 308 (497)
     - 241 (356)
   * - clock gates (clock pin capacitance, fF)
     - 208 (443)
     - 590 (1,257)
     - 208 (443)
     - 313 (667)
   * - tree builder's latency, levels
     - 217.3 to 235.3, 5 to 7
     - 215.4 to 226.8, 6 to 7
     - 206.5 to 220.7, 5 to 6
     - 184.0 to 200.6, 5 to 6
   * - flow's setup / hold after repair
     - +16.7 / +10.0
     - +16.9 / +9.9
     - +8.5 / +9.1
     - +17.6 / +10.0

Attempt 1 let the tree builder copy clock gates itself. It split even the factor file's 20-register gates, made 382 copies of about 8 registers each and a deeper tree, and was not taken. Attempt 2 leaves the 35 large gates with subtrees behind them. Its setup slack at this stage (+8.5 ps in the flow's repair) came back to +15.6 ps once routed.

.. list-table:: routed
   :header-rows: 1

   * - segment
     - release 1.1
     - attempt 2
     - attempt 3
   * - pin to first tree cell
     - 55.8
     - 26.8
     - 26.1
   * - pin to free registers
     - 190.8 / 196.6 / 201.6
     - 176.1 / 181.0 / 185.2
     - 163.0 / 167.9 / 172.0
   * - pin to interface registers, free
     - 191.4 / 195.7 / 201.2
     - 176.2 / 180.4 / 184.2
     - 164.0 / 168.3 / 171.6
   * - pin to interface registers, gated
     - 198.4 / 198.9 / 199.8
     - 184.3 / 186.8 / 190.5
     - 167.3 / 169.6 / 171.5
   * - pin to clock gates
     - 114.1 / 149.9 / 159.7
     - 106.6 / 136.0 / 146.1
     - 123.3 / 130.4 / 137.2
   * - pin to gated registers
     - 193.8 / 202.4 / 210.7
     - 175.1 / 183.1 / 193.2
     - 161.8 / 171.2 / 180.4
   * - all registers
     - 190.8 / 200.6 / 210.7
     - 175.1 / 182.5 / 193.2
     - 161.8 / 170.2 / 180.4

The routed tile's registers come 18.1 ps earlier in mean with attempt 2 and 30.4 ps with attempt 3. The interface registers lie within 8.0 ps of the mean of all registers in attempt 2, 6.2 ps in attempt 3 and 9.2 ps in release 1.1.

Most of attempt 2's gain is the driving cell's. With the constraints' ``BUFx4`` in RVT on the 56 um trunk, the port's driver took about 25 ps to the first buffer, and with one buffer input at the pin it takes about 13 ps. Without a driving cell, as the tile's timing views see the pin, the routed figures are:

.. list-table:: routed, without the driving cell
   :header-rows: 1

   * - segment
     - release 1.1
     - attempt 2
     - attempt 3
   * - pin to first tree cell
     - 31.6
     - 17.1
     - 16.4
   * - pin to interface registers, free
     - 167.1 / 171.3 / 176.9
     - 166.6 / 170.7 / 174.6
     - 154.4 / 158.7 / 161.9
   * - pin to gated registers
     - 169.5 / 178.1 / 186.4
     - 165.4 / 173.5 / 183.6
     - 152.2 / 161.6 / 170.8
   * - all registers
     - 166.4 / 176.3 / 186.4
     - 165.4 / 172.8 / 183.6
     - 152.2 / 160.6 / 170.8

The tile's slow view of attempt 2 gives a clock tree path of 159.0 ps (min) to 190.7 ps (max) at its smallest input slew, against 160 and 194 ps in release 1.1. The top gains the rest only as far as its own buffer at each tile pin gets faster on a load of one buffer input in place of the trunk. Attempt 3 takes 15.7 ps off the tile's own mean.

Timing and size
---------------

The layout tool's timer, one corner loaded, every mode, in ps. The tree stage is ``make report-cts-tile``. Routed is a copy of its script, kept outside the repository, that reads the extracted parasitics of ``6_final`` in place of the estimate. This timer reads the tap update's carry chains lower than sign-off, so only the columns compare. Capture mode gives the same figures as functional mode.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - attempt 2
     - attempt 3
   * - tree stage: setup SS, func and capture
     - -17.9
     - +6.7
     - -3.8
   * - tree stage: hold SS / FF, every mode
     - +22.7 / +9.7
     - +20.1 / +8.5
     - +21.1 / +9.2
   * - routed: setup SS, func and capture
     - -37.1
     - -1.0
     - +3.6
   * - routed: hold SS / FF, every mode
     - +24.4 / +8.8
     - +24.0 / +5.4
     - +18.6 / +6.9
   * - flow's own report, routed: setup / hold
     - +13.7 / +9.2
     - +15.6 / +7.3
     - +20.0 / +8.1
   * - tree buffers (input capacitance, fF) / clock gates
     - 489 (707) / 208
     - 308 (497) / 208
     - 241 (356) / 313
   * - buffers of setup repair / hold buffers at the tree stage
     - 739 / 1,022
     - 635 / 978
     - 484 / 787
   * - routed cells, utilization (floorplan check), SLVT share
     - 48,761, 68.5%, 7.4%
     - 47,913, 67.6%, 6.5%
     - 47,812, 67.7%, 6.9%
   * - router DRC violations
     - 0
     - 0
     - 0
   * - routed netlist against the RTL
     - equal (26 s)
     - equal (26 s)
     - no answer (840 s)

Shift mode keeps over 3.6 ns of setup in each. ``make check-route-tile`` and ``make check-floorplan-tile`` pass (19 of 19) on attempt 2.

Not run
-------

Sign-off was not run on either layout, so its setup, hold, port budgets, skew, slew and power are not measured here. The clock power at the workload is not measured: the tree's buffers and their input capacitance stand for it. The tile's timing views, the top and the flat timing were not rebuilt, so the lane port registers' latency at the top is not known yet. The routed hold at FF of attempt 2 (+5.4 ps in this timer) is close to the 4 to 6 ps by which flat timing has read a tile's hold worse than the tile alone.
