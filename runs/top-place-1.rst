top-place-1: first placement of the top
=======================================

The top's netlist from synthesis (13,662 cells, the tiles as black boxes) was placed with the tile's own abstract and slow timing view, in the 606.096 x 303.21 um floorplan, with setup repair on the legal placement (``make place-top``). Figures are from the functional constraints at the slow corner, with ideal clocks and placement parasitics, the tile as its timing view.

The first placement, against a provisional abstract made from the tile's placed database and without the tile's timing, missed by 35.3 ps on the snapshot engine's write data into ``u_snap_ram_1``, a path with 255 ps of wire from the middle of the die. With the tile's timing view and setup repair, the register paths came within 7.8 ps. That placement had put the register file and the AXI slave at the middle of the die, the centre of their eight lanes, and not at the band's west end as the plan has them. A region now keeps them there. It first held no instance, because the scan flops are swapped in after the floorplan and the swap makes new instances, so the group is now made at the macro placement step.

With the control logic at the west end, the software window's read of the far capture SRAMs became the worst path:

.. code-block:: text

   u_cap_ram_6.u_ram/rd_out[6]        239.8   clock to output of the SRAM
   rebuffer16235 .. rebuffer16243     456.8   nine buffers across the band
   remap16162, rebuffers, _18303_     261.2   window mux
   u_window.window_rdata[6]/D         957.9   arrival, -67.9 ps slack

The other miss is ``scan_out[34]``, whose chain ends at ``u_lane_7``'s tap return registers, about 550 um from its pin on the west edge (-28.3 ps against the 40% output budget).

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - worst endpoint
   * - control logic free, pins grouped by bus
     - -56.6
     - -81.0
     - +27.2
     - ``u_lane_7.u_capture.cap_valid`` from ``lane_cap_valid[7]``
   * - control logic at the west end, each valid amid its data pins
     - -67.9
     - -224.8
     - +29.4
     - ``u_window.window_rdata[6]`` from ``u_cap_ram_6``

The first row already had the control region but an empty group, so its control logic was free. Moving each lane's valid pin to the middle of its data pins took the capture valid path off the list. The window path can be met without moving the control logic back by a register stage in the window's read path near the SRAMs; software reads through the window have no latency bound. The scan chain should end near its own pin.

In the flow's own view, where ``scan_en`` is left free so that shift paths get hold repair, the worst slack is -251.6 ps, all on the ``scan_en`` tree to the far tiles; in the functional mode ``scan_en`` is held low. The placement has 23,113 standard cells (2,927 um2) beside the 18 macros, 59.1% of the core with the macros. The clock tree, routing and signoff's own checks were not run.
