top-sramclock-1: SRAM clocks against the registers they exchange data with
=============================================================================

The top clocks its ten SRAMs (the capture SRAM of each lane and two snapshot SRAMs) from a ``BUFx4`` of their own that the tree stage hangs on the ``clk`` tree after the tree is built. In release-1.0 the SRAM clock pins lay at 286.4 to 446.4 ps at SS, against 366.3 to 388.9 ps at the other ``clk`` registers. These runs traced each SRAM's branch and brought it to the registers on both sides of it, that is, the start points of its inputs and the end points of its read data.

Every run started from a copy of the release-1.0 build in a build folder of its own, on 4 threads. Latencies and SRAM slacks are those of ``make clock-report-top`` on the layout's extracted wires (``6_final.spef``) at SS and FF, in the functional mode. Every figure of a path to or from an SRAM rests on its typical-only view with the 10% derate, and is an estimate.

Cause
-----

The tree stage walked up from each SRAM's nearest leaf to a driver 20 ps ahead of its aim (60 ps ahead of the registers), counting 20 ps for the new buffer and its wire. The ``BUFx4`` drives the SRAM's 25 fF clock pin, and that stage takes 65 to 80 ps at SS:

.. code-block:: text

     6    6.9   29.3   44.8  310.7 ^ clkbuf_7_23__f_clk/Y (BUFx4_ASAP7_75t_L)
     1   29.2  101.5   65.8  376.5 ^ ram_clock15223/Y (BUFx4_ASAP7_75t_L)
                79.7   12.4  388.9 ^ u_cap_ram_0.u_ram/clk (fakeram_256x64)

On the tree's own estimate nine SRAMs were therefore 5 to 79 ps late, and the repairs after the tree and after global routing put 1,078 hold buffers on 479 SRAM input pins for that lateness. Three SRAMs hung on a register leaf, because the leaf's parent driver lay more than 40 um away. The clock ECO then put delay buffers ahead of those leaves, whose registers led the tiles, and took the SRAMs along. The ECO moved the top's registers from 312.8-373.8 ps to 364.1-386.6 ps, while the SRAMs on upper nets stayed where they were and became early. The hold buffers stayed, so most write inputs kept 30 to 69 ps of hold slack at FF.

