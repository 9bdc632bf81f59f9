top-route-2 to top-route-4: the last RTL changes, the lane inputs, the tile views and the clock balance across levels
======================================================================================================================

Each run takes the top from synthesis to GDS (``make finish-top``, about four minutes on 8 threads). Run top-route-2 is the first layout after the last RTL changes, top-route-3 the same netlist laid out again on tile timing views that carry the tile's wires, and top-route-4 the same with the top's register leaves delayed to the tiles' registers. Figures are sign-off's unless marked as the flow's.

RTL changes
-----------

Two checks of the last whole sign-off run (top-signoff-2) failed in the RTL and synthesis. Every gate-level run of the top stopped at time 0 on a tile assertion, because the tile's reset comes from top registers that start at random values there. The tile's four assertions now hold off until the tile has seen its reset, in code that synthesis does not read, so the tile netlist did not change. The reset synchronizers' scan bypass had been synthesized as an ``OA222`` with a consensus term that read the reset pin in functional mode. It is now an inverter and an ``AO22`` of the kit, instantiated in ``rls_reset_sync`` and kept through synthesis. The slot descriptor pipeline of the rotator lost its unread eighth stage, which synthesis had already removed.

.. code-block:: text

   FAIL  gatesim      20 of 21 items passed, 143 s
           fail pending/*: nothing fails under the pending row rls_solver:gatesim: remove the row
   FAIL  crossings    6 of 7 items passed, 38 s
           fail pending/synchroniser/rst_n: nothing fails under the pending row ...: remove the row

Both rows left the pending list. The synthesized top has 13,717 cells, and the equivalence check proved the final netlist equal to the RTL.

Lane capture inputs
-------------------

The first layout of the new netlist missed setup by 7.5 ps on eleven lane 4 capture inputs, with 11 to 14 ps of hold left at FF on the same inputs:

.. code-block:: text

   Startpoint: lane_cap_data[274] (input port clocked by clk)
   Endpoint: u_lane_4.u_capture.write_data[18]$_DFF_P_
     0.5442 ^ u_lane_7.u_ctl.updates[17]$_DFF_P_/CLK     reference at the mean arrival
     0.6200   1.1642   input external delay
     ... four hold buffers and the input buffer ...
     1.3647   data arrival time
     1.4066 ^ u_lane_4.u_capture.write_data[18]$_DFF_P_/CLK
     1.3572   data required time
    -0.0075   slack (VIOLATED)

The port delays count from the mean arrival, with the late derate on the reference and the early one on the capture register, so the 5% OCV on about 500 ps of latency takes some 50 ps of setup at SS and 30 ps of hold at FF. Hold buffers bought at FF cost about 2.4 times their delay at SS. The ECO stage now makes every buffer between a lane capture pin and its register LVT before its repair, since an LVT buffer gains less from FF to SS, and repairs hold to a 5 ps margin in place of 10, as the flow and sign-off agreed within 2 ps on hold. On the same routed layout, sign-off's setup slack went from -7.5 ps to +12.0 ps, with hold at +2.8 ps (run top-route-2).

Tile views
----------

The flat timing of run top-route-2 (flat-timing-1 in the Checks document) missed setup by 91.7 ps on paths from the tiles' ``st_idle`` into the lane controls. The tile's timing views had been written without the tile's wires: the extraction in the view session is seen by timing only once it has been written to SPEF and read back. The views now do so.

In the slow view, a rising clock to ``st_idle`` at the smallest slew and load went from 201.9 ps to 308.6 ps. The views' clock tree paths (159 to 203 ps at SS) stayed as they were.

The top's flow now starts again at its floorplan when a tile view changes. On the new views, the routed repair reached +3.0 ps in the flow against its 15 ps aim, and sign-off read -1.1 ps on three lane capture inputs whose hold at FF had 24 to 35 ps to spare: hold had been repaired on estimated wires. After its repair, the ECO stage now takes one hold buffer off such an input for every 12 ps of hold slack over the margin, where setup misses the aim, and repairs again. It took 17 buffers off.

.. list-table::
   :header-rows: 1

   * - layout
     - flow setup / hold (ps)
     - sign-off setup / hold (ps)
     - router DRC
   * - top-route-2, first ECO
     - +7.5 / +2.4
     - -7.5 / +0.7
     - 0
   * - top-route-2, LVT lane input buffers
     - +14.5 / +2.8
     - +12.0 / +2.8
     - 0
   * - top-route-3, views with wires
     - +6.6 / +2.0
     - -1.1 / +4.1
     - 0
   * - top-route-3, spare hold buffers taken off
     - +8.5 / +2.9
     - +0.6 / +5.2
     - 0

The final layout has 52,278 standard cells with taps (4,822 um2), 24,088 of them repair buffers, and routed with no violation after six passes of the detailed router. Flat timing of top-route-3 (flat-timing-2) meets every path through the tiles' ports. It still misses on lane capture inputs by 21.6 ps against a flat mean arrival that the tiles' registers raise, and tile interface registers are up to 40 ps apart, both listed in the pending list. The sign-off setup margin of +0.6 ps is the thinnest of the project.

Clock balance across levels
---------------------------

Flat timing of top-route-3 (flat-timing-2) missed by 21.6 ps on 501 lane capture inputs, and 103 tile interface register pairs were over 30 ps apart at SS. In a flat session the port delays count from the mean clock arrival over every register, 525 ps at SS with the tiles' 75,000 registers, against 499 ps at the top's own. The tree builder had balanced the tile clock pins on the placement estimate, which read the top's register leaves about 48 ps slow after routing and the tile branches about 38 ps slow. Connecting each tile clock pin one level up the tree made the south tiles 26 to 44 ps earlier on the clock tree stage but left the north tiles, 100 to 125 um from their branch buffers, as they were. The clock tree step now puts a ``BUFx4`` ahead of each of the 110 leaves that clock the top's registers, which moves them about 26 ps later at SS. The ``axi_clk`` chain then came out 31 ps after the ``clk`` registers, and now aims 60 ps below their estimate in place of 30.

.. list-table::
   :header-rows: 1

   * - layout
     - flow setup / hold (ps)
     - sign-off setup / hold (ps)
     - flat setup / hold (ps)
     - tile pairs over 30 ps (SS / FF)
     - crossing pairs over 30 ps
   * - top-route-3
     - +8.5 / +2.9
     - +0.6 / +5.2
     - -21.6 / +1.3
     - 103 / 207
     - 7
   * - leaf buffers, ``axi_clk`` aim 30 ps
     - +12.7 / +4.2
     - +7.0 / +3.2
     - +7.5 / +5.5
     - 9 / 0
     - 649
   * - top-route-4, ``axi_clk`` aim 60 ps
     - +13.8 / +3.7
     - +7.3 / +1.7
     - +7.6 / +4.6
     - 13 / 0
     - 0

On top-route-4 the ``clk`` registers have a mean latency of 528 ps at SS and the ``axi_clk`` registers 533 ps. The layout has 52,016 standard cells with taps (4,802 um2) and routed with no violation, and the equivalence check proved its netlist equal to the RTL. The 13 remaining tile pairs lie at the ends of each tile's own clock spread of about 45 ps and are listed in the pending list (worst 33.2 ps). Hold at FF is the thinnest margin, +1.7 ps in sign-off, against +4.6 ps in the flat session.

An LVT ``BUFx4`` ahead of the leaves, whose delay grows less from FF to SS, was tried after top-signoff-3 and not taken. It brought every tile interface pair within 30 ps at both corners (worst 29.2 ps at FF), but the ``axi_clk`` registers came out 17 ps before the ``clk`` registers at SS and 22 ps at FF, 21 crossing pairs went over 30 ps at FF, and the flow's final hold read -3.6 ps. The layout was built again with the RVT buffer and came out identical to the signed-off one.
