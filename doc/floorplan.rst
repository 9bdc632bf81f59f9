Floorplan
=========

The block ``rls_solver`` is a rectangle of 606.096 x 303.21 um (2:1). Eight instances of the hardened tile ``rls_tile`` stand in two rows of four in the northern part, and a band along the south edge holds the ten SRAMs and the top's own logic. Signals route on M1 to M7, and M8 and M9 carry only power.

.. figure:: images/rls_solver_placed.png
   :width: 100%

   The placed top: tiles, SRAMs and the top's cells.

Top level
---------

All coordinates in this section are in um from the die's lower left corner. The core lies 1.08 um inside the die on every side (20 sites across, 4 rows up), so it is 603.936 x 301.05 um in 1,115 rows of 0.27 um.

Tile array
~~~~~~~~~~

Every tile is placed in R0. Column j (west to east) holds lane 2j in the south row and lane 2j+1 in the north row, so each column's two lanes have their pins right below it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - row
     - origin y
     - instances
   * - south
     - 117.45
     - ``u_tile_0``, ``u_tile_2``, ``u_tile_4``, ``u_tile_6``
   * - north
     - 214.65
     - ``u_tile_1``, ``u_tile_3``, ``u_tile_5``, ``u_tile_7``

Column j has its origin at x = 6.048 + 151.2 j. The floorplan script finds the tiles by name and master, reads the outline and the M6 strap pitch from the tile's abstract, and derives the pitches as follows.

* The top's M8 pitch is twice the tile's M6 strap pitch, 2 x 5.4 = 10.8 um.
* The column pitch is the smallest multiple of 10.8 um that leaves a channel of at least 3 um: 140.4 + 3 = 143.4 rounds up to 151.2 (14 pitches), a channel of 10.8 um.
* The row pitch follows the same rule: 86.4 + 3 = 89.4 rounds up to 97.2 (9 pitches), again a channel of 10.8 um.

Both channels stay under the 12 um limit, and the script stops the flow if either would exceed it. Because both pitches are whole multiples of the M8 pitch, every tile sees the same M7 and M8 pattern, and one IR run of the tile stands for all eight instances. The array is 594.0 x 183.6 um and is centred across the core. The north row ends 1.08 um below the core's north edge (y = 301.05), and the band takes the rest of the height.

The die width is the array plus 6 um at each side, and the height is half the width. This gives the 2:1 outline and a band 116.37 um tall (y = 1.08 to 117.45), which is far more than the top's logic needs (about 3,000 um2 of cells). The spare rows are kept for hold buffers and the clock tree, and they lower the power density of the die.

Band and SRAMs
~~~~~~~~~~~~~~

The SRAMs (``fakeram_256x64``, 16.72 x 42 um, pins and supplies on M4) sit at the top of the band, 2.16 um below the tiles, so the rows below them run along the whole south edge and hold the lane port registers. The two capture SRAMs of a column stand back to back at its middle, 2 um apart, with their pins facing out: lane 2j's SRAM is placed in R0 with its pins to the west, and lane 2j+1's in MY with its pins to the east. Each lane's capture, scheduling and tap return logic is then on its own side of the pair. The snapshot SRAMs sit under the channel between the columns they serve, pins to the west.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - instance
     - origin x
     - origin y
     - orientation
   * - ``u_cap_ram_0``, 2, 4, 6
     - 58.536 + 151.2 j
     - 73.152
     - R0
   * - ``u_cap_ram_1``, 3, 5, 7
     - 77.274 + 151.2 j
     - 73.152
     - MY
   * - ``u_snap_ram_0`` (lanes 0 to 3)
     - 143.478
     - 73.152
     - R0
   * - ``u_snap_ram_1`` (lanes 4 to 7)
     - 445.878
     - 73.152
     - R0

The SRAM pins are M4 stubs on the pin edge, which the router reaches only along an M4 track, so the SRAMs stand low enough in the band for their pins to lie on the M4 track grid (0.012 + 0.048 k). At the row-aligned height of 73.17 um, none of the 1,390 SRAM pins had an access point.

