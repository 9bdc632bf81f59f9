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
