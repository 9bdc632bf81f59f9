Floorplan
=========

The block ``rls_solver`` is a rectangle of 532.224 x 266.22 um (2:1, 141,690 um2). Eight instances of the hardened tile ``rls_tile`` (121.824 x 97.2 um) stand in two rows of four in the northern part, and a band along the south edge holds the ten SRAMs and the top's own logic. Signals route on M2 to M7, and M8 and M9 carry only power.

.. figure:: images/rls_solver_placed.png
   :width: 100%

   The placed top: tiles, SRAMs and the top's cells.

Top level
---------

All coordinates in this section are in um from the die's lower left corner. The core lies 1.08 um inside the die on every side (20 sites across, 4 rows up). It runs from 1.08 to 531.144 across and from 1.08 to 265.14 up, which makes it 530.064 x 264.06 um in 978 rows of 0.27 um.

Outline
~~~~~~~

The outline follows from the tile. The specification asks for a die of about 2:1 with the tiles in two rows of four, and the die area goals are at most 11,900 um2 for the tile and 145,000 um2 for the top. The tile's area is set by its cells (see Tile below), so its height decides the rest. Four tile widths and three channels give the width of the die, its height is half of that, and what the two tile rows leave of the height is the band. The band needs at least 52.16 um for the SRAMs (42 um), the gap to the tiles (2.16 um) and 8 um of rows below the SRAMs (``BAND_LOGIC_MIN_HEIGHT``).

A tile's height must be a whole number of its M6 strap pitches (5.4 um). The table compares the heights near the chosen one, each with a width that puts the tile's routed cells (7,786 um2, run tile-route-8) near 68% of its core, the pitches of the next section, 10.8 um between the array and each side of the die, and a die height of half its width rounded up to a whole row. The previous outline is listed as it was built.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 14 10 20

   * - tile (um)
     - column / row pitch
     - die (um)
     - die area (um2)
     - band (um)
     - result
   * - 140.4 x 86.4, previous
     - 151.2 / 97.2
     - 606.096 x 303.21
     - 183,774
     - 116.37
     - die over its goal, band more than twice its need
   * - 129.924 x 91.8
     - 140.4 / 97.2
     - 572.724 x 286.47
     - 164,068
     - 94.23
     - die over its goal
   * - 121.824 x 97.2
     - 129.6 / 108
     - 532.224 x 266.22
     - 141,690
     - 57.78
     - chosen
   * - 115.776 x 102.6
     - 118.8 / 108
     - 493.776 x 247.05
     - 121,987
     - 33.21
     - band too low for the SRAMs

A lower tile is wider, which makes the die wider and, at 2:1, taller than the tiles need, so the die misses its goal and the spare height falls to the band. The previous tile, 140.4 um wide, gave a die 606 um wide whose band, the south third of the die, held about 3,000 um2 of the top's cells. A taller tile narrows the die until the band no longer holds the SRAMs. At 102.6 um the width that holds 68% (116.2 um) leaves a column channel of 13.4 um at a pitch of 129.6 um, so the tile must shrink to 115.8 um for the pitch of 118.8 um. Only 97.2 um (18 strap pitches) meets both area goals and leaves a band that the SRAMs fill.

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
     - 58.86
     - ``u_tile_0``, ``u_tile_2``, ``u_tile_4``, ``u_tile_6``
   * - north
     - 166.86
     - ``u_tile_1``, ``u_tile_3``, ``u_tile_5``, ``u_tile_7``

Column j has its origin at x = 10.8 + 129.6 j. The floorplan script finds the tiles by name and master, reads the outline and the M6 strap pitch from the tile's abstract, and derives the pitches as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - quantity
     - rule
     - value (um)
   * - tile height
     - a whole number of the tile's M6 strap pitches
     - 97.2 = 18 x 5.4
   * - top M8 pitch
     - twice the tile's M6 strap pitch
     - 10.8
   * - column pitch
     - the smallest multiple of 10.8 um that leaves a channel of at least 3 um (``TILE_CHANNEL_MIN``)
     - 121.824 + 3 rounds up to 129.6 (12 pitches), a channel of 7.776
   * - row pitch
     - the same rule
     - 97.2 + 3 rounds up to 108 (10 pitches), a channel of 10.8

Both channels stay under the 12 um limit (``TILE_CHANNEL_MAX``), and the script stops the flow if either would exceed it. Both pitches are whole multiples of the M8 pitch, so every tile sees the same M7 and M8 pattern, and one IR run of the tile stands for all eight instances. The array is 510.624 x 205.2 um and is centred across the core, 10.8 um from the west and east edges of the die. The north row ends 1.08 um below the core's north edge (``TILE_NORTH_MARGIN``, y = 264.06), and the band takes the rest of the height, 57.78 um from y = 1.08 to 58.86.

The die width is the array plus 10.8 um at each side, 532.224 um. Its height is half the width rounded up to a whole row, 266.22 um. Both are set in the flow's settings, and the script places the array in them. After routing, the top's own cells take 4,618 um2 in the band and the channels (run top-route-11).

