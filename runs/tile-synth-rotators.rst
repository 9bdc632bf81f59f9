Tile size and the number of rotators
====================================

The tile was synthesized at the slow corner with ``ROTATORS`` = 2, the planned value (``make synth-tile``). The last synthesis before the signed-off layout (tile-signoff-3) gave 42,931 cells, 9,422 of them registers and 130 clock gates, against the estimate of 37,000 and the specification's ceiling of 74,000. The boundary unit, with its two Newton steps of the reciprocal square root, is about 18,000 cells of that, and each rotator about 7,500 (unit syntheses at two threads).

Only P = 2 was synthesized. The RTL stops elaboration at any other value, because P = 1 needs a gain register of 20 rows and an interleaved schedule of its own, and P = 3 would pass a row's gain between rotators. The plan's rule (set P to the count nearest 37,000) could therefore not be applied, and P stays at 2 with the locked goal of 59 cycles an update, which the workload run meets. The shortfall is listed as ``tile_size`` in the pending list. A smaller reciprocal square root (one Newton step from a larger table) is the first place to look for area.
