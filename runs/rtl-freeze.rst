RTL freeze
==========

The RTL of both levels is frozen at commit 8bdc97e. A later change to ``rtl/`` needs a reason from a report, a review row or a failing test, and is recorded here.

Last changes before the freeze
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - change
     - commit
     - reason
   * - the tile's four assertions hold off until the tile has seen its reset, in code that synthesis does not read
     - 4cde76d
     - gate-level runs of the top (run top-signoff-2) stopped at time 0 in ``rls_rotator``, because the tile's reset comes from top registers that start at random values, so 0 of 20 runs passed
   * - the reset synchronizers' scan bypass is an inverter and an ``AO22`` of the kit, kept through synthesis
     - 4cde76d
     - sign-off's crossing check (top-signoff-2) saw the reset pins reach the reset distribution in functional mode through a consensus term of the synthesized ``OA222``
   * - the rotator's slot descriptor pipeline ends at stage 7
     - 8bdc97e
     - stage 8 was never read, which a review of the tile's surviving mutants found; synthesis had already removed it, so the tile netlist is unchanged

After these changes the top's gate-level runs pass 20 of 20, the crossing check passes, and the tile netlist is byte for byte that of the tile's signed-off layout (tile-route-5), so the tile was not laid out again.

State at the freeze
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``rls_tile``
     - ``rls_solver``
   * - cells after synthesis
     - 42,931
     - 13,717 (tiles and SRAMs as instances)
   * - line and branch coverage (at least 90%)
     - 99.0% and 98.8% (tile-signoff-4)
     - see the top's last sign-off run
   * - mutants caught, all and control
     - 30 of 30 and 18 of 20 (tile-signoff-4)
     - see the top's last sign-off run
   * - die
     - 140.4 x 86.4 um
     - 606.096 x 303.21 um
   * - core
     - 138.24 x 84.24 um
     - 603.936 x 301.05 um

No coverage exclusion is used at either level. The two tile control mutants that survive (a lost reset of a rotator's seventh valid stage, and the tap update ignoring its mode during a restart) cannot be seen at the tile's ports, as the Verification document explains.

Changes for release 1.1
-----------------------

Release 1.1 lowers the block's power at the workload, which is 234.8 mW for the block and 22.8 mW a tile in release 1.0.1 (TT), to at most 211 mW and 20.5 mW. The breakdown of release 1.0 (``runs/release-1.0-power.rst``) puts register clocking first in the tile, at 8.22 of 22.81 mW, with only the factor file behind clock gates (2,600 of 9,422 registers), although the boundary unit's valid tags are high in 33.5% of the workload's cycles. The change was worked through in the design review (section "Release 1.1 power changes", rows P1 to P8) and judged at placement first (``runs/power-attempt-1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - change
     - commit
     - reason
   * - the boundary unit's 28 pipeline stages, its product store, squares and previous roots load behind clock gate wrappers on the valid tag of the data that enters them
     - 195e610
     - the boundary unit's registers took 3.87 mW of register clocking in release 1.0 and load valid data in one cycle of three
   * - the rotators' pair register, gain rows and final gain load behind clock gate wrappers on their enables
     - 195e610
     - these registers already loaded under an enable, and were clocked in every cycle
   * - a new gain waits one cycle in ``gain_held`` before its row register, and a read of that row in the same cycle takes the value from ``gain_held``
     - 195e610
     - with the row registers gated, their load multiplexers were gone and the gain sum's last adder bit drove eleven register inputs, so synthesis ended at -156.7 ps and the placed tile held 13.83% SLVT cells (review row P6); the gain recurrence keeps its four slots, since the bypass gives a read the value that the row register would have held

Registers with a synchronous reset (the valid tags, ``root_valid``, ``coef_valid``, ``sum_valid``, ``gain_valid``, ``write_enable`` and ``saturated``) stay on the free clock, and so do the rotators' slot pipeline and accumulators. Every gate has its test enable on ``scan_en``. The tile's ports and their timing are unchanged, and so are the testbenches and their cases.

A later change in the same release made the registers whose elements load on different gated clocks packed arrays (commit 2107353), because sign-off's reader of the RTL took each such unpacked array for one memory with a write clock an element and could not map it. The synthesized netlist kept its size and slack.

After these changes the tile synthesizes to 41,564 cells with 9,473 registers (42,931 and 9,422 at the freeze), 6,513 of them behind 208 clock gates, and the tile bench passes all six runs with 59 cycles an update. The top's RTL is unchanged. Sign-off of release 1.1 gives the tile 17.5 mW at the workload against 22.8 mW (run release-1.1).
