top-ir-1: early IR estimate of both grids at placement
======================================================

This is an estimate. It was run at placement, at the typical corner (0.70 V), with the timer's default activity in place of the workload's, because the sustained bench run had not given activity for power yet. The tile's power comes from its routed database (171 mW at that activity), each SRAM counts 1.5 mW, and M8 and M9 were given 0.01 per um of minimum width (0.4 ohm a square). The tile was fed only at the landings of the top's stacks, and the top at the points under its bumps, with each tile's current spread over its landings by one sink a landing (``make ir-estimate-top``).

The first grid (M7 stack columns every 10.8 um, 16 um bump pads) dropped 7.07% on VDD and 5.64% on VSS at the top, against a share of 1.9%. The worst node was at the north-west corner of ``u_tile_1``, whose nearest VDD bumps are 50 um away:

.. code-block:: text

   u_tile_1/landing_VDD_384  13.448  298.464  0.672284
   u_tile_1/landing_VDD_368  18.848  298.464  0.672301

Widening M8 and M9 from 1.6 to 2.0 um had been tried earlier and gave about a tenth. The stacks and the pads weigh more. Each variant below rebuilt the grid on the same placement:

.. list-table::
   :header-rows: 1

   * - top grid
     - VDD
     - VSS
   * - M7 columns every 10.8 um, 16 um pads
     - 7.07%
     - 5.64%
   * - M7 columns every 5.4 um, 16 um pads
     - 5.89%
     - 5.43%
   * - M7 every 10.8 um, 24 um pads
     - 5.09%
     - 4.03%
   * - M7 every 5.4 um, 20 um pads (committed)
     - 4.60%
     - 4.20%
   * - M7 every 3.6 um, 20 um pads
     - 4.13%
     - 3.73%
   * - M9 at 12.5 um pitch and 5 um wide, M7 every 10.8 um, 16 um pads
     - 6.42%
     - 5.02%

The committed grid puts an M7 column pair every 5.4 um, which leaves 71% of the M7 tracks free across the tiles, and counts on 20 um pads at the 50 um bump pitch. M7 wider than 0.544 um is not in the layer's width table, so the columns keep that width. Columns every 3.6 um would gain another half point but block 44% of M7.

The tile, fed at its 416 landings a net, dropped 2.88% on VDD and 3.29% on VSS, against a share of 0.5%. Fed at every M6 pin it still dropped 2.78% and 3.21%, so the tile's drop is set by its own grid below M6, not by the landings.

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
     - share
   * - top, VDD / VSS
     - 7.07% / 5.64%
     - 4.60% / 4.20%
     - 1.9%
   * - tile, VDD / VSS
     - 3.15% / 3.55% (208 landings)
     - 2.88% / 3.29% (416 landings)
     - 0.5%

Both levels miss their shares at this power by far. The drop scales with the current, so the top's share holds up to about 70 mW a tile and the tile's own up to about 26 mW. The timer's default activity grows through the multipliers' adder trees: with 0.25 on every net instead, the tile draws 33.6 mW, and the same grids give these figures (``make ir-estimate-top IR_ACTIVITY=0.25``):

.. code-block:: text

   tile power 33.6 mW
   tile  VDD 0.60 %   VSS 0.58 %   (share 0.5 %)
   top   VDD 0.90 %   VSS 0.83 %   (share 1.9 %)
   | u_tile_1 | VDD | 6.33 | 4.22 | 10.55 | 1.88% | 3.0% |
   | u_tile_7 | VSS | 5.78 | 4.04 |  9.83 | 1.76% | 3.0% |

The total then holds, but the tile's own drop is over its share. A trial on a copy of the routed tile, with its grid rebuilt, showed what its M5 pitch is worth at the default activity:

.. list-table::
   :header-rows: 1

   * - tile M5 straps (0.12 um)
     - VDD
     - VSS
   * - every 5.4 um (as built)
     - 2.88%
     - 3.29%
   * - every 2.7 um
     - 1.76%
     - 1.80%
   * - every 1.35 um
     - 1.15%
     - 1.07%

At 0.25 activity, M5 every 2.7 um would bring the tile to about 0.36%. Which activity the workload has is open until the sustained run gives it. Signoff's own IR runs of both levels have not been run.

The landing check in the grid step was seen to fail on a grid whose M8 VDD straps were moved 0.432 um off the tile straps (72 faults, FLW-0133), and ``ir_report.py`` was seen to fail on a voltage file with an unreadable row and on a missing file.