In front of each SRAM's pin edge, a soft placement blockage 5 um wide and as tall as the SRAM keeps global placement from filling the strip, so that the five or so hold buffers that each SRAM pin needs at every corner can be placed next to the pin. Rows stop 2 um short of every macro (``MACRO_ROWS_HALO_X`` and ``_Y``). The registers of the AXI slave, the register file and the reset logic are kept in an exclusive region at the band's west end, beside their pins: 50 um wide, from 15 um above the core's south edge up to the SRAMs, so that lane 0's port registers keep the rows along the edge. Their gates, which synthesis leaves without the unit's name, follow them. Without the region, the placer put the register file at the middle of the die, the centre of its eight lanes.

Pins
~~~~

Pins on the south and north edges are on M5 tracks, and pins on the west edge on M4 tracks, each 0.024 um wide and 0.2 um deep at the die edge. The pin script finds the ports by name and the columns by the tiles' positions.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - pins
     - edge
     - position
   * - lane n, 89 pins: its ``lane_cap_data`` bits 0 to 31, ``lane_cap_valid[n]``, bits 32 to 63, its ``lane_tap_value`` bits 0 to 8, ``lane_tap_valid[n]``, bits 9 to 17, its ``lane_tap_index`` bits
     - south
     - under column n/2, west to east in this order: the west half for an even lane, the east half for an odd lane, evenly at 0.782 um
   * - ``scan_in[4n+k]``, ``scan_out[4n+k]`` (the tiles' chains)
     - north
     - above column n/2, in chain order
   * - ``scan_in[35:32]``, ``scan_out[35:32]``, ``scan_mode``, ``scan_en``, AXI write channels, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, AXI read channels, ``irq``
     - west
     - in this order from south to north, evenly over the band's height, with ``clk`` at y = 64.668

A chain belongs to a tile when its port's net reaches that tile, so the chain map is read from the netlist and not from a table. Each valid bit sits in the middle of the bits it qualifies, because it reaches all their registers.

Power grid
~~~~~~~~~~

The top's grid repeats the tile's rails and M5/M6 straps in the band and the channels, and adds M7 stack columns and the M8 and M9 straps over the whole die. The M6 straps in the band are aligned with the tiles' straps, and every M8 strap is centred on a tile M6 strap of its own net. The grid is never thinned for routing or timing.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 10 58

   * - layer
     - direction
     - width
     - pitch
     - position
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - followpin rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - band and channels, as in the tile
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - band and channels, VDD at y = 120.264 + 5.4 k and VSS 0.384 um below, in line with the tiles' straps
   * - M7
     - vertical
     - 0.544
     - 5.4
     - whole die, VDD 2.0 um east of each tile's west edge plus 5.4 k, VSS 1.044 um east of VDD
   * - M8
     - horizontal
     - 2.0
     - 10.8
     - whole die, VDD on the tiles' VDD straps at tile y = 2.814 + 10.8 j, VSS on their VSS straps at tile y = 7.830 + 10.8 j
   * - M9
     - vertical
     - 2.0
     - 6.25
     - whole die, VDD 1.5625 um west of each bump column and VSS 1.5625 um east of it, plus 6.25 k

An M8 strap lies on an M6 strap of its own net at every tile, and joins it through the V6/V7 stack at each M7 column that crosses it. The M7 columns also take V6 vias to every tile M6 strap they cross, so each tile M6 strap is fed every 5.4 um along its length (416 landings a net in each tile). M7 is otherwise free: the two columns of a pitch take 1.59 um of every 5.4 um, which leaves 71% of the M7 tracks across every tile for the north row's signals.

V6 and V7 are laid with a cut pitch of 0.078 um and V8 with 0.114 um, because pdngen's default via arrays above M6 break the kit's spacing rules. M8 straps are 2.0 um wide, which is the layer's maximum width. On M9, 2.0 um keeps 1.125 um between the VDD and VSS straps of a pitch, over the 1.0 um that wide straps need.

After pdngen, a check in the flow confirms that every M8 strap over every tile is centred on a tile M6 strap of its own net and that every tile has stacks on both nets, and it stops the flow otherwise.

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

The supply comes only from a bump array at 50 um pitch over the whole die, VDD and VSS alternating in both directions. With 20 um pads, 12 columns and 6 rows fit, centred on the die: 72 bumps, 36 of each net, at x = 28.048 + 50 i and y = 26.605 + 50 j, VDD where i + j is even. The bump pitch is eight M9 pitches, so every bump column sees the same M9 pattern, and each pad covers three M9 straps of its own net.

``scripts/bump_map.py`` reads the top's DEF after the grid is built and writes:

* the bump map (``doc/bump_map.csv``, a copy of the one built with the committed floorplan),
* the top's ``power.sources``: points on each M9 strap of the bump's net that lies wholly under its pad, every 2 um along the pad, because the pad's via array joins the strap over its whole length,
* the tile's ``power.sources``: the V6 landings of the top's stacks in tile coordinates, on M6. The script checks that all eight tiles have exactly the same landings and stops otherwise.

IR budget
~~~~~~~~~

The limit is 3% of the supply per rail at 1.25 times the peak-workload power, which is 2.4% at the workload power that signoff measures. The two levels' drops add, so the limit is shared as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - share
     - at 0.70 V
     - at 1.25 x peak
   * - tile, from its M6 landings to its cells
     - 0.5%
     - 3.5 mV
     - 0.625%
   * - top, from the bumps through M9, M8 and the stacks to the tiles' M6 straps and to the top's cells
     - 1.9%
     - 13.3 mV
     - 2.375%
   * - total
     - 2.4%
     - 16.8 mV
     - 3.0%

The tile's own run is fed only at its landings (the tile's ``power.sources``), so its figure is the drop it has in place. The top's run feeds the bumps and carries each tile's current into the grid at the tile's landings. ``scripts/ir_report.py`` reads both runs' ``ir/NET.voltage.csv`` and reports, for each rail, the worst drop in the top's own cells and in each tile instance, the latter being the top's worst drop at that instance's landings plus the tile's own worst drop, scaled by 1.25 and held to 3%. It fails on a missing file, an unexpected header, a row it cannot read or a tile instance with no row.