.. list-table:: release-1.0 at SS (lead is the registers' mean less the SRAM, late if negative)
   :header-rows: 1

   * - SRAM
     - hung from
     - ECO leaf buffers upstream
     - lead after the tree (ps)
     - lead after the ECO (ps)
     - hold buffers / pins
   * - ``u_cap_ram_0``
     - ``clknet_7_23__f_clk``
     - 0
     - -44.7
     - 9.8
     - 248 / 71
   * - ``u_cap_ram_1``
     - ``clknet_7_27__f_clk``
     - 0
     - -36.9
     - 3.2
     - 177 / 68
   * - ``u_cap_ram_2``
     - ``clknet_6_8_0_clk``
     - 0
     - -5.2
     - 19.1
     - 98 / 55
   * - ``u_cap_ram_3``
     - ``clknet_7_34__f_clk``, above the latest registers
     - 0
     - -41.4
     - -25.8
     - 146 / 66
   * - ``u_cap_ram_4``
     - ``clknet_7_2__f_clk``
     - 0
     - -32.7
     - 18.7
     - 81 / 43
   * - ``u_cap_ram_5``
     - ``clknet_leaf_30_clk``
     - 2
     - -71.9
     - -67.2
     - 113 / 61
   * - ``u_cap_ram_6``
     - ``clknet_leaf_53_clk``
     - 1
     - -78.8
     - -68.2
     - 147 / 70
   * - ``u_cap_ram_7``
     - ``clknet_5_3_0_clk``, one step up too far
     - 0
     - 52.5
     - 86.6
     - 0 / 0
   * - ``u_snap_ram_0``
     - ``clknet_7_24__f_clk``
     - 0
     - -40.2
     - 16.1
     - 61 / 38
   * - ``u_snap_ram_1``
     - ``clknet_leaf_31_clk``
     - 2
     - -71.4
     - -70.2
     - 7 / 7

Hold buffers are counted back from each SRAM input through buffers that drive that input alone and that the repair named ``hold``. The lead after the tree is on the placement estimate of ``4_cts``.

Fix
---

The clock ECO now takes each SRAM last, after the tiles and leaves, and adds delay buffers (``BUFx2`` of the nearest flavor) ahead of its ``BUFx4`` up to the mean latency of its own registers, measured on the extracted wires. No lead is kept for the hold time. The aim is raised where the SRAM's write paths need a later clock for setup, and lowered where the read setup at SS or the write hold at FF would fall below the repair's margins. Delay alone cannot bring a late SRAM forward, so the four late ones stay. Only ``u_cap_ram_7`` was held back, by its write hold (aim 365.5 ps against its registers' 371.3 ps). The tree stage is unchanged.

``make clock-report-top`` now also lists each SRAM with its registers' mean, its branch, its hold buffers and the worst slack of its write and read paths.

Two changes at the tree stage were tried first and rejected, both with the ECO step above:

* SRAMs 60 ps ahead of their registers, from any driver between the tree's own buffers, chosen by measuring the SRAM pin with the ``BUFx4`` in place. The SRAM inputs then took 16 hold buffers at the tree stage and 28 in the end, and the SRAMs stood 50.8 to 63.2 ps ahead. However, the write paths lost setup: -196.3 ps into ``u_cap_ram_6`` and -25.6 to -48.5 ps into four others at SS, and -37.6 ps on the read paths of ``u_snap_ram_1``. Also, the net ``clknet_4_3_0_clk``, which carried a delay buffer for ``u_cap_ram_2``, was routed with 247 um of wire against 130 um. The top's latest register moved from 373.8 to 406.4 ps before the ECO, and the ECO ended at -196.4 ps of setup.
* The same choice aimed at the registers' mean. At the tree stage the SRAMs came within 10 ps of their registers (``u_cap_ram_1`` 36 ps late), and 445 hold buffers on 232 SRAM pins were in place before the ECO. However, the latest register came out at 389.6 ps before the ECO, so the ECO took the top's registers to 379.6-401.7 ps, about 15 ps later than in release-1.0. Its repair kept a round at -1.9 ps of setup and +2.9 ps of hold and undid the next two, and the run was stopped there.

After
-----

Run top-sramclock-1 ran the ECO and the final stage on the routed database of release-1.0, with the scripts of commit 9cd213c.

.. code-block:: text

   eco clock: u_cap_ram_7.u_ram at 370.8 ps, was 286.8 ps, aim 365.5 ps, registers 371.3 ps, 4 delay buffers
   eco clock: 9 buffers ahead of tile clock pins, 309 ahead of 170 top leaves, 8 ahead of srams
   worst slack max 16.01
   worst slack min 9.04
   eco: 0 router markers

.. list-table:: latency by sink class, min / mean / max (ps)
   :header-rows: 1

   * - sinks
     - SS before
     - SS after
     - FF before
     - FF after
   * - SRAM clock pins
     - 286.4 / 382.6 / 446.4
     - 371.0 / 397.4 / 445.9
     - 173.7 / 228.2 / 264.3
     - 218.4 / 236.4 / 264.1
   * - other ``clk`` registers
     - 366.3 / 375.4 / 388.9
     - 366.1 / 375.4 / 388.7
     - 216.0 / 224.9 / 237.6
     - 215.7 / 224.8 / 238.0
   * - lane port registers
     - 365.9 / 373.0 / 385.6
     - 366.0 / 373.0 / 385.3
     - 215.8 / 224.8 / 238.7
     - 215.5 / 224.8 / 239.2
   * - tile clock pins
     - 206.5 / 210.3 / 214.1
     - 206.2 / 210.2 / 213.9
     - 126.8 / 134.3 / 139.8
     - 126.9 / 134.2 / 139.9
   * - ``axi_clk`` registers
     - 370.4 / 373.3 / 376.2
     - 370.5 / 373.4 / 376.3
     - 221.9 / 223.8 / 226.1
     - 222.1 / 223.9 / 226.2

.. list-table:: each SRAM before and after: lead at SS, worst slack at SS (setup) and FF (hold), hold buffers
   :header-rows: 1

   * - SRAM
     - lead (ps)
     - write setup (ps)
     - read setup (ps)
     - write hold (ps)
     - hold buffers / pins
   * - ``u_cap_ram_0``
     - 9.8 / -3.6
     - 103.5 / 116.2
     - 249.8 / 282.4
     - 54.3 / 45.8
     - 248 / 71
   * - ``u_cap_ram_1``
     - 3.2 / 3.3
     - 176.3 / 175.4
     - 178.7 / 178.6
     - 50.8 / 50.9
     - 177 / 68
   * - ``u_cap_ram_2``
     - 19.1 / 2.2
     - 53.6 / 70.9
     - 317.6 / 301.4
     - 30.6 / 20.6
     - 98 / 55
   * - ``u_cap_ram_3``
     - -25.8 / -26.1
     - 27.1 / 43.7
     - 84.1 / 109.9
     - 40.4 / 40.7
     - 146 / 66
   * - ``u_cap_ram_4``
     - 18.7 / 0.4
     - 51.6 / 57.1
     - 570.4 / 550.9
     - 51.5 / 40.6
     - 81 / 43
   * - ``u_cap_ram_5``
     - -67.2 / -67.0
     - 39.3 / 40.5
     - 139.7 / 139.8
     - 31.6 / 31.9
     - 113 / 61
   * - ``u_cap_ram_6``
     - -68.2 / -68.3
     - 35.0 / 39.0
     - 378.4 / 378.3
     - 33.0 / 33.0
     - 147 / 70
   * - ``u_cap_ram_7``
     - 86.6 / -0.1
     - 15.9 / 39.5
     - 282.4 / 189.8
     - 53.4 / 21.1
     - 0 / 0, then 24 / 24
   * - ``u_snap_ram_0``
     - 16.1 / 2.9
     - 110.6 / 136.8
     - 395.1 / 386.2
     - 54.4 / 45.3
     - 61 / 38
   * - ``u_snap_ram_1``
     - -70.2 / -69.8
     - 15.9 / 42.9
     - 36.1 / 40.0
     - 68.9 / 70.5
     - 7 / 7

Hold buffers on SRAM pins went from 1,078 on 479 pins to 1,102 on 503 pins, the 24 new ones on ``u_cap_ram_7``. The read hold slack is at least 164.8 ps at FF on every SRAM. The worst SRAM path at SS is now a write into ``u_cap_ram_6`` at +39.0 ps, where it was a write into ``u_cap_ram_7`` or ``u_snap_ram_1`` at +15.9 ps.

Four SRAMs stay late, and their offset is kept as scheduled skew for their write paths. Those paths went through the repair against the late clock, and their hold buffers came from it. The slack without the offset is the same path with the SRAM clocked at its registers' mean, which moves the slack by the offset (15.6 to 41.5 ps at FF).

.. list-table:: late SRAMs, worst path of each kind with the offset and without it (ps)
   :header-rows: 1

   * - SRAM, offset at SS
     - write setup at SS
     - read setup at SS
     - write hold at FF
   * - ``u_cap_ram_3``, 26.1
     - ``u_lane_3.u_sched.state[0]`` to ``addr_in[6]``: 43.7, without 17.6
     - ``rd_out[30]`` to ``u_window.capture_stage[94]``: 109.9, without 136.0
     - 40.7, without 56.3
   * - ``u_cap_ram_5``, 67.0
     - ``u_lane_5.u_capture.cap_valid`` to ``addr_in[4]``: 40.5, without -26.5
     - ``rd_out[15]`` to ``u_lane_5.u_sched.smp_data[15]``: 139.8, without 206.8
     - 31.9, without 67.7
   * - ``u_cap_ram_6``, 68.3
     - ``u_lane_6.u_sched.state[0]`` to ``wd_in[10]``: 39.0, without -29.3
     - ``rd_out[56]`` to ``u_window.capture_stage[248]``: 378.3, without 446.6
     - 33.0, without 67.4
   * - ``u_snap_ram_1``, 69.8
     - ``u_snapshot.state[3]`` to ``wd_in[58]``: 42.9, without -26.9
     - ``rd_out[45]`` to ``u_snapshot.pack[45]``: 40.0, without 109.8
     - 70.5, without 112.0

The level's worst slack per mode came from ``flow/common/timing_report.tcl`` in the layout tool, on the layout's own extraction (``6_final.spef``) at both corners, with the tile's view of each corner. Release-1.0 ran in the same way.

.. list-table:: worst slack of the level, before / after (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - functional
     - 6.1 / 16.0
     - 26.2 / 26.2
     - 131.5 / 134.9
     - 9.0 / 9.0
   * - scan capture
     - 6.1 / 16.0
     - 26.2 / 26.2
     - 131.5 / 134.9
     - 9.0 / 9.0
   * - scan shift
     - 5428.1 / 5424.4
     - 26.2 / 26.2
     - 5707.4 / 5705.8
     - 9.0 / 9.0

The worst setup path is at a lane output in both. Those paths touch no SRAM, and the repair ended 10.4 ps better on them (6.1 to 16.5 ps). This gain is not counted to the SRAM clocks. The flow's final report gave +16.0 ps of setup and +9.0 ps of hold, against +5.2 and +9.0 ps for release-1.0, with 0 router DRC markers after the ECO.

Not checked
-----------

The sign-off command and its extraction, flat timing and the skew across levels, the hand-off views and IR were not run on this layout. The stages from the tree to routing were not run again with the committed scripts. Their only change at those stages is an optional corner argument of the latency procedure, and its default is the one used before. The four late SRAMs keep their hold buffers and late clocks, and fixing them needs a tree-stage change that both trials above failed to close.
