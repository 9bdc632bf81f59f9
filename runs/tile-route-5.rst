tile-route-5: first routed tile
===============================

The tile went from the synthesized netlist to GDS with the clock tree stage in place (clock wires estimated on M5, slow and fast corners in one session, constraints read again behind the tree, setup and hold repair with 10 ps of hold margin). Routing kept to M2 to M6 and left no router DRC violation and no antenna violation. Global routing ended with 25 tracks of overflow on 25 gcell edges, which detailed routing cleared.

Sign-off timing ran on the finished layout with extracted wires, in all three modes at both corners (``--only slack,electrical,clocks``, 14 minutes with four jobs):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 374 s
   PASS  slack        45 of 45 items passed, 375 s
   PASS  clocks       15 of 15 items passed, 803 s
   figures: period_ns=0.952 setup_slack_ns=0.028074 hold_slack_ns=0.008669

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cell area (um2)
     - cells
     - utilization
   * - placement (flow's estimate, SS)
     - +17.7
     - +18.6
     - 7,492
     - 46,385
     - 64.3%
   * - clock tree (flow's estimate, SS / FF hold)
     - +10.3
     - +10.0
     - 7,679
     - 47,613
     - 65.9%
   * - routed, sign-off
     - +28.1
     - +8.7
     - 7,724
     - 48,131
     - 66.3%

The clock reaches the flops between 181 and 247 ps at SS, and the clock gates' enables see about 126 ps of skew against the flops that launch them. The worst hold is 8.7 ps, close to the 4 to 6 ps by which flat timing across the hierarchy has read hold worse than a block alone, so flat timing at the top must be read before that margin is relied on. The other sign-off groups (function, equivalence, structure, grid, IR drop, DRC and LVS) were not run on this layout. The placed netlist of this flow proved equal to the RTL with scan held off.