``make ir-report`` also draws the drop maps below with ``scripts/ir_map.py``, from the same files. Each pixel shows the worst drop of the cell terminals inside it at 1.25 times peak, from blue (none) to red at the limit: 0.625% in the tile (its share of 0.5% at workload power) and 3% at the top, where each tile instance shows the top's drop at its landings plus the tile's own map. Black areas hold no cells (the SRAMs and the channels). The maps are from the sign-off runs tile-signoff-4 and top-signoff-3, whose worst figures are 0.44% (VDD) and 0.48% (VSS) in the tile and 1.82% (VDD, ``u_tile_3``) and 1.86% (VSS, ``u_tile_5``) in the tile instances.

.. image:: images/rls_tile_ir_VSS.png
   :width: 60%

.. image:: images/rls_solver_ir_VSS.png
   :width: 100%

The VDD maps are ``images/rls_tile_ir_VDD.png`` and ``images/rls_solver_ir_VDD.png``.

Each tile's current is put in at the landings, not at one point of the macro. In the top's estimate (``ir_estimate_top.tcl``), every tile instance is replaced by its own M6 straps and one small sink at each landing. Each sink draws the current that enters the tile at that landing in the tile's own sign-off IR run, which is fed at the same points, and every instance gets the same currents. A tile's current is far from uniform over its landings. In its workload run the busiest landing carries about twice the mean, and those at the corners far less.

``scripts/landing_currents.py`` takes these currents from the run's ``ir/NET.current.csv``, which holds the magnitude of the current in every segment of the grid. A source holds its node at the supply, so all current at that node flows away from it, and the source's current is the sum over the segments that meet there. A source point that lies between two nodes of the solver feeds the nearer one. Where both are equally near, the one whose segment currents do not balance is taken. The script stops if a source matches no such node or shares one with another source, if current enters at a node that no source lies next to, or if the landing currents of a net miss the run's power over the supply by more than 1%. The file prints four significant digits, and the sums come within 0.001%, so 1% leaves room for rounding but still catches a wrong node at a tie (3.9% too much on VDD). The top's estimate stops if a landing of any instance is not a source of the tile's run, if a source has no landing in an instance, or if the sinks of a net miss eight times the tile's power by more than 1%.