The three channels between the tile columns carry soft placement blockages from the south row's base to the north row's top, so that global placement puts no logic in them and repair buffers may still go there. Release 1.1's first top placement put 399 cells in the mouth of the channel above ``u_snap_ram_0``, against 181 in release 1.0.1, and global routing failed there at up to twice the tracks. The channel between the rows is left open, because the north tiles' clock pins face it and the tree ends there. With that channel blocked too, the routed tile clock pins came 25 to 50 ps later than the tree stage's estimate.

Band and SRAMs
~~~~~~~~~~~~~~

The SRAMs (``fakeram_256x64``, 16.72 x 42 um, pins and supplies on M4) sit at the top of the band, 2.316 um below the tiles. The rows below them, 13.46 um from y = 1.08 to 14.544, run along the whole south edge and hold the lane port registers. The two capture SRAMs of a column stand back to back at its middle (x = 71.712 + 129.6 j), 2 um apart, with their pins facing out. Lane 2j's SRAM is placed in R0 with its pins to the west, and lane 2j+1's in MY with its pins to the east. Each lane's capture, scheduling and tap return logic is then on its own side of the pair. The snapshot SRAMs sit under the channel between the columns they serve, pins to the west. Each SRAM is the macro ``u_ram`` inside its wrapper, and the script finds it by its wrapper's name.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - instance
     - origin x
     - origin y
     - orientation
   * - ``u_cap_ram_0``, 2, 4, 6
     - 54.0 + 129.6 j
     - 14.544
     - R0
   * - ``u_cap_ram_1``, 3, 5, 7
     - 72.738 + 129.6 j
     - 14.544
     - MY
   * - ``u_snap_ram_0`` (lanes 0 to 3)
     - 128.142
     - 14.544
     - R0
   * - ``u_snap_ram_1`` (lanes 4 to 7)
     - 387.342
     - 14.544
     - R0

The SRAM pins are M4 stubs on the pin edge, which the router reaches only along an M4 track. The script first puts the SRAMs on the highest row that leaves 2.16 um (``RAM_NORTH_GAP``) between their tops and the band top, at y = 14.58, and then lowers them until their pins lie on the M4 track grid (y = 0.012 + 0.048 k), at y = 14.544. In an earlier floorplan, with the SRAMs at a row-aligned height, none of the 1,390 SRAM pins had an access point.

In front of each SRAM's pin edge, a soft placement blockage 5 um wide (``RAM_PIN_STRIP``) and as tall as the SRAM keeps global placement from filling the strip. The five or so hold buffers that each SRAM pin needs at every corner can then be placed next to the pin. Rows stop 2 um short of every macro (``MACRO_ROWS_HALO_X`` and ``_Y``).

Control region
~~~~~~~~~~~~~~

The registers of the AXI slave, the register file and the reset logic (the instances under ``u_axi_slave``, ``u_regs`` and ``u_reset_tree``) are kept in an exclusive region at the band's west end, beside their pins. Without the region, the placer put the register file at the middle of the die, the centre of its eight lanes. The region script finds the tiles and lane 0's capture SRAM by master and name, and sizes the region to its content.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - edge
     - rule
     - value (um)
   * - west
     - the core's west edge
     - x = 1.08
   * - south
     - the core's south edge plus the lane strip (``LANE_STRIP_HEIGHT``)
     - y = 1.08 + 4.32 = 5.4
   * - north
     - the band top less the macro halo (``MACRO_ROWS_HALO_Y``)
     - y = 58.86 - 2 = 56.86
   * - east
     - the named cells' area at 25% fill (``CONTROL_REGION_FILL``) over the region's height, rounded up to a site
     - 192.3 / 0.25 / 51.46 = 14.95, so 14.958 wide and x = 16.038
   * - east, at most
     - the west side of ``u_cap_ram_0``'s pin strip
     - x = 49.0

The region is 14.958 x 51.46 um (770 um2) and holds the 530 named instances, 192.3 um2 of cells. The lane strip below it keeps the rows along the south edge for lane 0's port registers, and the rows between the region and the first SRAM's pin strip are left for lane 0's capture logic. The script stops the flow if the region would reach that pin strip or if its top would lie below its bottom. The 25% fill leaves room for the hold and repair buffers that later stages add on the region's nets. In run top-route-11 the region held these cells:

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - stage
     - cells
     - area (um2)
     - of the region
   * - placed
     - 550 (530 named, 20 repair buffers)
     - 193.8
     - 25.2%
   * - routed
     - 1,173 (530 named, 404 hold buffers, 239 repair buffers)
     - 243.1
     - 31.6%

The gates that synthesis leaves without the unit's name are not in the region's group, so the region keeps them out, and they are placed along its east side. In the same run, 514 of the 516 gates that drive the data inputs of the region's registers lie within 30 um of the west edge.

Pins
~~~~

