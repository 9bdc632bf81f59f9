top-ir-4: drop across the tile columns
======================================

This record reads the release-1.0 sign-off IR runs of both levels, the bump map and the top's floorplan and final DEF. In that run the middle tile columns (``u_tile_2`` to ``u_tile_5``) drop 1.77 to 1.96% on VSS at 1.25 times peak and the outer columns 1.39 to 1.48%, although every instance draws the same 22.8 mW under the same grid. The drop maps were redrawn with a scale in the same session (commit a40d8bd).

Cause
-----

The top's sign-off run draws each tile instance's current through one terminal per rail. Its current file shows where that terminal meets the grid. On each of the tile's 18 M6 pin straps of a rail the current leaves one node at the strap's mid-length (tile x = 60.912). On VSS no stack lands there, and these 18 nodes carry exactly the tile's 32.58 mA. From there the current runs along M6 to the nearest stacks, so 79 to 92% of every instance's VSS current climbs the stacks within 11 um of the tile's centre line. In the tile's own run, which draws each cell where it is placed, 22% of the current enters there. The instance's row in the voltage file, which the per-instance report reads, is the voltage at that terminal.

The centre lines lie at x = 71.712 + 129.6 k. The bump columns lie at x = 16.112 + 50 i, and only the three M9 straps of each net under a pad are fed. The centre lines of columns 0 and 3 pass 5.6 um from a bump column (66.112 and 466.112), inside the pad. Those of columns 1 and 2 pass 14.8 um from one (216.112 and 316.112), so their current crosses about 10 um more of M8 to reach a fed strap. The column pitch is 2.59 bump pitches, and no offset of an 11-column array inside the die brings all four lines closer than 14.8 um to a column (the centred array is already the best). The bump columns nearest the centre lines carry most of the current, although the landings are shared out nearly evenly:

.. list-table:: VSS bumps over the tile rows (rows 1 to 4), release-1.0
   :header-rows: 1

   * - bump column x (um)
     - 16.1
     - 66.1
     - 116.1
     - 166.1
     - 216.1
     - 266.1
     - 316.1
     - 366.1
     - 416.1
     - 466.1
     - 516.1
   * - nearest landings (bump map)
     - 181
     - 355
     - 259
     - 311
     - 297
     - 290
     - 297
     - 309
     - 263
     - 350
     - 164
   * - current, sign-off (mA)
     - 7.9
     - 52.2
     - 14.9
     - 21.6
     - 53.2
     - 12.7
     - 46.6
     - 23.0
     - 15.3
     - 50.9
     - 6.5

The currents are summed from the segment currents at each pad's edge and overstate the total by about 15% (387 mA against 336 mA), which does not change the order. The checkerboard adds a second, smaller effect in the upper row. Column 216.112 has VSS at y = 83.11 and 183.11, while column 66.112 has it at 133.11 and 233.11, so the nearest VSS bump in the column next to the centre line lies 32.4 um below the centre of ``u_tile_3`` and 17.7 um above that of ``u_tile_1``. On VDD it is the other way round, and ``u_tile_3`` has the worst VSS figure (8.59 mV).

The drop sits inside each instance around its centre line and not across the die. The top's own cells in the channels and at the die edges, in the same rows, drop 0.2 to 1.1 mV:

.. list-table:: VSS along x through each tile row, release-1.0 (mV)
   :header-rows: 1

   * - row
     - west edge
     - column 0
     - channel
     - column 1
     - channel
     - column 2
     - channel
     - column 3
     - east edge
   * - lower (y 58.9 to 156.1)
     - 0.56
     - 5.72
     - 1.11
     - 8.08
     - 0.59
     - 7.54
     - 0.98
     - 5.87
     - 0.21
   * - upper (y 166.9 to 264.1)
     - 0.32
     - 5.39
     - 0.64
     - 8.59
     - 0.47
     - 8.01
     - 0.68
     - 5.61
     - 0.29

Edges and channels give the mean of the top's cell terminals there, and the columns give the instances' rows. The SRAM band is not the cause. Each tile column has an SRAM pair below its centre line at the same offset, the two snapshot SRAMs sit symmetrically below the channels between columns 0 and 1 and between columns 2 and 3, and both tile rows show the same column spread. The sign-off run gives each SRAM 4.46 mW, against the 1.5 mW of the specification, and the bumps of row 0 over the band carry 4 to 21 mA each.

Per instance, release-1.0 at 1.25 times peak with the tile's own 2.07 mV (VDD) and 2.39 mV (VSS):

.. list-table::
   :header-rows: 1

   * - instance
     - column, row
     - nearest bump column
     - top VDD
     - top VSS
     - VDD
     - VSS
     - VSS current within 11 um of the centre line
   * - ``u_tile_0``
     - 0, lower
     - 5.6 um west
     - 2.82 mV
     - 5.72 mV
     - 0.87%
     - 1.45%
     - 90%
   * - ``u_tile_1``
     - 0, upper
     - 5.6 um west
     - 3.39 mV
     - 5.39 mV
     - 0.97%
     - 1.39%
     - 92%
   * - ``u_tile_2``
     - 1, lower
     - 14.8 um east
     - 5.48 mV
     - 8.08 mV
     - 1.35%
     - 1.87%
     - 80%
   * - ``u_tile_3``
     - 1, upper
     - 14.8 um east
     - 5.46 mV
     - 8.59 mV
     - 1.34%
     - 1.96%
     - 79%
   * - ``u_tile_4``
     - 2, lower
     - 14.8 um west
     - 6.16 mV
     - 7.54 mV
     - 1.47%
     - 1.77%
     - 86%
   * - ``u_tile_5``
     - 2, upper
     - 14.8 um west
     - 6.31 mV
     - 8.01 mV
     - 1.50%
     - 1.86%
     - 84%
   * - ``u_tile_6``
     - 3, lower
     - 5.6 um east
     - 3.22 mV
     - 5.87 mV
     - 0.95%
     - 1.48%
     - 89%
   * - ``u_tile_7``
     - 3, upper
     - 5.6 um east
     - 3.88 mV
     - 5.61 mV
     - 1.06%
     - 1.43%
     - 90%

