top-ir-3: the placement estimate on the new outline
===================================================

This is the top's placement estimate on the release build (``3_place.odb`` of commit 08a0dfd) at the typical corner, with the landing currents of the tile's sign-off IR run in that build (22.8 mW a tile). The top's own cells keep the timer's default activity and each SRAM counts 1.5 mW. Its purpose is to compare the drop at every landing of each tile instance with the per-instance figure of the release sign-off run, which gives each instance one row of its voltage file.

Cause and fix
-------------

On the new outline ``make ir-estimate-top`` stopped before the first sink:

.. code-block:: text

   Error: ir_estimate_top.tcl, 121 invalid command name "NULL": a call before this one found nothing

The script found the landings by the name of each via's block via, and the new grid lays some of its stacks as the technology's own vias, which have no block via. The script now takes the technology via's name where there is no block via (commit f0d976c). The estimate then matched every landing, one to one:

.. code-block:: text

   [INFO FLW-0142] VDD: 3312 landing sinks carry 0.18246 W, -0.0023% against eight tiles of 22.8085 mW
   [INFO FLW-0142] VSS: 3168 landing sinks carry 0.18247 W, +0.0004% against eight tiles of 22.8085 mW

The landing currents ranged from 3.9 to 152.5 uA on VDD (414 landings) and from 9.8 to 155.5 uA on VSS (396 landings).

Result
------

The top's drop in mV at each tile instance, the worst landing of the estimate against the sign-off run's row for the instance:

.. list-table::
   :header-rows: 1

   * - instance
     - VDD estimate
     - VDD sign-off
     - VSS estimate
     - VSS sign-off
   * - ``u_tile_0``
     - 2.88
     - 2.82
     - 3.04
     - 5.72
   * - ``u_tile_1``
     - 4.18
     - 3.39
     - 3.33
     - 5.39
   * - ``u_tile_2``
     - 2.81
     - 5.48
     - 2.88
     - 8.08
   * - ``u_tile_3``
     - 3.83
     - 5.46
     - 3.91
     - 8.59
   * - ``u_tile_4``
     - 2.84
     - 6.16
     - 2.96
     - 7.54
   * - ``u_tile_5``
     - 3.49
     - 6.31
     - 4.15
     - 8.01
   * - ``u_tile_6``
     - 2.83
     - 3.22
     - 2.76
     - 5.87
   * - ``u_tile_7``
     - 4.11
     - 3.88
     - 3.51
     - 5.61
   * - top's own cells
     - 5.10
     - 5.69
     - 4.85
     - 6.17

The sign-off figure is the larger in 13 of the 16 instance rails, by up to 4.68 mV (``u_tile_3``, VSS). On VDD in ``u_tile_0``, ``u_tile_1`` and ``u_tile_7`` the estimate is larger, by 0.06, 0.79 and 0.23 mV. With the tile's own drop added, the estimate's worst instance is 1.12% on VDD and 1.17% on VSS at 1.25 times peak, against 1.50% and 1.96% from the sign-off run, so the release's per-instance report, which uses the sign-off figures, stands as the bound in every instance but those three rails. There the estimate with the tile's own drop gives at most 1.12% (``u_tile_1``), against 0.97% from sign-off and the limit of 3%.

Not checked
-----------

The estimate is on the placed database with default activity for the top's cells, while sign-off reads the routed database with the workload's activity. Why the sign-off run reads up to twice the estimate at ``u_tile_2`` to ``u_tile_5`` was not traced.
