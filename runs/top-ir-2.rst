top-ir-2: the tile's own current at each landing
================================================

This is the top's placement estimate (``make ir-estimate-top THREADS=4``) on the top's placed database as rebuilt on 24 December at 03:13 (``3_place.odb``), at the typical corner (0.70 V). The tiles' current now comes from the tile's sign-off IR run at the workload's power, 22.2 mW a tile. The top's own cells keep the timer's default activity, each SRAM counts 1.5 mW, and M8 and M9 keep 0.01 per um of minimum width.

Cause
-----

The estimate took out each tile instance and put one sink at each of its 416 landings a net, and every sink of a net drew the same share of the tile's power. The tile's own run shows that its current is far from uniform. The busiest landing carries about twice the mean, and the landings at the corners a sixteenth of it or less. Equal shares therefore put too little current into the middle of each tile and too much into its edges.

Fix
---

``scripts/landing_currents.py`` reads the tile run's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, which give the magnitude of the current in every segment (no value in either file is negative). A source holds its node at the supply, so the source's current is the sum over the segments at its node. Where a source point lies between two nodes of the solver, the nearer node is taken, and at a tie the one whose segment currents do not balance. Every one of the 416 sources of each net matched exactly one such node, and no current entered anywhere else on M6. The table's sums against the run's power over the supply:

.. code-block:: text

   tile power 22.198 mW at 0.7 V, 31.7112 mA a net
   | net | landings | min uA | max uA | mean uA | sum mA | miss |
   | VDD | 416 | 4.866 | 146.780 | 76.229 | 31.7114 | +0.0006% |
   | VSS | 416 | 3.011 | 149.450 | 76.229 | 31.7111 | -0.0004% |

The tolerance is 1%. The file prints four significant digits, which leaves the sums within 0.001%, and an earlier reading that took the far node at the 16 VDD ties summed 3.9% too much, which 1% catches. ``ir_estimate_top.tcl`` gives each sink the current of its landing times the supply, in all eight instances, after matching every V6/V7 landing of every instance to a source of the tile's run, one to one. It stops on a landing without a source, a source without a landing and a sum that misses eight times the tile's power by more than 1%:

.. code-block:: text

   [INFO FLW-0142] VDD: 3328 landing sinks carry 0.17758 W, +0.0008% against eight tiles of 22.1978 mW
   [INFO FLW-0142] VSS: 3328 landing sinks carry 0.17758 W, -0.0002% against eight tiles of 22.1978 mW

The equal shares are gone from the script. ``make ir-estimate-top`` no longer estimates the tile at assumed activity and takes the tile's own drop from its sign-off run as well.

Before and after
----------------

The before column is the equal-share script as of commit 1b38db4, run on the same ``3_place.odb`` with the same tile power. Scaled from 33.6 to 22.2 mW, the worst figures of top-ir-1 at 0.25 activity (6.33 mV at ``u_tile_1`` on VDD, 5.78 mV at ``u_tile_7`` on VSS) give the same 4.18 and 3.82 mV. Figures are the top's worst drop at each instance's landings, in mV, and the worst of both levels at 1.25 times peak, from ``scripts/ir_report.py`` with the tile's own drop (2.45 mV on VDD, 2.68 mV on VSS).

.. list-table::
   :header-rows: 1

   * - instance
     - VDD before
     - VDD after
     - VSS before
     - VSS after
     - at 1.25 x peak after, VDD / VSS
   * - ``u_tile_0``
     - 2.30
     - 2.77
     - 2.29
     - 2.75
     - 0.93% / 0.97%
   * - ``u_tile_1``
     - 4.18
     - 4.13
     - 3.06
     - 3.39
     - 1.18% / 1.08%
   * - ``u_tile_2``
     - 2.30
     - 2.83
     - 2.21
     - 2.60
     - 0.94% / 0.94%
   * - ``u_tile_3``
     - 3.51
     - 3.66
     - 2.92
     - 3.17
     - 1.09% / 1.04%
   * - ``u_tile_4``
     - 2.18
     - 2.59
     - 2.29
     - 2.77
     - 0.90% / 0.97%
   * - ``u_tile_5``
     - 3.33
     - 3.21
     - 3.08
     - 3.43
     - 1.01% / 1.09%
   * - ``u_tile_6``
     - 2.26
     - 2.79
     - 2.26
     - 2.56
     - 0.94% / 0.93%
   * - ``u_tile_7``
     - 3.48
     - 3.63
     - 3.82
     - 3.47
     - 1.09% / 1.10%
   * - top's own cells
     - 4.16
     - 3.98
     - 4.17
     - 4.14
     - 0.71% / 0.74%

The south row (even lanes) rose by 0.30 to 0.53 mV. In the north row, which has the highest drops, the change was between -0.35 and +0.35 mV. The worst instance at 1.25 times peak stays at 1.18% on VDD (``u_tile_1``) and falls from 1.16% to 1.10% on VSS (``u_tile_7``), against 3%.

Checks
------

``make ir-landing-bad-inputs`` ran the table on a VDD current file cut off in row 200,000, on a source list with one more VSS point at (70.000, 40.230), on the strap but between landings, and on a missing VDD file. Each failed for its own reason:

.. code-block:: text

   landing_currents: build/ir_landing/bad/cut/VDD.current.csv line 200000 has 5 fields, not 7
   landing_currents: VSS source (70.000, 40.230) matches 0 fed nodes among its nearest (69.88, 40.23)
   landing_currents: build/ir_landing/bad/missing/VDD.current.csv is missing

By hand, a file cut at a row boundary, a source list one point short, a power 2% too high and a negative current were each refused. The top's script stopped on a table without the VDD source at (2.000, 2.814) (FLW-0146) and on one with an extra VSS row (FLW-0148).

Not checked
-----------

The top's own cells are still at the timer's default activity, not the workload's. The tile's current file was taken as it stands, without a check of its own against the tile's grid. The landing currents fit the tile database that the sign-off run read (its ``final.def``), and the top's copy of the tile abstract is the one built from that database, but nothing in the flow ties the two together. The sign-off IR run of the routed top reports each tile instance as one row of its voltage file, so its per-instance figures (6.77 to 7.76 mV at the top) are not comparable with this estimate and were not compared. The south row's rise was not traced to particular bumps.