Placement estimate
~~~~~~~~~~~~~~~~~~

These figures are an estimate of run top-ir-1 (``make ir-estimate-top`` as it stood then, with an equal share of the tile's power at every landing). They rest on the typical corner (0.70 V) and on assumed activity, because the workload's activity was not known yet. The tile's power came from its routed database, each SRAM counts 1.5 mW, and M8 and M9 are given 0.01 per um of minimum width (0.4 ohm a square), as the platform gives them no resistance. Two activities bounded the range: the timer's defaults, propagated through the logic, which grow through the multipliers' adder trees, and 0.25 on every net (``IR_ACTIVITY=0.25``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - run, VDD / VSS
     - default activity
     - 0.25 on every net
     - share
     - at 1.25 x peak
   * - tile power
     - 171 mW
     - 33.6 mW
     -
     -
   * - tile, fed at its landings
     - 2.88% / 3.29%
     - 0.60% / 0.58%
     - 0.5%
     - 0.75% / 0.73%
   * - top, bumps to landings
     - 4.61% / 4.21%
     - 0.90% / 0.83%
     - 1.9%
     - 1.13% / 1.04%
   * - worst tile instance, both levels (``u_tile_1`` / ``u_tile_7``)
     -
     - 1.51% / 1.40%
     - 2.4%
     - 1.88% / 1.76%

At 0.25 the total holds with room to spare, but the tile's own drop is over its share of 0.5%. The tile's drop is set by its rails and M5 straps, not by the landings: fed at every M6 pin it drops 2.78% and 3.21% at the default activity, only 0.1 point less. With its M5 straps at 2.7 um in place of 5.4 um it drops 1.76% and 1.80%, which scales to about 0.36% at 0.25. The worst top drop is at the north-west corner of ``u_tile_1``, whose nearest VDD bumps are 50 um away. Against the first grid (M7 columns every 10.8 um, 16 um pads, 7.07% and 5.64% at the default activity), the stack columns every 5.4 um and the 20 um pads took off a third.

Landing currents
~~~~~~~~~~~~~~~~

Run top-ir-2 took each landing's current from the tile's sign-off IR run at the workload's power (22.2 mW a tile at 0.70 V) and ran the top's estimate on the placed top (``make ir-estimate-top``). The top's own cells kept the timer's default activity, and each SRAM counted 1.5 mW. The landing currents of one tile are these:

.. list-table::
   :header-rows: 1

   * - net
     - landings
     - least
     - most
     - mean
     - sum
     - power over supply
   * - VDD
     - 416
     - 4.9 uA
     - 146.8 uA
     - 76.2 uA
     - 31.711 mA
     - 31.711 mA
   * - VSS
     - 416
     - 3.0 uA
     - 149.5 uA
     - 76.2 uA
     - 31.711 mA
     - 31.711 mA

The landings at the tile's edges carry the least, and the rows through the middle of the tile the most. Against equal shares at the same power, the worst drop of the top at a tile instance's landings rose by up to 0.53 mV in the instances of the south row and changed by less than 0.4 mV in the north row, where the drop is highest. Both levels together stay within the limit with room to spare:

.. list-table::
   :header-rows: 1

   * - top-ir-2, VDD / VSS
     - top at the landings
     - with the tile's own drop
     - at 1.25 x peak
   * - worst tile instance (``u_tile_1`` / ``u_tile_7``)
     - 4.13 / 3.47 mV
     - 6.59 / 6.15 mV
     - 1.18% / 1.10%
   * - best tile instance (``u_tile_4`` / ``u_tile_6``)
     - 2.59 / 2.56 mV
     - 5.04 / 5.23 mV
     - 0.90% / 0.93%
   * - top's own cells
     - 3.98 / 4.14 mV
     -
     - 0.71% / 0.74%

Clock entry and lane port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters at the middle of the band's west edge (y = 64.668), beside ``axi_clk``, so that both trees start together.

One balanced tree clocks the top's registers, the lane port registers among them. The tree builder takes each tile's insertion delay from its timing view and reaches the tile clock pins that much earlier, so the registers at both ends of a tile interface path see nearly the same clock. Each SRAM is taken off the clock while the tree is built and is then driven by a buffer of its own, from the node of the tree above its nearest leaf that is about 60 ps ahead of the registers. Its hold time of 50 ps (55 ps with the 10% derate) would otherwise need hold buffers on all of its 138 inputs. A node over 40 um from the SRAM is not taken, because its wire would cost more than the level gains, so seven of the ten SRAMs hang on their nearest leaf in the current layout. The tree builder balances the tile clock pins against the top's registers on the placement estimate, which reads the top's register leaves slower than the long tile branches. After routing, the tiles' registers then trailed the top's by about 26 ps at SS. A buffer (``BUFx4``) ahead of every leaf that clocks the top's registers moves them that much later, and the SRAM buffers and the ``axi_clk`` chain below follow the new mean. The ``axi_clk`` tree is shallow, so a chain of buffers at its root brings its registers to the latency of the ``clk`` registers. The chain aims 60 ps below them, because after routing the ``clk`` registers come out about 46 ps earlier than the placement estimate and the chain about 10 ps later.

The latencies below are those of the routed top (run top-route-4, ``make clock-report-top``), on extracted wires, for a rising edge, midway between early and late.

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - sinks
     - count
     - SS, min / mean / max (ps)
     - FF, min / mean / max (ps)
   * - lane port registers
     - 704
     - 518.5 / 525.7 / 538.3
     - 294.6 / 304.4 / 316.5
   * - other ``clk`` registers
     - 2,275
     - 517.8 / 528.2 / 539.9
     - 292.3 / 306.0 / 318.6
   * - tile clock pins
     - 8
     - 320.1 / 331.3 / 338.8
     - 193.2 / 205.4 / 212.1
   * - SRAM clock pins
     - 10
     - 515.8 / 553.0 / 604.2
     - 290.7 / 316.7 / 344.8
   * - ``axi_clk`` registers
     - 511
     - 529.2 / 532.6 / 534.5
     - 301.3 / 303.5 / 305.1

signoff counts the port budgets from the mean clock arrival at all registers of the clock, macros left out, and holds the registers on port paths within 30 ps of that mean. The lane port registers therefore stay on the main tree. An early branch for them, as first planned, would put the capture inputs about 350 ps behind that reference, and the port registers would fail the skew check. The 520 lane capture inputs take about 1,770 hold buffers to meet hold against that mean arrival, because the 5% OCV acts on about 500 ps of latency. That leaves each capture input a narrow window between setup at SS and hold at FF. The ECO stage therefore makes every buffer between a lane capture pin and its register LVT before its repair (1,768 buffers in run top-route-2). An LVT buffer has about the same delay as an RVT one at FF and less at SS, so the hold delay costs less setup. On the same routed layout the worst sign-off setup slack went from -7.5 ps to +12.0 ps, with hold at +2.8 ps.

The integration budget is not met. The lane outputs leave 952 - 620 - 30 = 302 ps for clock latency, clock-to-output and the output buffer, and the port registers alone have a latency of about 526 ps at SS, against the 150 ps planned for them.

Scan
~~~~

The top has four chains, three on ``clk`` and one on ``axi_clk``, whose pins are on the west edge. After the first global placement the flops of each clock are split by y into bands of equal count, one band a chain. Each chain runs east along the south half of its band and returns west along the north half, so that it starts and ends at the band's west end. The last flop of each chain lies between 1.5 and 58 um from the west edge. No chain ends on a reset synchronizer's first stage.

Tile
----

The tile ``rls_tile`` is a hardened block of 140.4 x 86.4 um, placed in R0 at every instance. Its core lies 1.08 um inside the outline on every side (20 sites across, 4 rows up), so the core is 138.24 x 84.24 um (11,645 um2) in 312 rows of 0.27 um. All coordinates below are in um from the tile's lower left corner.

The outline follows from the synthesis of the tile at ``ROTATORS`` = 2, on the slow corner with LVT, SLVT and RVT cells.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - cells
     - area (um2)
   * - synthesis
     - 42,931
     - 6,712
   * - scan flops in place of 9,422 plain flops (0.073 um2 each)
     -
     - +687
   * - port buffers, taps and setup repair at placement
     - 46,385
     - 7,492
   * - clock tree, hold buffers and routing
     - 48,131
     - 7,724
   * - core, 66% used after routing
     -
     - 11,645

Scan, taps and the repairs of the later stages raise the cell area by 15% over synthesis. The outline leaves room for them and for about 2.5% more cell area before the utilization passes 68%.

The height is 16 strap pitches of 5.4 um, which is also 8 pitches of the top's M8 grid (10.8 um), so a tile whose origin lies on the M8 pitch sees the same strap pattern at every instance. The width is 26 strap pitches. The tile is wider than tall (1.63:1), which leaves height for the band of SRAMs and top logic within the die's 2:1 outline.

Pins
~~~~

Every signal pin is on M5, 0.024 um wide and 0.4 um deep, on an M5 track (x = 0.012 + 0.048 n) and touching the die edge. The pin script places them in a fixed order, spread evenly within each group, so the positions do not move from run to run. The LEF abstract of the tile gives the exact positions.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - pins
     - edge
     - position
   * - ``clk``
     - south
     - x = 70.188, the track nearest the middle of the edge
   * - ``rst_n``, ``cmd_restart``, ``ctl_init``, ``ctl_lambda``, ``smp_ready``, ``smp_first``, ``smp_valid``, ``smp_data``
     - south
     - west half, from x = 1.0 to 69.2, in this order from west to east, bits from 0 upwards
   * - ``snap_en``, ``snap_write``, ``snap_index``, ``snap_wdata``, ``snap_rdata``, ``tap_valid``, ``tap_index``, ``tap_value``, ``st_*``
     - south
     - east half, from x = 71.2 to 139.4, in this order from west to east
   * - ``scan_in[k]``, ``scan_out[k]``
     - north
     - above quarter k of the tile (x from 35.1 k to 35.1 (k + 1)), ``scan_in`` one eighth of a quarter from its west end and ``scan_out`` one eighth from its east end
   * - ``scan_en``
     - north
     - x = 70.188

Power grid
~~~~~~~~~~

The grid is one uniform mesh over the whole core, so the factor file and the rotators, which draw the densest current, get the same strap density as any other part of the tile. It is never thinned for routing or timing. The block's supply pins are its M6 straps.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 25 25

   * - layer
     - direction
     - width
     - pitch
     - VDD centres
     - VSS centres
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - followpin rails on the row edges
     - followpin rails on the row edges
   * - M5
     - vertical
     - 0.12
     - 5.4
     - x = 2.622 + 5.4 k, k = 0 to 25
     - x = 2.430 + 5.4 k, k = 0 to 25
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - y = 2.814 + 5.4 k, k = 0 to 15
     - y = 2.430 + 5.4 k, k = 0 to 15

The M6 straps run the width of the core, from x = 1.08 to 139.32. Vias join M1 to M2, M2 to M5 and M5 to M6 wherever they cross. A top M8 strap at twice the M6 pitch lands on every second M6 strap of its own net: with the tile origin on the M8 pitch, VDD straps of M8 at y = 2.814 + 10.8 j and VSS straps at y = 7.830 + 10.8 j (tile coordinates) each cover one tile strap of their net.

Signals route on M2 to M6 inside the tile. M7 and above stay free for the top.

Scan
~~~~

Every flop is a scan flop (``SDFHx1`` to ``SDFHx3``, swapped for the plain flop of the same size and threshold after the floorplan). The tile has four chains on ``clk``. After a first global placement, the flops are split by x into four stripes of equal count, and each chain walks its stripe in an even number of columns about 8 um wide, south in the first column and north in the next. So each chain starts and ends at the north edge, below its own ``scan_in`` and ``scan_out`` pins. ``scan_en`` reaches the scan flops through a buffer tree that placement builds.

Views
~~~~~

The finished tile gives the top a LEF abstract and three timing models (slow, typical and fast), each written in a session with only its own corner loaded, from the functional constraints without driving cells and with ``scan_en`` left free, so that the scan arcs stay in the model. They are built under ``build/rls_tile/views/`` by ``make views-tile``.
