Floorplan
=========

Tile
----

The tile ``rls_tile`` is a hardened block of 140.4 x 86.4 um, placed in R0 at every instance. Its core lies 1.08 um inside the outline on every side (20 sites across, 4 rows up), so the core is 138.24 x 84.24 um (11,645 um2) in 312 rows of 0.27 um. All coordinates below are in um from the tile's lower left corner.

The outline follows from the first synthesis of the tile at ``ROTATORS`` = 2, on the slow corner with LVT, SLVT and RVT cells.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - cells
     - area (um2)
   * - synthesis
     - 43,638
     - 6,757
   * - scan flops in place of 9,360 plain flops (0.073 um2 each)
     -
     - +682
   * - port buffers, taps and setup repair at placement
     - 47,170
     - 7,592
   * - core at 65% after placement, about 68% once the clock tree and hold buffers are in
     -
     - 11,645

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