Estimate
--------

The placement estimate of ``make ir-estimate-top`` (top-ir-3) draws each instance's current at its landings as the tile's own run does, and it shows no column spread. Its mean landing drop is 1.6 to 2.2 mV in every instance, and its worst landing follows the row, not the column. It cannot rank changes aimed at this spread. A variant of it, kept outside the repository, draws each instance's current at the mid-length of its 18 M6 straps of each rail instead, on the same placed database (``3_place.odb`` of the release build). It starts from equal shares and moves them over five solves until the 18 points of each instance lie within 0.3 mV of each other (0.55 mV for the staggered arrays), which stands for the one terminal. Each candidate was solved the same way. Against sign-off it reproduces every instance within 0.51 mV, and the spread:

.. list-table:: middle columns' mean minus outer columns' mean (mV)
   :header-rows: 1

   * - rail
     - sign-off
     - landing estimate
     - terminal estimate
   * - VDD
     - +2.52
     - +0.07
     - +2.43
   * - VSS
     - +2.41
     - +0.07
     - +2.45

Candidates
----------

All figures are the terminal estimate's mean of the four outer and the four middle instances, and the worst instance with the tile's own drop at 1.25 times peak.

.. list-table::
   :header-rows: 1

   * - candidate
     - VDD outer / middle (mV)
     - VSS outer / middle (mV)
     - worst
     - within the specification
   * - release grid and bumps
     - 3.70 / 6.12
     - 5.37 / 7.83
     - 1.95%
     - yes
   * - checkerboard inverted (VSS at the corners)
     - 3.61 / 6.30
     - 5.76 / 7.49
     - 1.86%
     - yes
   * - M8 at 9.0 um a net instead of 10.8
     - 3.86 / 5.77
     - 5.15 / 7.26
     - 1.84%
     - yes
   * - both of the above
     - 3.81 / 5.90
     - 5.56 / 6.93
     - 1.74%
     - yes
   * - 10-column array at x = 41.112 + 50 i (50 bumps)
     - 7.05 / 5.02
     - 8.39 / 6.71
     - 2.00%
     - yes
   * - odd bump rows shifted 25 um (53 bumps)
     - 8.61 / 5.60
     - 5.08 / 9.19
     - 2.44%
     - arguably
   * - bump columns 4 and 6 moved 6.25 um towards the middle tiles
     - 3.69 / 4.13
     - 5.37 / 6.32
     - 1.68%
     - no, 43.75 and 56.25 um pitches
   * - bump columns 4 and 6 moved 12.5 um towards the middle tiles
     - 3.69 / 3.45
     - 5.37 / 5.75
     - 1.52%
     - no, 37.5 and 62.5 um pitches

Inverting the checkerboard is a change of ``scripts/bump_map.py`` alone and moves no cell, but it changes the bump map and both levels' source lists that sign-off reads, and gives VSS 28 bumps and VDD 27. It narrows the VSS spread from 2.45 to 1.72 mV and widens the VDD spread from 2.43 to 2.68 mV, so it moves the spread from the worse rail to the better one. M8 is already at the layer's maximum width of 2.0 um. At 9.0 um a net, twelve pitches fit a tile row's 108 um, so both rows keep one pattern, and pdngen lays both nets with a 2.5 um gap between them. At 7.2 um (a 1.6 um gap) it dropped all but one strap of the second net. At 9.0 um one VDD strap in three and no VSS strap lies on a tile M6 strap of its own net, and the others join the tiles' M6 through the M7 columns. The flow's landing check, which asks for every M8 strap over a tile to lie on a tile M6 strap, then fails (144 faults), so the change was prepared together with a check that every tile sees the same M8 straps relative to its origin. That check passes on the 9.0 um grid and fails on an 8.1 um one, whose straps differ between the tile rows. The change of the grid script, the check and the settings was not applied, because it rebuilds the top from its floorplan. With both changes the spread falls from 2.45 to 1.38 mV on VSS and from 2.43 to 2.10 mV on VDD. Halving M8's resistance as a test halves the spread (to 1.33 mV on both rails), while halving M9's leaves it nearly unchanged (2.18 and 2.40 mV), so M8 is the path that sets it. Only moving the bump columns off the 50 um pitch, which the specification fixes, closes the spread.

Not checked
-----------

No candidate was routed or run through sign-off, and the M8 pattern at 9.0 um was not checked for DRC. The terminal estimate uses the placed database, the timer's default activity for the top's cells and 1.5 mW for each SRAM. Where the terminal meets the grid was read from the sign-off run's current file, not from a description of the solver. Whether the drop that a tile sees in place follows the terminal or its landings was not measured. The landing estimate, which follows the tile's own current, gives every instance 0.87 to 1.17% at 1.25 times peak.
