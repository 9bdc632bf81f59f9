release-1.2: the block's clock insertion delay shortened
=======================================================

Release 1.2 shortens the block's clock insertion delay. The lane port registers are clocked 327.8 ps after the ``clk`` pin at SS (mean), against 391.5 ps in release 1.1.1, with a trunk of the top's own to the eight tile clock pins in place of the tree builder's branches. The target of at most 320 ps at the mean and 335 ps at the max is missed by 7.8 and 4.3 ps, and ``lane_port_clock_latency`` stays in ``signoff/pending`` with these figures. The skew of the tile interface register pairs at FF, up to 46.2 ps against 30 ps, is missed as well (``hierarchy_skew``), so the release is not closed, and release 1.1.1 stays the closed release. The RTL, testbenches and test cases, outlines, pins, bumps, grid, clocks, modes, port budgets, uncertainty and OCV are release 1.1.1's, and so is the tile: the clean builds below gave its final DEF bit for bit (``89cdc0d54675f73d``, the first 16 digits of the file's SHA-256). The top's final DEF is ``e256aea98b936d2c``.

The layouts and sign-off come from commit 2843e09, cloned into an empty folder beside the locked limits with an empty build folder: ``signoff lock``, ``make finish-top THREADS=8``, ``make clock-report-top`` and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, with ``signoff run signoff/rls_tile.toml --release`` beside it on the same build. Once the top's sign-off had passed, while ``make signoff`` went on with the project's checks and the flat timing, ``make -j3 handoff THREADS=4 HANDOFF_RUN=release-1.2``, ``make timing-report``, ``make power-breakdown``, ``make clock-stages-top`` and ``make timer-compare`` ran on the same build. A first clean build, of commit 70faf10 (run release-1.2-wide), drew the trunk in 0.16 um wires and failed the top's sign-off (below).

Cause
-----

In release 1.1 the tree builder reached the eight tile clock pins over its register tree. They came 175.5 to 223.0 ps after ``clk`` when routed, 47.5 ps apart, and the tile adds about 166 ps to its interface registers. The top's registers must stand within 30 ps of those, so the clock ECO delayed every tile to the latest top register and then every top leaf to the tiles' mean, 509 buffers at 257 leaves. Each SRAM was hung after the tree from a node the stage estimated 60 ps early, counting 20 ps for its ``BUFx4`` and wire, which took 65 to 80 ps, and five SRAMs came out 64 to 68 ps late, with 1,057 hold buffers on SRAM inputs.

The first plan's 150 ps early branch for the lane port registers cannot stand. Sign-off counts the port budgets from the mean arrival at the top's registers and holds port registers within 30 ps of it, and the top's registers follow the tiles. The insertion delay is therefore shortened where it is made, on the top's path to the tile pins.

Fix
---

The tiles come off the clock while the tree builder builds the register trees, and a trunk of their own is placed afterwards: a ``BUFx16f`` root at the clock pin, four branch buffers (two at the crossing of the middle column channel with the row channel for the north tiles, two on the band under the SRAMs for the south ones), and a ``BUFx16f`` beside each tile pin, on M6 and M7 at minimum width and double spacing. The register tree is then delayed at its root to the tiles' interface registers, whose delay the stage reads from the tile's slow view (``min_clock_tree_path`` at the pin's slew), and the ECO stage reads the same view in place of a fixed 168 ps. Each SRAM tries every node above its nearest register leaf within 80 um with a ``BUFx12f`` of its own and keeps the one that brings it nearest below its registers. The floorplan chapter (Clock plan) gives the budgets and their basis.

First build: a trunk of wide wires
----------------------------------

The first clean build (run release-1.2-wide, commit 70faf10) drew the trunk's nets 0.16 um wide on M6 and M7. The layout tool's extraction gave them about 4.3 ohm/um, the routed pins came 133.0 to 141.9 ps after ``clk`` before the ECO, and the lane port registers 300.1 / 311.9 / 321.7 ps at SS in ``make clock-report-top``. Its tile passed sign-off and ``--release``, but the top failed:

.. code-block:: text

   FAIL  slack        49 of 54 items passed, 463 s
           fail setup/func/SS: -0.018856 ns (at least 0), u_tile_7/snap_rdata[18] to u_snapshot.pack[38]$_DFF_P_/D; 4 of 8858 endpoints miss, by 0.05126 ns in all
           fail hold/func/FF: -0.021046 ns (at least 0), scan_in[4] to u_tile_1/scan_in[0]; 13 of 8854 endpoints miss, by 0.1434 ns in all
   SIGNOFF FAIL rls_solver (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's extraction gave the same wires the resistance of a minimum-width wire: 2,562 ohm on the 110 um branch that the layout tool's extraction put at 463 ohm, about 23 ohm/um. On a minimum-width clock net the two extractions agree (2,889 against 2,836 ohm). With sign-off's parasitics the tile pins stood at 153.6 to 181.8 ps at SS and 108.8 to 129.7 ps at FF, against 133.0 to 141.9 and about 84 to 94 ps in the layout tool, so the tiles were clocked 20 to 35 ps later against the top's registers than the ECO had balanced them for: the tile's outputs lost setup at SS, and the top's inputs into the tiles lost hold at FF. The trunk is now drawn at minimum width, so that the layout tool balances it on the resistance that sign-off reads. A ``--only slack`` run of sign-off on a working build of the second layout, whose final DEF is the release's, gave setup +12.6 ps and hold +5.5 ps before the release's own run.

Latency by segment
------------------

At SS, midway between early and late, min / mean / max in ps: at the tree stage on the placement estimate and routed ahead of the clock ECO (``make clock-stages-top``), and final (``make clock-report-top``). Release 1.1.1's figures come from the same targets on its release build (its layouts are release 1.1's). The tile's own segment is that of its slow view at the pins' slew, 165.1 to 167.1 ps to its interface registers and 198.8 to 200.8 ps to its latest gated registers (164.7 to 165.5 and 198.5 to 199.2 ps at release 1.1's pin slews).

.. list-table::
   :header-rows: 1
   :widths: 24 12 22 22 20

   * - sinks
     - stage
     - release 1.1.1
     - release 1.2
     - budget
   * - tile clock pins
     - tree stage
     - 185.7 / 203.8 / 224.9
     - 170.2 / 176.7 / 183.1
     - at most 165, within 10
   * -
     - routed
     - 175.5 / 198.5 / 223.0
     - 142.0 / 153.0 / 162.4
     -
   * -
     - final
     - 215.2 / 220.4 / 226.8
     - 159.4 / 162.3 / 166.9
     -
   * - lane port registers
     - tree stage
     - 358.7 / 363.4 / 371.5
     - 317.9 / 324.6 / 333.1
     - at most 320 mean, 335 max
   * -
     - routed
     - 339.0 / 347.9 / 366.1
     - 301.9 / 307.7 / 315.6
     -
   * -
     - final
     - 386.1 / 391.5 / 400.0
     - 314.9 / 327.8 / 339.3
     -
   * - other ``clk`` registers
     - tree stage
     - 358.7 / 362.0 / 372.2
     - 317.1 / 322.7 / 330.6
     - 330 ± 15
   * -
     - routed
     - 339.3 / 354.3 / 369.9
     - 299.7 / 307.0 / 315.8
     -
   * -
     - final
     - 385.4 / 395.2 / 403.7
     - 315.5 / 325.9 / 338.8
     -
   * - SRAM clock pins
     - tree stage
     - 342.9 / 399.2 / 448.7
     - 291.4 / 319.4 / 358.5
     - their registers ± 10
   * -
     - routed
     - 326.0 / 382.8 / 423.7
     - 251.1 / 285.0 / 321.1
     -
   * -
     - final
     - 387.7 / 429.4 / 464.4
     - 323.1 / 330.0 / 334.8
     -
   * - ``axi_clk`` registers
     - tree stage
     - 356.4 / 357.6 / 358.9
     - 317.1 / 318.2 / 319.2
     - ``clk`` mean - 10 to + 10
   * -
     - routed
     - 334.5 / 336.7 / 338.7
     - 300.2 / 302.9 / 304.9
     -
   * -
     - final
     - 396.2 / 400.8 / 406.3
     - 324.7 / 330.4 / 343.5
     -

At FF the lane port registers stand at 180.7 / 191.8 / 199.0 ps (219.5 / 223.5 / 234.1 in release 1.1.1) and the tile pins at 106.1 / 112.0 / 117.7 ps (128.4 / 131.9 / 137.5).

The eight tile pins, routed ahead of the ECO, lie 20.4 ps apart (142.0 to 162.4 ps), against 47.5 ps in release 1.1.1 and the 10 ps target, which is missed: the north row is about 8 ps later than the south one, and each outer tile about 8 ps later than the inner one of its pair. The clock ECO then added 1 buffer at the register tree's root, 6 at tile pins, 126 at 121 top leaves and 14 at SRAMs, against 6 at tile pins, 509 at 257 leaves and 12 at SRAMs in release 1.1. The root's step of about 14 ps and the tiles' spread lift the block about 8 ps above the tiles' mean before the ECO.

What limits the latency: the farthest tile pins lie 355 um of routing from the clock pin, and minimum-width M6 and M7 (about 12 ohm/um) with a ``BUFx16f`` at the root, the branch and the pin take about 160 ps at SS to them; the tile's own tree adds 166 ps; and the pins' spread is taken up by the ECO. The 320 ps would need the trunk at about 150 ps with the tile as it is, or the tile's tree about 10 ps shorter.

SRAMs
-----

Every SRAM's clock stands within 9.2 ps of the mean of the registers that it exchanges data with at SS (``make clock-report-top``), where release 1.1 left five 64 to 68 ps late. The offset is the SRAM's clock less that mean. The slacks are the report's worst paths into the SRAM's inputs and out of its clock pin, on the SRAMs' typical-only view with its 10% derate, so they are estimates. The figures in brackets move each slack by the offset, as if the SRAM were clocked at its registers' mean; they are arithmetic on the report, not a timer run. The hold repair put 277 buffers on SRAM inputs, against 1,057 in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 16 11 11 9 9 22 22

   * - SRAM
     - clock at SS (ps)
     - its registers
     - offset
     - hold buffers on inputs
     - write / read setup at SS, with offset (without)
     - write / read hold at FF, with offset (without)
   * - ``u_cap_ram_0``
     - 334.5
     - 327.0
     - +7.4
     - 33
     - +247.3 / +344.1 (+239.9 / +351.5)
     - +21.1 / +190.5 (+27.7 / +183.9)
   * - ``u_cap_ram_1``
     - 326.1
     - 326.3
     - -0.2
     - 9
     - +214.0 / +140.0 (+214.2 / +139.8)
     - +21.4 / +181.0 (+18.9 / +183.5)
   * - ``u_cap_ram_2``
     - 333.3
     - 326.9
     - +6.4
     - 83
     - +87.2 / +414.7 (+80.8 / +421.1)
     - +29.5 / +187.4 (+38.0 / +178.9)
   * - ``u_cap_ram_3``
     - 334.8
     - 327.6
     - +7.2
     - 29
     - +60.6 / +165.8 (+53.4 / +173.0)
     - +21.0 / +183.5 (+20.8 / +183.7)
   * - ``u_cap_ram_4``
     - 331.8
     - 324.5
     - +7.2
     - 25
     - +80.4 / +495.3 (+73.2 / +502.5)
     - +22.2 / +168.8 (+22.6 / +168.4)
   * - ``u_cap_ram_5``
     - 323.1
     - 324.9
     - -1.8
     - 60
     - +29.6 / +477.5 (+31.4 / +475.7)
     - +28.6 / +194.3 (+32.3 / +190.6)
   * - ``u_cap_ram_6``
     - 326.1
     - 327.7
     - -1.5
     - 7
     - +47.5 / +571.6 (+49.0 / +570.1)
     - +24.4 / +181.4 (+25.3 / +180.5)
   * - ``u_cap_ram_7``
     - 326.0
     - 327.0
     - -1.0
     - 29
     - +23.8 / +487.1 (+24.8 / +486.1)
     - +29.3 / +190.3 (+32.6 / +187.0)
   * - ``u_snap_ram_0``
     - 330.5
     - 324.6
     - +5.9
     - 2
     - +128.1 / +450.4 (+122.2 / +456.3)
     - +28.2 / +192.6 (+31.3 / +189.5)
   * - ``u_snap_ram_1``
     - 333.6
     - 324.4
     - +9.2
     - 0
     - +55.0 / +79.1 (+45.8 / +88.3)
     - +82.8 / +282.7 (+86.4 / +279.1)

Skew across the hierarchy
-------------------------

``make hierarchy-skew`` failed at FF: the tile interface register pairs reach 46.2 ps against the 30 ps limit, in every tile instance and in the functional, capture and shift modes, while at SS they stay within 27.6 ps and the crossings between ``clk`` and ``axi_clk`` within 19.0 ps.

.. code-block:: text

   FF func: 14401 pairs, 72 ends at ports or cells that are no registers left out
   group           pairs   min ps   max ps  mean ps   over  in mean out mean
   u_tile_0          280    -31.6     32.1     -2.2     21     23.7    -27.4
   u_tile_1          280    -38.7     39.2     -2.7    190     28.9    -33.3
   u_tile_5          280    -42.6     46.2      0.3    211     35.4    -33.8
   u_tile_7          280    -44.3     42.7     -0.8    177     31.3    -32.1
   HIERARCHY SKEW FAIL: 24 failures over 6 corner and mode sessions

Pairs into a tile (top register launching, tile register capturing) average +23 to +35 ps at FF against +10 to +18 ps at SS, and pairs out of it the opposite. The trunk's delay is mostly wire, whose resistance and capacitance are the same at both corners, so it scales from SS to FF by about 0.69 (162.3 to 112.0 ps), where the top's register tree and the tiles' own trees, mostly cells, scale by about 0.59 (325.9 to 191.7 ps). The clock ECO balances at SS and only adds delay, so the tiles stand about 30 ps later than the top's registers at FF. In release 1.1.1 the tree builder reached the tile pins over cells like the rest of its tree, and the pairs stayed within 26.4 ps at FF. Flat timing is met in all six sessions nevertheless, with hold at +5.9 ps at FF and at +28.7 ps or more on the paths through the tile ports, and sign-off's own port-register skew checks passed at both levels. ``hierarchy_skew`` stands in ``signoff/pending`` with these figures. A trunk with more, shorter stages would scale like the register tree, at the cost of latency; the ECO could also balance at both corners with two flavors of delay. Neither was built.

Power
-----

Sign-off's power at the workload at TT, with the groups of ``make power-breakdown`` on this build's sign-off runs (timer sessions on sign-off's netlists, parasitics and activity, which give sign-off's totals to 0.03 mW). The tile is unchanged, so its groups are release 1.1's to 0.01 mW. Release 1.1.1's figures are release 1.1's (``runs/release-1.1.rst``), whose layouts it rebuilt.

.. list-table:: rls_solver, the tiles included (mW)
   :header-rows: 1

   * - group
     - release 1.1.1
     - release 1.2
     - change
   * - tiles, 8 at their own run's figure
     - 140.35
     - 140.35
     - 0
   * - SRAMs, dynamic power of their view
     - 28.26
     - 28.26
     - 0
   * - SRAM figure added by sign-off (10 at 1.5 mW)
     - 15.00
     - 15.00
     - 0
   * - register clock pins and internal clocking
     - 4.05
     - 4.05
     - 0
   * - clock tree buffers and inverters
     - 3.28
     - 2.80
     - -0.48
   * - combinational logic
     - 0.18
     - 0.17
     - -0.01
   * - register data
     - 0.03
     - 0.03
     - 0
   * - leakage at TT
     - 1.349
     - 1.333
     - -0.016
   * - total, sign-off
     - 192.53
     - 192.02
     - -0.51
   * - leakage at SS of the top's cells and SRAMs (not in the total)
     - 1.787
     - 1.676
     - -0.111

The tile's clock tree buffers and inverters take 2.90 mW, its clock gates 0.15 mW, its register clocking 4.84 mW and its total 17.54 mW, as in release 1.1. At the top the trunk's 13 ``BUFx16f`` and the register tree with 147 delay buffers from the ECO in place of 527 take 0.48 mW less than release 1.1's tree, so both levels stay within their clock budgets (2.90 mW a tile and 3.28 mW at the top).


Attempts
--------

Each attempt on the top's trunk was judged routed ahead of the ECO, at SS, on the same placement, in the layout tool's extraction. The tree builder's estimate, on plain M5, could not rank them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - attempt
     - tile pins routed (ps)
     - outcome
   * - 0.16 um wires on M6 and M7, a buffer beside each pin, the north branch two buffers up the middle channel and a buffer in each column channel for a pair, pads from the estimate
     - 192.6 to 241.9, pin slews up to 92 ps behind the pads
     - rejected: five stages, and pads set from the estimate overshoot
   * - 0.16 um wires, one branch buffer a row and side, pads from the estimate
     - 148.8 to 180.2
     - rejected: the estimate's pads overshoot again
   * - the same without pads
     - 130.1 to 149.5
     - the trunk's speed found, 19.4 ps apart
   * - pin buffers 20 um toward the trunk
     - 129.2 to 143.7
     - 14.5 ps apart
   * - a branch buffer for each pin, arms matched in length by the router
     - 118.1 to 146.4
     - rejected: the inner arms were not lengthened
   * - a ``BUFx2`` ahead of the inner branches
     - 138.1 to 179.6
     - rejected: it adds about 50 ps where 22 ps were wanted
   * - a buffer midway between each pair, four stages
     - 162.6 to 171.4
     - rejected: 8.8 ps apart but 25 ps later
   * - four roots at the clock pin
     - 228.2 to 248.0
     - rejected: the pin's driver carries five buffer inputs
   * - inner pin buffers 20 um away from the trunk
     - 131.7 to 145.0
     - 13.3 ps apart
   * - ``BUFx24`` root and south branches
     - 134.3 to 146.3
     - rejected: no faster, larger inputs
   * - south branches in the band just below the south pins
     - 133.0 to 141.9
     - the first build: 8.9 ps apart, lane port registers at 311.9 ps, but sign-off gives the wide wires a minimum-width resistance and failed the top's timing
   * - minimum-width wires, the same topology
     - 141.1 to 165.3
     - 24.2 ps apart
   * - minimum-width wires, a buffer midway between each pair
     - 179.9 to 218.4
     - rejected: the south pair buffers found rows only far up the column channels
   * - minimum-width wires, south branches under the SRAMs, inner pin buffers 60 um away
     - 155.9 to 211.5
     - rejected: a 60 um wire into the pin slowed its edge to 106 ps
   * - minimum-width wires, south branches under the SRAMs, inner pin buffers 40 um away
     - 142.0 to 162.4
     - kept (release 1.2): 20.4 ps apart

With the register tree's root aimed 8 ps below the tiles, the routed top registers came 29 ps after the tiles' interface registers, since the estimate reads the register tree less pessimistically than the trunk, so the aim is 35 ps below them (``RLS_TREE_LEAD``), and the ECO lifts the root if it is early. A shallower tree inside the tile was tried in run tile-tree-1 and not taken: it gained 3.5 ps without the driving cell.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rls_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rls_solver: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rls_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults    (--release)

The lock check passed in every run, and both goals of each level passed in its ``goals`` check (the tile's power 17.54 mW against at most 20.5 mW, the block's 192.02 mW against at most 211 mW). The top's figures were recorded by this build's ``make signoff`` and committed (bf77df4), and the clone was fast-forwarded to that commit before the top's ``--release`` run started; the tile's recorded figures are unchanged. The top's ``--release`` run had passed 25 checks, with none failed (among them slack, clocks, constrained, sdc and gatesim), when the session ended, and has no verdict. The top's setup slack is +12.6 ps and its hold slack +5.5 ps (+15.8 and +6.5 ps in release 1.1.1), the tile's +22.5 and +8.7 ps as before.

The project's checks in the same run:

.. code-block:: text

   SCAN SHIFT PASS rls_tile: 4 of 4 chains shift, 9473 of 9473 flops on chains
   SCAN SHIFT PASS rls_solver: 36 of 36 chains shift, 3490 of 3490 flops on chains, 75784 more in the tiles
   XPROP PASS rls_tile: 7 control outputs known in all 399 cycles from cycle 2 after reset
   XPROP PASS rls_solver: 10 control outputs known in all 391 cycles from cycle 10 after reset
   SLVT PASS block (rls_solver and 8 tiles): 7.0% SLVT (28880 of 412443 cells; LVT 141925, RVT 241638; limit 28%)
   ir_report: every rail of every tile instance and of the top within 3.0% at 1.25 x peak
   FLAT TIMING PASS: setup and hold met in 6 corner and mode sessions
   HIERARCHY SKEW FAIL: 24 failures over 6 corner and mode sessions

``make signoff`` therefore ended with an error at ``hierarchy-skew``, after every other step had passed. Flat timing gives setup +16.3 ps at SS and hold +5.9 ps at FF (+10.8 and +8.1 ps in release 1.1.1), with no register unclocked and no endpoint unconstrained in any session. The drop report is release 1.1.1's to 0.01%: worst instance 1.55% (``u_tile_3``, VSS).

Hand-off and reports
--------------------

Once the top's sign-off had passed, ``make -j3 handoff THREADS=4 HANDOFF_THREADS=4 HANDOFF_RUN=release-1.2`` ran on the same build and wrote the views of both levels from the signed-off databases, without laying anything out:

.. code-block:: text

   rls_solver: SIGNOFF PASS on build/rls_solver/final.def (e256aea98b93), the DEF of the handed-off database
   HAND-OFF SDC PASS: every port group within 0.5 ps of the project's constraints, in build/handoff/sdc_check.csv.partial
   manifest: 38 views of run release-1.2 at bf77df4-dirty, in build/handoff/manifest.csv

The manifest names commit bf77df4, which records the top's figures, and marks the checkout dirty because ``make ir-report`` had redrawn the two drop maps in ``doc/images``, which are committed afterwards. ``make timing-report`` timed both levels in every mode at SS and FF in OpenROAD's timer on the hand-off netlists and sign-off's parasitics: tile +22.5 ps setup at SS and +8.7 ps hold at FF, top +12.6 ps and +5.5 ps, equal to sign-off, and its summary of untimed counts passed. ``make timer-compare`` on the tile, which is release 1.1.1's, gave the same result as in release 1.1.1: the layout tool's timer reads ``u_tap_update.result[47]`` 78.6 ps lower than the open timer, and with its joint-input term off agrees within 0.2 ps at all 933 endpoints under 100 ps.

Not run
-------

The tile's own clock tree is release 1.1's; the shallower tree of run tile-tree-1 was not taken. The SRAM clock gates (design review, rows P9 to P15) were not built. The mutant proofs and the hand-planted mutants were not run again, since the RTL is release 1.1.1's. The bad-input targets of the timing report, the hand-off and the flat timing, ``make chain-ends`` and ``make clock-gate-case`` were not run on this build; their scripts are release 1.1.1's, and ``make clock-gate-case`` ran in CI. ``make clock-stages-top`` is a report of latencies, which judges nothing. The first build's top (run release-1.2-wide) was not handed off. A trunk with more and shorter stages, which would scale from SS to FF like the register tree, and a clock ECO that balances at both corners were not built, so the skew at FF stays open.

CI: a clean clone of commit 2843e09 ran ``.ci/run`` with an empty home folder, and passed 18 of 18 steps in 34 minutes. The commits after it change documents, records and ``signoff/pending`` only.