Pins on the south and north edges are on M5 tracks, and pins on the west edge on M4 tracks, each 0.024 um wide and 0.2 um deep at the die edge. The pin script finds the ports by name and the columns by the tiles' positions. The top has 905 signal pins: 714 on the south edge, 64 on the north edge and 127 on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - pins
     - edge
     - position
   * - lane n, 89 pins: its ``lane_cap_data`` bits 0 to 31, ``lane_cap_valid[n]``, bits 32 to 63, its ``lane_tap_value`` bits 0 to 8, ``lane_tap_valid[n]``, bits 9 to 17, its ``lane_tap_index`` bits
     - south
     - under column n/2, west to east in this order, evenly at 0.701 um on the track grid: for an even lane from 1.5 um west of the tile's west edge to its middle, for an odd lane from the middle to 1.5 um past its east edge
   * - ``clk``, ``axi_clk``
     - south
     - at the middle of the edge (x = 266.112), ``clk`` at x = 266.028 and ``axi_clk`` four tracks east at x = 266.220, between lane 3's last pin (x = 262.86) and lane 4's first (x = 269.34)
   * - ``scan_in[4n+k]``, ``scan_out[4n+k]`` (the tiles' chains)
     - north
     - above column n/2, over the tile's width at 7.614 um, the column's eight ``scan_in`` pins and then its eight ``scan_out`` pins in bit order
   * - ``scan_in[35:32]``, ``scan_out[35:32]``, ``scan_mode``, ``scan_en``, AXI write channels, ``rst_n``, ``axi_rst_n``, AXI read channels, ``irq``
     - west
     - in this order from south to north, evenly at 0.455 um over the band's height (y = 1.08 to 58.86), with ``rst_n`` at y = 33.132

A chain belongs to a tile when its port's net reaches that tile, so the chain map is read from the netlist and not from a table. Each valid bit sits in the middle of the bits it qualifies, because it reaches all their registers. Both clocks enter on the die's centre line, so that the trees reach the tiles and the lane port registers from the middle. They enter side by side, so that the chip brings them to the block over nearly the same path. ``axi_clk`` therefore enters 266 um from the rest of the AXI4-Lite interface on the west edge, which the chip must allow for. ``make check-floorplan`` holds the placed top to these sides, layers and positions, the lane order and the channels, and it passed 54 of 54 checks on the placement of run top-route-11.

Power grid
~~~~~~~~~~

The top's grid repeats the tile's rails and its M5 and M6 strap pitch in the band and the channels, and adds M7 stack columns and the M8 and M9 straps over the whole die. The M6 straps in the band are aligned with the tiles' straps, and every M8 strap is centred on a tile M6 strap of its own net. The grid is never thinned for routing or timing.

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
     - band and channels, VSS at x = 2.430 + 5.4 k and VDD 0.192 um east
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - band and channels, VDD at y = 2.274 + 5.4 k and VSS 0.384 um below, in line with the tiles' straps
   * - M7
     - vertical
     - 0.544
     - 5.4
     - whole die, VDD at x = 1.512 + 5.4 k (1.512 um east of each tile's west edge), VSS 1.044 um east of VDD
   * - M8
     - horizontal
     - 2.0
     - 10.8
     - whole die, VDD at y = 7.674 + 10.8 j on the tiles' VDD straps (tile y = 2.814 + 10.8 j), VSS at y = 1.89 + 10.8 j on their VSS straps (tile y = 7.830 + 10.8 j)
   * - M9
     - vertical
     - 2.0
     - 6.25
     - whole die, VDD at x = 2.05 + 6.25 k and VSS at x = 5.175 + 6.25 k, 1.5625 um west and east of each bump column

An M8 strap lies on an M6 strap of its own net at every tile, and joins it through the V6/V7 stack at each M7 column that crosses it. The M7 columns also take V6 vias to every tile M6 strap they cross, so each tile M6 strap is fed every 5.4 um along its length. The M7 offset of 1.512 um (``PDN_M7_TILE_OFFSET``) centres a tile's 23 VDD columns on its core, with the twelfth at the core's middle (tile x = 60.912). Every VDD column then lies within the length of the tile's M6 straps (tile x = 1.08 to 120.744), 0.16 um from either end. The 23rd VSS column (tile x = 121.356) lies past the straps' east end and lands on none, so each tile has 414 VDD landings (23 columns on 18 straps) and 396 VSS landings (22 on 18). M7 is otherwise free. The two columns of a pitch take 1.59 um of every 5.4 um, which leaves 71% of the M7 tracks across every tile for the north row's signals.

V6 and V7 are laid with a cut pitch of 0.078 um and V8 with 0.114 um, because pdngen's default via arrays above M6 break the kit's spacing rules. M8 straps are 2.0 um wide, which is the layer's maximum width. On M9, 2.0 um keeps 1.125 um between the VDD and VSS straps of a pitch, over the 1.0 um that wide straps need.

After pdngen, a check in the flow confirms that every M8 strap over every tile is centred on a tile M6 strap of its own net and that every tile has stacks on both nets, and it stops the flow otherwise. It passed on the floorplan of run top-route-11.

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

The supply comes only from a bump array at 50 um pitch over the whole die, VDD and VSS alternating in both directions. With 20 um pads, the outermost pad centres can lie 512.2 um apart across the die and 246.2 um apart up it, which holds 11 columns and 5 rows, centred on the die. That makes 55 bumps, 28 VDD and 27 VSS, at x = 16.112 + 50 i and y = 33.11 + 50 j, VDD where i + j is even. The bump pitch is eight M9 pitches, so every bump column sees the same M9 pattern, and each pad covers three M9 straps of its own net.

``scripts/bump_map.py`` reads the top's DEF after the grid is built and writes:

* The bump map, with each bump's position, net, feed points and the number of tile landings, over all eight instances, to which it is the nearest bump of their net (between 14 and 200). ``doc/bump_map.csv`` is a copy of the one built by ``make bumps-top BUMP_RUN=release-1.0`` on the release build's floorplan.
* The top's ``power.sources``, with points on each M9 strap of the bump's net that lies wholly under its pad, every 2 um along the pad, because the pad's via array joins the strap over its whole length. That gives 11 points a strap and 33 a bump, 924 on VDD and 891 on VSS.
* The tile's ``power.sources``, with the V6 landings of the top's stacks in tile coordinates on M6, 414 on VDD and 396 on VSS. The script checks that all eight tiles have exactly the same landings and stops otherwise.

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

The tile's own run is fed only at its landings (the tile's ``power.sources``), so its figure is the drop it has in place. The top's run feeds the bumps and draws each tile instance's current through one terminal per rail, which meets the grid at the mid-length of each of the tile's 18 M6 pin straps of that rail. ``scripts/ir_report.py`` reads both runs' ``ir/NET.voltage.csv`` and reports, for each rail, the worst drop in the top's own cells and in each tile instance, the latter being the top's drop at that instance's terminal (at its worst landing in the placement estimate) plus the tile's own worst drop, scaled by 1.25 and held to 3%. It fails on a missing file, an unexpected header, a row it cannot read or a tile instance with no row.

``make ir-report`` also draws the drop maps below with ``scripts/ir_map.py``, from the same files. Each pixel shows the worst drop of the cell terminals inside it at 1.25 times peak, from blue (none) to red at the limit: 0.625% in the tile (its share of 0.5% at workload power) and 3% at the top, where each tile instance shows the top's drop at its terminal plus the tile's own map. Black areas hold no cells (the SRAMs and the channels). Each map has its colour scale in mV and in percent of 0.7 V. The top's maps outline the tile instances and mark the bumps of ``doc/bump_map.csv``, VDD as squares and VSS as circles, and the tile's maps mark the landings of their rail. The maps are from the release run release-1.0. Its worst figures are 0.37% (VDD) and 0.43% (VSS) in the tile, and 1.50% (VDD, ``u_tile_5``) and 1.96% (VSS, ``u_tile_3``) in the tile instances.

.. image:: images/rls_tile_ir_VSS.png
   :width: 60%

.. image:: images/rls_solver_ir_VSS.png
   :width: 100%

The VDD maps are ``images/rls_tile_ir_VDD.png`` and ``images/rls_solver_ir_VDD.png``.

.. list-table::
   :header-rows: 1

   * - release-1.0
     - VDD
     - VSS
   * - tile, own drop
     - 2.07 mV, 0.37%
     - 2.39 mV, 0.43%
   * - worst tile instance, top and tile
     - 8.38 mV, 1.50% (``u_tile_5``)
     - 10.98 mV, 1.96% (``u_tile_3``)
   * - best tile instance, top and tile
     - 4.89 mV, 0.87% (``u_tile_0``)
     - 7.78 mV, 1.39% (``u_tile_1``)
   * - top's own cells
     - 5.69 mV, 1.02%
     - 6.17 mV, 1.10%

Percentages are at 1.25 times peak. VSS is the worse rail, because each tile has 396 VSS landings against 414 on VDD and the bump array has 27 VSS bumps against 28.

The middle tile columns drop more than the outer ones in release-1.0, 1.77 to 1.96% on VSS against 1.39 to 1.48%, although every instance draws the same current. The cause is where the top's run draws each instance's current. Its terminal meets the grid on the tile's centre line, so 79 to 92% of an instance's VSS current climbs the stacks within 11 um of that line, against 22% in the tile's own run. The centre lines of columns 0 and 3 pass 5.6 um from a bump column, inside the pads. Those of columns 1 and 2 pass 14.8 um from one, because the 129.6 um column pitch is 2.59 bump pitches, and their current crosses about 10 um more of M8 to the fed M9 straps. No position of the 11-column array inside the die brings all four lines nearer, and an estimate that draws the current at the landings, as the tile's own run does, shows no column spread at all. Estimates that model the terminal reproduce the sign-off figures within 0.51 mV. In them, inverting the checkerboard together with an M8 pitch of 9.0 um a net would narrow the spread from 2.45 to 1.38 mV on VSS and from 2.43 to 2.10 mV on VDD, and only moving bump columns off the 50 um pitch closes it. Run top-ir-4 gives the figures and the candidates.

Factor file and rotators
~~~~~~~~~~~~~~~~~~~~~~~~

The specification names one power risk: the factor file and both rotators switch together in every update, under the grid that feeds them. ``scripts/ir_regions.py`` (run by ``make ir-report``) boxes each unit by its registers, between the 5th and 95th percentile of their positions, and reads the drop of every cell terminal in the box from the tile's IR run. On the release run:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - box, tile x by y (um)
     - mean drop, VDD / VSS
     - worst drop, VDD / VSS
   * - ``u_factor_file``
     - 2,810
     - 80.6-117.9 by 3.5-49.4
     - 0.29 / 0.36 mV
     - 1.81 / 2.01 mV
   * - ``g_rotator[0]``
     - 1,139
     - 27.0-58.9 by 4.6-68.8
     - 0.61 / 0.76 mV
     - 2.07 / 2.39 mV
   * - ``g_rotator[1]``
     - 1,144
     - 2.7-60.9 by 3.5-66.7
     - 0.57 / 0.70 mV
     - 2.07 / 2.39 mV
   * - ``u_boundary``
     - 3,200
     - 11.8-114.0 by 53.7-93.7
     - 0.49 / 0.60 mV
     - 2.04 / 2.11 mV
   * - ``u_tap_update``
     - 602
     - 53.0-84.9 by 6.2-39.1
     - 0.52 / 0.64 mV
     - 1.85 / 1.95 mV

The factor file fills the south-east of the tile, and the two rotators overlap in its south-west. The tile's worst terminal on both rails lies at about (30.6, 52.7), inside both rotator boxes and 50 um west of the factor file's box. The factor file has the lowest mean drop of any unit. The grid over both units is the tile's uniform mesh. Each M6 strap is fed every 5.4 um along its length by an M7 stack of the top, so no cell lies more than 2.7 um along a strap from a landing, and M5 straps at the same pitch join the M6 straps to the rails. At 0.43% at 1.25 times peak the worst point is within the tile's share of 0.625%, so the grid over the rotators is not made denser.

Placement estimate
~~~~~~~~~~~~~~~~~~

Before the routed top existed, its drop was estimated on the placed top with each tile instance replaced by its own M6 straps and one small sink at each landing (``make ir-estimate-top``, ``ir_estimate_top.tcl``). Each sink draws the current that enters the tile at that landing in the tile's own sign-off IR run, which is fed at the same points, and every instance gets the same currents. A tile's current is far from uniform over its landings. In the release run the busiest landing carries about twice the mean (152.5 uA on VDD against a mean of 78.7 uA), and those at the corners far less (3.9 uA).

``scripts/landing_currents.py`` takes these currents from the run's ``ir/NET.current.csv``, which holds the magnitude of the current in every segment of the grid. A source holds its node at the supply, so all current at that node flows away from it, and the source's current is the sum over the segments that meet there. A source point that lies between two nodes of the solver feeds the nearer one. Where both are equally near, the one whose segment currents do not balance is taken. The script stops if a source matches no such node or shares one with another source, if current enters at a node that no source lies next to, or if the landing currents of a net miss the run's power over the supply by more than 1%. The file prints four significant digits, and the sums come within 0.001%, so 1% leaves room for rounding but still catches a wrong node at a tie (3.9% too much on VDD). The top's estimate stops if a landing of any instance is not a source of the tile's run, if a source has no landing in an instance, or if the sinks of a net miss eight times the tile's power by more than 1%.

The sign-off IR run of the routed top gives each tile instance one row of its voltage file, so the per-instance report reads the top's part of the drop at one point of each instance. Run top-ir-3 compared it with the estimate's worst landing of each instance on the release build. The sign-off figure was the larger in 13 of the 16 instance rails, by up to 4.68 mV. Where the estimate was larger (VDD in ``u_tile_0``, ``u_tile_1`` and ``u_tile_7``, by at most 0.79 mV), both levels together stay at most 1.12% at 1.25 times peak. The estimates of the previous outlines are kept in the records of runs top-ir-1 and top-ir-2.

Clock entry and lane port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters at the middle of the south edge (x = 266.028), with ``axi_clk`` beside it (x = 266.220), so that both trees start together.

signoff counts the port budgets from the mean clock arrival at the top's own registers (tiles and SRAMs left out) and holds every register on a port path within 30 ps of that mean. The top's registers exchange data with the tiles' interface registers, which must also stay within 30 ps of them. The lane port registers therefore sit at the tiles' interface registers, that is at the tile clock pin plus the tile's own insertion delay, and the block's insertion delay is made short by making those two segments short. The first plan's 150 ps early branch for the lane port registers cannot stand. At the 326 ps mean arrival of release 1.2 it would put them about 176 ps before the mean, almost six times the 30 ps limit.

Clock plan
^^^^^^^^^^

The budgets below are at SS, midway between early and late. A ``BUFx16f`` in SLVT takes 24 to 31 ps at SS into 20 to 40 fF, against 29 to 37 ps in LVT. M6 and M7 at minimum width have about 12 ohm/um and 0.16 fF/um, so an arm of 195 um adds about 36 ps of wire delay (0.5 r c L\ :sup:`2`) and 31 fF of load, and the best spacing of buffers on them is about 120 um. The farthest tile pins, those of the north tiles in the outer columns, lie 355 um of routing from the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - segment
     - budget at SS
     - basis
   * - ``clk`` pin to each tile clock pin
     - at most 150 ps, the eight within 10 ps
     - the port's driving cell and the root (about 27 ps), a branch buffer behind up to 161 um (about 55 ps for the north row), a pin buffer behind an arm of up to 195 um (about 60 ps)
   * - tile clock pin to its interface registers
     - 166 ps
     - the tile's slow view, ``min_clock_tree_path`` at the 22 to 34 ps that the pin buffers give
   * - tile clock pin to its gated registers
     - 201 ps at most
     - the same view's ``max_clock_tree_path``
   * - ``clk`` pin to the top's register leaves, the lane port registers among them
     - at most 320 ps at the mean and 335 ps at the latest
     - the two segments above, since the register tree follows the tiles
   * - ``clk`` pin to each SRAM clock pin
     - within 30 ps of its registers' mean
     - hung from the node that brings it nearest below, then delayed to them
   * - ``axi_clk`` registers
     - up to 10 ps below the ``clk`` registers' mean
     - a delay chain and the same return wire as the ``clk`` register tree

The trunk's wires carry about a third of its delay, and a wire's delay does not scale from SS to FF as a cell's does (about 0.55 for these cells). Tile interface pairs balanced at SS would therefore stand about 20 ps further apart at FF, unless the register trees' paths hold a like share of wire. They do, by the return wire described below.

Tile clock trunk
^^^^^^^^^^^^^^^^

The tiles come off the clock while the tree builder builds the register trees, and get a trunk of their own afterwards. The north tiles' pins face the channel between the rows and the south tiles' pins face the band. A ``BUFx16f`` root beside the clock pin drives four branch buffers. Two stand where the middle column channel meets the row channel, one a side for the north tiles, and two on the band under the SRAMs for the south ones. Each branch drives the pin buffers of its pair of tiles. The pin buffer of an outer tile stands 20 um toward the middle of the die and that of an inner tile 40 um away from it, which brings the two arms nearer each other in length. Each tile pin has its own buffer beside it because a long wire into the pin's 9.3 fF slowed its edge to over 100 ps in a trial, and the tile's tree is about 10 ps longer at that slew. Every trunk buffer is an SLVT ``BUFx16f``, which saves about 15 ps over the three stages against LVT and moves the trunk's ratio of FF to SS delay by 0.04. The trunk's nets carry a non-default rule of double spacing and are held to M6 and M7 in global routing.

Routed ahead of the clock ECO, the eight pins arrive 125.6 to 147.2 ps after ``clk`` (run release-1.3, ``make clock-stages-top``), 21.6 ps apart, so they miss their 10 ps window, and the ECO pads the early ones.

Register trees and SRAMs
^^^^^^^^^^^^^^^^^^^^^^^^

The tree builder builds the ``clk`` register tree alone, with LVT buffers from ``BUFx4`` to ``BUFx12f`` and wires estimated on M5, as in the tile. Its root is then an SLVT ``BUFx16f`` that hangs from the trunk root's net 120 um up the middle channel (``RLS_RETURN_HEIGHT``) and drives the tree back down over M6 and M7, so that the register tree's path holds about 30 ps of wire, as the trunk's does. A first build with a chain of ``BUFx2`` cells at the clock pin gave tile interface pairs 28 to 37 ps apart at FF on average, against 10 to 18 ps at SS, and a return from 80 um up gave 36 ps at worst. Ahead of the root, a chain of ``BUFx2`` cells, each in the flavor whose delay lands nearest the aim, brings the registers to the tiles' interface registers, whose delay the stage reads from the tile's slow view at the pins' slew. The estimate puts the register tree later than routing does, so the chain aims 35 ps lower (``RLS_TREE_LEAD``), and the ECO stage lengthens it on the routed wires.

Each SRAM is taken off the clock while the tree is built. It then gets a ``BUFx12f`` of its own, and every node above its nearest register leaf within 80 um is tried with that buffer and its wire. The node that brings the SRAM nearest below its registers' mean is kept. Release 1.1 counted 20 ps for a ``BUFx4`` and its wire, which took 65 to 80 ps into the SRAM's 25 fF clock pin, and five SRAMs came out 64 to 68 ps late. The ``axi_clk`` tree is shallow. It takes the same way as the ``clk`` register tree, an SLVT ``BUFx16f`` at its pin and another 120 um up the middle channel, which drives the tree back down, and a chain of ``BUFx4`` cells at its pin brings its registers to within 10 ps below the mean of the ``clk`` registers. Without that return the crossings reached 28 ps at FF.

Clock ECO
^^^^^^^^^

The tree builder balances on the placement estimate, so the ECO stage balances the clocks again on the extracted wires of the routed top, before its timing repair and by adding delay alone. It first lengthens the register tree's root chain to 6 ps below the tiles' mean, if it is early. Then each tile pin gets delay buffers ahead of its pin buffer until the tile's registers (the pin's arrival plus the view's delay) stand 6 ps below the latest tile, and every leaf of the top's trees whose registers lead the tiles' mean gets delay buffers ahead of its driver. Next, every leaf that holds registers exchanging data with a tile (the start points of its inputs and the end points of its outputs, scan aside) is delayed until their mean stands within a pad step of that tile's interface registers. In flat timing those stand 10 to 12 ps after the view's earliest clock tree path, so the aim is 7 ps above it (``RLS_ECO_PARTNER_LIFT``). Each buffer takes the flavor (SLVT, LVT or RVT) whose delay lands nearest the target, which gives steps of about 6 ps. Each SRAM is taken last. Delay buffers ahead of its own buffer bring it up to the mean latency of the registers that it exchanges data with, the start points of its inputs and the end points of its read data. The aim is raised where the SRAM's write paths need a later clock for setup, and lowered where its read setup at SS or its write hold at FF would fall below the repair's margins. The constraints are read again after the ECO, so that the port budgets count from the new mean arrival. In release 1.3 the ECO put 0 buffers at the register tree's root, 2 at tile pins, 112 at 112 leaves, 73 at 73 leaves of tile partner registers and 23 at SRAMs, against 1, 6, 126 at 121 leaves, none and 14 in release 1.2.

Until release 1.2 the tiles were delayed to 6 ps below the latest top register, which lifted every tile to the top's latest leaf. The partner step holds each tile's pairs together on its own, so the tiles now follow the latest tile alone, and the lane port registers came about 8 ps earlier.

Measured latencies
^^^^^^^^^^^^^^^^^^

The latencies below are at SS on the layouts of run release-1.3, for a rising edge, midway between early and late: at the tree stage on the placement estimate and routed ahead of the clock ECO on the routed database's extraction (``make clock-stages-top``), and after the ECO on the final layout with its parasitics (``make clock-report-top``). The tile's own segments are those of its slow view at the pins' slew, since the tile is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - segment (min / mean / max, ps)
     - budget
     - tree stage
     - routed
     - final
   * - tile clock pins
     - 150, within 10
     - 147.9 / 155.7 / 163.0
     - 125.6 / 139.7 / 147.2
     - 141.1 / 143.6 / 147.2
   * - tile pin to interface registers
     - 166
     -
     -
     - 164.8 to 166.8
   * - tile pin to gated registers
     - 201
     -
     -
     - 198.6 to 200.6
   * - lane port registers
     - 320 mean, 335 latest
     - 313.1 / 324.7 / 338.5
     - 294.1 / 303.9 / 319.1
     - 301.3 / 313.6 / 328.3
   * - other ``clk`` registers
     - 320 mean
     - 312.3 / 322.8 / 338.0
     - 290.7 / 303.9 / 319.6
     - 299.6 / 318.0 / 330.8
   * - SRAM clock pins
     - registers ± 30
     - 246.2 / 302.7 / 354.2
     - 227.7 / 268.4 / 312.3
     - 294.3 / 317.5 / 329.6
   * - ``axi_clk`` registers
     - ``clk`` mean - 10 to + 10
     - 312.1 / 314.0 / 315.1
     - 296.2 / 298.5 / 300.6
     - 307.8 / 311.1 / 316.4

At FF the final layout gives 193.4 / 205.1 / 217.8 ps at the lane port registers and 101.4 / 109.8 / 116.2 ps at the tile pins. Every SRAM lies within 18.4 ps of its registers' mean at SS, and the hold repair put 247 buffers on SRAM inputs, against 277 in release 1.2.

On the clock path that the chip and the block do not share, 5% OCV acts on about twice the lane port registers' latency, which now costs about 31 ps at SS (39 ps in release 1.1).

On the old outline, the 520 lane capture inputs took about 1,770 hold buffers to meet hold against the mean arrival, because the 5% OCV acted on about 500 ps of latency. That leaves each capture input a narrow window between setup at SS and hold at FF. The ECO stage therefore makes every buffer between a lane capture pin and its register LVT before its repair (2,000 buffers in release 1.2). An LVT buffer has about the same delay as an RVT one at FF and less at SS, so the hold delay costs less setup.

Scan
~~~~

The top has four chains, three on ``clk`` with 993 flops each and one on ``axi_clk`` with 511, whose pins are on the west edge. After the first global placement the flops of each clock are split by y into strips of equal count, one strip a chain. Each chain runs east along the south half of its strip and returns west along the north half, so that it starts and ends at the strip's west end. In run top-route-11 the last flop of each chain lies between 1.2 and 24.5 um from the west edge. No chain ends on a reset synchronizer's first stage.

Tile
----

The tile ``rls_tile`` is a hardened block of 121.824 x 97.2 um (11,841 um2, against the goal of at most 11,900 um2), placed in R0 at every instance. Its core lies 1.08 um inside the outline on every side (20 sites across, 4 rows up), so the core is 119.664 x 95.04 um (11,373 um2) in 352 rows of 2,216 sites. All coordinates below are in um from the tile's lower left corner.

The cells of the tile at ``ROTATORS`` = 2, on the slow corner with LVT, SLVT and RVT cells, grow as follows through the stages of run tile-route-8.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - stage
     - cells
     - area (um2)
     - of the core
   * - synthesis
     - 42,931
     - 6,712
     - 59.0%
   * - floorplan: tie cells, setup repair, and scan flops in place of the 9,422 plain flops (0.073 um2 more each)
     - 43,364
     - 7,456
     - 65.6%
   * - placement with setup repair
     - 45,525
     - 7,573
     - 66.6%
   * - clock tree and hold repair
     - 46,881
     - 7,730
     - 68.0%
   * - routed
     - 47,307
     - 7,786
     - 68.5%

The specification asks for 68% utilization in the tile, and the floorplan check holds the routed cells to 67 to 69% of the core. At 68%, the 7,786 um2 of routed cells need a core of 11,450 um2. The height is 18 strap pitches (97.2 um, see the outline of the top), so the core is 95.04 um high and would be 120.48 um wide. With the 1.08 um margin that is a die of 122.64 x 97.2 um (11,920 um2), just over the goal. The outline is 121.824 um wide (2,256 sites), 0.8 um less, which puts the routed cells at 68.5% of the core, inside the window, and the die at 11,841 um2. ``make check-floorplan`` passed 19 of 19 checks on the routed tile of run tile-route-8, with 68.5% utilization and 11.3% SLVT cells. Scan, ties and the repairs of the later stages raise the cell area by 16% over synthesis.

From release 1.1 the tile has 208 clock gates, in the factor file, the boundary unit and the rotators. The RTL instantiates them as the kit's ``ICGx1`` in RVT, whose simulation model the benches use, and the tree stage makes each one an ``ICGx3`` in LVT before the tree is built. With the small gates the tree took one more level and its latency at the tree stage rose from 194 to 203 ps (release 1.0.1) to 222 to 233 ps, and the top would have had to follow that at every branch. With the larger gates it is 196 to 215 ps, and the routed tile's free registers, which hold its interface, sit at a mean of 122.4 ps at SS against 115.8 ps in release 1.0.1. Once the tile is routed, each SLVT logic cell whose paths keep 40 ps of setup slack on the extracted wires becomes LVT, which shares its footprint, and a cell on any path that then falls below 20 ps gets its SLVT master back. This took 2,606 cells and the tile's SLVT share from 12.9% to 7.4%, with the flow's setup slack at +13.5 ps before and +13.7 ps after. The top's ECO stage does the same after its repair.

The height is also 9 pitches of the top's M8 grid (10.8 um), so a tile whose origin lies on the M8 pitch sees the same strap pattern at every instance. The tile is 1.25 times as wide as it is tall, the shape that lets the 2:1 die fill its band.

Pins
~~~~

Every signal pin is on M5, 0.024 um wide and 0.4 um deep, on an M5 track (x = 0.012 + 0.048 n) and touching the die edge. The pin script places them in a fixed order, spread evenly within each group, so the positions do not move from run to run. The LEF abstract of the tile gives the exact positions. The tile has 197 signal pins.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - pins
     - edge
     - position
   * - ``clk``
     - south
     - x = 60.924, the track nearest the middle of the edge (60.912)
   * - ``rst_n``, ``cmd_restart``, ``ctl_init``, ``ctl_lambda``, ``smp_ready``, ``smp_first``, ``smp_valid``, ``smp_data``
     - south
     - west half, 109 pins from x = 1.0 to 59.912, in this order from west to east, bits from 0 upwards
   * - ``snap_en``, ``snap_write``, ``snap_index``, ``snap_wdata``, ``snap_rdata``, ``tap_valid``, ``tap_index``, ``tap_value``, ``st_*``
     - south
     - east half, 78 pins from x = 61.912 to 120.824, in this order from west to east
   * - ``scan_in[k]``, ``scan_out[k]``
     - north
     - above quarter k of the tile (x from 30.456 k to 30.456 (k + 1)), ``scan_in`` one eighth of a quarter from its west end and ``scan_out`` one eighth from its east end
   * - ``scan_en``
     - north
     - x = 60.924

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
     - x = 1.572 + 5.4 k, k = 0 to 22
     - x = 1.380 + 5.4 k, k = 0 to 22
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - y = 2.814 + 5.4 k, k = 0 to 17
     - y = 2.430 + 5.4 k, k = 0 to 17

The core is 22.16 M5 pitches wide. The M5 pairs start 0.3 um inside the core's west edge, so that a 23rd pair stands 0.37 um from its east edge. With the first pair 1.35 um in, as in the top's band, the east edge would lie 4.7 um past the last strap and hang on the rails alone. The M6 straps run the width of the core, from x = 1.08 to 120.744. Vias join M1 to M2, M2 to M5 and M5 to M6 wherever they cross.

A top M8 strap at twice the M6 pitch lands on every second M6 strap of its own net. With the tile origin on the M8 pitch, VDD straps of M8 at y = 2.814 + 10.8 j and VSS straps at y = 7.830 + 10.8 j (tile coordinates) each cover one tile strap of their net. The top's M7 columns stand at x = 1.512 + 5.4 k (VDD) and 2.556 + 5.4 k (VSS) and land on every M6 strap they cross, 414 landings on VDD and 396 on VSS. The tile's own IR run is fed at these landings alone. On them, run tile-ir-1 gives a worst drop of 2.39 mV (0.341%), against the tile's share of 0.5% (3.5 mV at 0.70 V).

Signals route on M2 to M6 inside the tile. M7 and above stay free for the top.

Scan
~~~~

Every flop is a scan flop (``SDFHx1`` to ``SDFHx3``, swapped for the plain flop of the same size and threshold after the floorplan). The tile has four chains on ``clk``, of 2,355 or 2,356 flops. After a first global placement, the flops are split by x into four stripes of equal count, and each chain walks its stripe in an even number of columns about 8 um wide, south in the first column and north in the next. Each chain therefore starts and ends at the north edge, below its own ``scan_in`` and ``scan_out`` pins. In run tile-route-8 the first and last flops of every chain lie within 9 um of the north edge. ``scan_en`` reaches the scan flops through a buffer tree that placement builds, whose widest net has 63 loads.

Views
~~~~~

The finished tile gives the top a LEF abstract and three timing models (slow, typical and fast), each written in a session with only its own corner loaded, from the functional constraints without driving cells and with ``scan_en`` left free, so that the scan arcs stay in the model. They are built under ``build/rls_tile/views/`` by ``make views-tile``.
