Project checks
==============

The sign-off command does not shift the scan chains, does not look for unknown control outputs after reset, does not measure the threshold voltage mix and times the top with the tile's views rather than flat. The project checks these with scripts of its own. ``make checks`` runs the first three and fails if any fails, and ``make signoff`` runs them after the sign-off command together with the flat timing, the skew across levels and the drop per tile instance (``make ir-report``, described in the Floorplan document). Utilization, keep-outs, pin sides, channel widths and the scan chains' ends are held to the floorplan by ``make check-floorplan`` in CI. The constraints set no slew limit on clock paths, so no clock slew script is needed, and sign-off holds every pin, clock pins included, to the libraries' slew limits. Each check prints one ``PASS`` or ``FAIL`` line a level with its figure, and exits non-zero on a failure, on a missing or unreadable input, and on a simulation that does not end normally. The simulations run on four threads (``CHECK_THREADS``) and each check takes under ten seconds. The tools that run each step are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - target
     - reads
     - fails on
   * - ``check-scan``
     - each level's netlist from its latest saved layout, the kit's cell models
     - a chain that does not shift its pattern out after exactly its length and with its polarity, a flop on no chain, a chain on two clocks, a chain ending on a synchronizer's first stage
   * - ``check-xprop``
     - the RTL of each level with its own small testbench
     - an unknown or floating control output after reset has acted, a read that is not answered
   * - ``check-slvt``
     - each level's netlist from its latest saved layout
     - an SLVT share above 28% of cells in a level or in the whole block

The netlists are written from the last stage that the layout has saved (``3_place``, ``4_cts``, ``5_route`` or ``6_final``) into ``build/checks/LEVEL.v``, and are written again when the stage's database is newer. ``CHECK_TILE_STAGE`` and ``CHECK_TOP_STAGE`` select another stage. A level with no saved layout fails.

Scan shift
----------

The script traces every chain in the netlist from its ``scan_in`` port to the ``SI`` pin of the first flop, from each flop's ``QN`` to the next ``SI``, and from the last flop to the ``scan_out`` port, through any buffers and inverters that the layout added. A net that reaches no scan input, or more than one, breaks the chain. The trace gives each chain's length and its polarity. ASAP7's scan flop has only the ``QN`` output, so every flop and every inverter on the path inverts. Each flop's clock is traced back through buffers, inverters and clock gates to a port, and every flop of a chain must reach the same port. At the top, a chain must not end on a flop whose data input comes straight from ``rst_n`` or ``axi_rst_n``.

The testbench holds the design in shift mode (``scan_mode`` = 1, ``scan_en`` = 1, every other input 0) and drives both clocks at 10 ns, in phase. It shifts a random pattern into every chain for the longest chain's length plus 200 cycles, changing ``scan_in`` at each falling edge and sampling ``scan_out`` 1 ns before the rising edge. The run starts from X. A chain passes when its output stays unknown until its length in cycles has passed and then repeats the pattern, inverted where the chain inverts, to the end of the run. The script also reports the delay at which the pattern did come out, if any.

At the top every tile instance runs as the tile's own netlist, so the top's run shifts all 36 chains through more than 400,000 cells (2.5 s and 0.9 GB). The expected length of a tile chain seen from the top is the length traced in the tile's netlist. The SRAMs run as the project's SRAM model.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 40 16

   * - level
     - stage
     - scan flops
     - chain lengths
     - result
   * - ``rls_tile``
     - ``6_final``
     - 9,422
     - 2,355, 2,356, 2,355, 2,356
     - pass
   * - ``rls_solver``
     - ``3_place``
     - 3,104 of its own
     - 32 tile chains as above through the tiles' gates, then 864, 864 and 865 on ``clk`` and 511 on ``axi_clk``
     - pass

Unknown outputs after reset
---------------------------

``tb/rls_tile_xprop_tb.sv`` and ``tb/rls_solver_xprop_tb.sv`` run each level's RTL in the four-state simulator for 400 core cycles, from X and without random initialization. Both resets are asserted at time 0 and held for their minimum length of 8 ``clk`` cycles. Every input other than the clocks and resets is idle and known. After the tiles' regularized start, the top bench reads ``INIT`` (0x0000), lane 0's ``LANE_STATUS`` (0x010C) and the unmapped address 0x0800, and the tile bench makes a five-cycle snapshot read of entry 0. At every rising edge of ``clk`` from the first edge at which the reset has acted, each control output is sampled and any X or Z bit is counted.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - level
     - control outputs
     - checked from
   * - ``rls_solver``
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rresp``, ``irq``, ``lane_tap_valid``, ``scan_out``
     - cycle 10, since ``axi_rst_n`` acts within 5 ``axi_clk`` cycles
   * - ``rls_tile``
     - ``tap_valid``, ``smp_ready``, ``st_idle``, ``st_update``, ``st_frame``, ``st_saturated``, ``scan_out``
     - cycle 2, since the tile registers its reset once

``scripts/xprop_check.py`` reads the simulator's log and fails when an output is missing from the bench's summary, when any sample was unknown, when a read was not answered or when the summary is absent. Both levels pass. The reads return 0x00010000 (OKAY), 0x00000004 (OKAY) and 0 (SLVERR), and the snapshot read returns 0x10000.

SLVT share
----------

``scripts/slvt_share.py`` counts the standard cells of each netlist by threshold voltage from the suffix of the cell name (``_ASAP7_75t_SL``, ``_L`` and ``_R``). Tap, filler and decap cells are not counted, and neither are the SRAMs and tiles at the top. When both levels are given, it also counts the whole block with the tile's cells taken once for every tile instance. The script reads DEF as well as Verilog.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - level
     - stage
     - cells
     - SLVT
     - LVT
     - SLVT share
   * - ``rls_tile``
     - ``6_final``
     - 48,131
     - 6,343
     - 12,641
     - 13.2%
   * - ``rls_solver`` (own cells)
     - ``3_place``
     - 17,715
     - 1,238
     - 1,379
     - 7.0%
   * - block (top and eight tiles)
     -
     - 402,763
     - 51,982
     - 102,507
     - 12.9%

Bad inputs
----------

``make checks-bad-inputs`` gives each check an input on which it must fail and fails itself if any check passes. The inputs are copies of the tile's netlist with the first ``SI`` pin in the file tied low (a cut chain), with the first ``SE`` pin tied low (the chain is intact, so only the simulation can find it), and with every RVT cell renamed to SLVT, a missing netlist, and a plusarg ``+force_x`` that drives an X onto one idle input of each bench for one cycle (``s_axi_arvalid`` at the top, ``smp_valid`` in the tile). Its output was::

   bad input: the first scan input of the tile netlist tied low
   FAIL chain 1 (scan_in[1] to scan_out[1]): 2130 flops, non-inverting, clock clk: after 2130 flops the chain reaches nothing; pattern never comes out
   FAIL 226 flops on no chain, for example g_rotator[0].u_rotator.accumulator[0]$_DFF_P_, ...
   FAIL the chains hold 9196 of the netlist's 9422 flops
   SCAN SHIFT FAIL rls_tile: 3 of 4 chains shift, 9196 of 9422 flops on chains
   bad input: the first scan enable of the tile netlist tied low
   FAIL chain 1 (scan_in[1] to scan_out[1]): 2356 flops, non-inverting, clock clk: pattern never comes out
   SCAN SHIFT FAIL rls_tile: 3 of 4 chains shift, 9422 of 9422 flops on chains
   bad input: an unknown on an idle input of each level
   XPROP FAIL rls_tile: smp_ready unknown in 285 cycles from cycle 116
   XPROP FAIL rls_solver: s_axi_arready unknown in 2 cycles from cycle 141
   bad input: every RVT cell of the tile netlist made SLVT, and a missing netlist
   SLVT FAIL rls_tile: 73.7% SLVT (35490 of 48131 cells; LVT 12641, RVT 0; limit 28%)
   SLVT FAIL rls_tile: cannot read build/checks/bad/missing.v (No such file or directory)
   every check failed on its bad input

The rule on synchronizer stages was shown to fail once by hand, on a copy of the top's placed netlist in which the data input of the last flop of chain 32 was connected to ``rst_n``::

   FAIL chain 32 (scan_in[32] to scan_out[32]): 864 flops, non-inverting, clock clk: ends on u_lane_0.u_ctl.ctl_lambda[3]$_DFF_P_, a synchronizer's first stage

Note that a single unknown cycle on ``smp_valid`` leaves ``smp_ready`` unknown until the next reset, because the tile's stream state takes the X.

Flat timing across the hierarchy
--------------------------------

Sign-off times each level alone, and the top with the tile's timing views. ``make flat-timing`` times the whole block as one design. A layout tool session on each level's ``6_final`` database extracts its parasitics with the platform's RC rules and writes its netlist from the same database (``flow/common/write_spef.tcl``, into ``build/flat/``). The netlist is not taken from the level's ``final.v``, because the flow writes that file only at its end, and it can lag a layout that is being rebuilt. ``flow/rls_solver/flat_timing.tcl`` links both netlists as one hierarchy, reads the top's parasitics and then the tile's under each of the eight instances, and reads the mode's constraints behind the clock tree with propagated clocks. Each corner (SS, FF) and mode (``func``, ``capture``, ``shift``) runs in a session of its own, because a generated clock's latency mixes corners that are loaded together. A session loads the LVT, SLVT and RVT Liberty of its corner and the SRAM's one view, which the constraints derate by 10%.

Each session writes the worst setup and hold slack, the TNS, the number of endpoints with negative slack by kind of path (across a tile's boundary, from or to a port of the top, or inside one level), the worst setup and hold slack on paths through each tile instance's ports, and the worst paths of each kind. The sessions run one after another on four threads (``FLAT_THREADS``) and are run again when a database, a constraint file or a script is newer than the last complete set.

The constraints count the port delays from ``at_mean_arrival``, which in a flat session averages over every register of the clock, the tiles' registers included, where sign-off leaves the tiles out as macros. The two means differ by the skew between the levels. On the layout of run top-route-4 the flat mean at SS is 522 ps, against 528 ps at the top's own registers.

``scripts/flat_timing.py timing`` fails on negative setup or hold slack in any session, and on negative slack across any tile's boundary. It also fails on a missing database, a session that ended with an error or ran past ``FLAT_TIMEOUT`` (1,800 s), a missing or incomplete summary, an unparsed line, a tile instance count other than eight, and a driver with loads that has no parasitics. Drivers without loads (unused full adder outputs and spare tie cells, 444 in all) are counted and allowed.

The figures below are from run flat-timing-3, on the top's layout of run top-route-4 (commit 769baf1) and the tile's layout of run tile-route-5 (commit b4d39fa). Sign-off timing of the same top layout (its slack check alone) is given for comparison. Each session took 14 to 20 s, and each level's extraction under 2 s.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 12 12 20 10

   * - corner
     - mode
     - setup (ps)
     - failing endpoints
     - hold (ps)
     - sign-off setup / hold (ps)
     - session (s)
   * - SS
     - ``func``
     - +7.6
     - 0
     - +22.7
     - +7.3 / +26.6
     - 17
   * - SS
     - ``capture``
     - +7.6
     - 0
     - +22.7
     - +7.3 / +26.6
     - 17
   * - SS
     - ``shift``
     - +5,286.6
     - 0
     - +22.7
     - +5,297.7 / +26.6
     - 18
   * - FF
     - ``func``
     - +130.0
     - 0
     - +4.6
     - +138.2 / +1.7
     - 20
   * - FF
     - ``capture``
     - +130.0
     - 0
     - +4.6
     - +138.2 / +1.7
     - 16
   * - FF
     - ``shift``
     - +5,622.0
     - 0
     - +4.6
     - +5,626.8 / +1.7
     - 14

The check passes. The flat mean clock arrival at SS is 522 ps, within 6 ps of the top's own registers (528 ps), so the port paths read much as in sign-off. Hold at FF reads 2.9 ps better flat than in sign-off, and setup at SS 0.3 ps better.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - instance
     - worst setup across the boundary, SS (ps)
     - worst hold across the boundary, FF (ps)
   * - ``u_tile_0``
     - +101.9
     - +44.2
   * - ``u_tile_1``
     - +39.6
     - +29.6
   * - ``u_tile_2``
     - +80.1
     - +56.5
   * - ``u_tile_3``
     - +40.2
     - +27.7
   * - ``u_tile_4``
     - +90.5
     - +39.4
   * - ``u_tile_5``
     - +103.5
     - +23.8
   * - ``u_tile_6``
     - +79.1
     - +27.9
   * - ``u_tile_7``
     - +83.2
     - +23.3

Two earlier runs failed. Run flat-timing-1, on the layout of run top-route-2, missed setup by 91.7 ps on 39 paths from the tiles' ``st_idle`` output into the lane control registers. The tile's timing views had been written without its extracted wires, because timing reads an extraction only once it has been written to SPEF and read back. The views then gave 243 ps from the tile's clock pin to ``st_idle``, where the flat session timed about 352 ps. Run flat-timing-2, on the top laid out again on views with wires (top-route-3), met every path through the tiles' ports but missed by 21.6 ps on 501 lane capture inputs. There the tiles' 75,000 registers trailed the top's by about 26 ps and raised the flat mean arrival to 525 ps, against 499 ps at the top's own registers, from which sign-off counts the same budgets. The top's register leaves now each have a buffer ahead of them (Floorplan document, section "Clock entry and lane port timing").

Skew across levels
------------------

``make hierarchy-skew`` reads the same sessions. Each session lists every pair of registers at the two ends of a path through a tile instance's ports, found by walking the timing graph back and forward from each port, and every pair of registers on a path between ``clk`` and ``axi_clk``, found from the inputs of each capturing register. For each register it takes the clock arrival of the rising edge, midway between early and late. ``scripts/flat_timing.py skew`` reports for each instance and for each direction of crossing the number of pairs, the least, largest and mean skew (the capture register's arrival less the launch register's), the mean into and out of each tile, and the worst pairs.

The check fails where a pair's skew is larger in size than ``HIERARCHY_SKEW_LIMIT_PS`` (30 ps), on tile interface pairs and on crossing pairs alike. The tile's port budgets assume that its registers see the clock at the top's mean arrival, and sign-off holds port registers within 30 ps of that mean. It also fails on a session without its pair list, a list that is shorter or longer than the session counted, an unparsed line, an end without a clock arrival, and an instance or crossing without pairs. Ends at ports (the tiles' scan inputs and outputs, 72 in all) are no register pairs and are counted apart.

Run flat-timing-3 found 280 pairs at each instance, 957 from ``clk`` to ``axi_clk`` and 11,210 from ``axi_clk`` to ``clk``. The figures are the same in the three modes, except for one crossing pair fewer in ``capture`` and ``shift``. The check fails at SS on 13 tile interface pairs and passes at FF.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 10 16 18 10

   * - group
     - SS min / max (ps)
     - SS mean in / out (ps)
     - SS over 30 ps
     - FF min / max (ps)
     - FF mean in / out (ps)
     - FF over 30 ps
   * - ``u_tile_0``
     - -27.8 / +31.9
     - -17.5 / +16.2
     - 1
     - -13.6 / +18.2
     - -2.2 / +0.3
     - 0
   * - ``u_tile_1``
     - -29.4 / +32.0
     - -17.1 / +15.8
     - 1
     - -21.6 / +23.4
     - +4.0 / -10.3
     - 0
   * - ``u_tile_2``
     - -33.2 / +31.4
     - -19.0 / +23.3
     - 11
     - -20.4 / +16.6
     - -2.7 / +5.9
     - 0
   * - ``u_tile_3``
     - -24.6 / +22.7
     - -11.0 / +15.4
     - 0
     - -19.1 / +22.7
     - +9.5 / -5.2
     - 0
   * - ``u_tile_4``
     - -24.7 / +29.0
     - -10.2 / +12.1
     - 0
     - -16.3 / +21.5
     - -1.8 / +1.7
     - 0
   * - ``u_tile_5``
     - -19.0 / +17.3
     - -4.2 / +6.2
     - 0
     - -18.5 / +23.6
     - +9.4 / -9.0
     - 0
   * - ``u_tile_6``
     - -15.7 / +14.0
     - -1.3 / +4.4
     - 0
     - -17.6 / +24.8
     - +10.0 / -8.0
     - 0
   * - ``u_tile_7``
     - -21.3 / +21.1
     - -7.8 / +11.2
     - 0
     - -18.5 / +25.7
     - +11.6 / -9.0
     - 0
   * - ``clk`` to ``axi_clk``
     - -10.1 / +13.6
     - +2.3 (all)
     - 0
     - -16.2 / +11.6
     - -8.1 (all)
     - 0
   * - ``axi_clk`` to ``clk``
     - -15.3 / +8.7
     - +1.6 (all)
     - 0
     - -8.2 / +15.9
     - +1.6 (all)
     - 0

The worst pair is -33.2 ps at SS, from ``u_reset_tree.lane_rst_n[2]`` into the reset register of ``u_tile_2``, and the other misses are ``st_update`` into ``update_done`` at ``u_tile_0`` and ``u_tile_1`` (31.9 and 32.0 ps). The buffers ahead of the top's register leaves move all of the top's registers together, while each tile's own tree spreads its interface registers over about 45 ps (its views' insertion delay runs from 159 to 203 ps at SS), so the pairs at the ends of that spread stay near the limit. The buffers' delay also grows more from FF to SS than the tiles' trees do, so at SS the top's registers are now a little later than the west tiles' (in mean -17 to -19 ps) and at FF a little earlier than the east tiles'.

Run flat-timing-1, on tile views without wires, found pairs up to 52.1 ps apart, and run flat-timing-2, on the top laid out on views with wires but without the leaf buffers, up to 40.0 ps, with the tiles' registers trailing by 6 to 23 ps on average at SS. Connecting each tile clock pin one level up the tree, tried on the clock tree stage before the leaf buffers, made the south row's pins 26 to 44 ps earlier and left the north row's, whose branch buffers lie 100 to 125 um away, unchanged, so it was not taken.

The skew check pairs registers by structure. Every register in a port's fan-in is paired with every register in its fan-out through that port, whether or not case analysis leaves a timed path between them. The arrivals are midway values without OCV or reconvergence credit, which the flat timing counts. Only SS and FF are timed, and the SRAMs keep their typical view at both.

On the release layout (run release-1.0), every pair of the six sessions lies within 30 ps. Tile interface pairs are within 14.9 ps at SS and 19.5 ps at FF, and crossing pairs within 17.1 ps at SS and 8.8 ps at FF. Flat timing there gives setup +13.7 ps at SS and hold +7.9 ps at FF in every mode, with no failing endpoint.

Bad inputs of the flat checks
-----------------------------

``make flat-timing-bad-inputs`` runs each judge on an input that must fail it, and fails itself unless the judge exits non-zero with a FAIL line for that input. The inputs are a session with the tile's SPEF missing, the shift constraints with a 2 ns period against their 4 ns port delays, a skew limit of 1 ps on the ``clk`` to ``axi_clk`` pairs, which are within 30 ps, and a pair list cut to half its length. Its output, shortened, was::

   bad input: the tile's SPEF missing
   FAIL SS func: session ended with status 1 (build/flat/bad/no_spef/SS_func/session.log: [ERROR STA-1640] cannot read /work/main/build/flat/bad/missing.spef: No such file or directory (os error 2))
   bad input: the shift constraints at a 2 ns period
   FAIL SS shift: setup -2776.1 ps (TNS -2081060.5 ps, 888 endpoints: 0 across a tile boundary, 888 from or to a port, 0 inside a level)
   bad input: a skew limit of 1 ps on the crossings
   FAIL SS func clk>axi_clk: 957 of 957 pairs beyond 1 ps, worst +28.1 ps (u_lane_1.u_ctl.tile_idle$_DFF_P_/CLK to u_axi_slave.s_axi_rdata[2]$_SDFFE_PP0P_/CLK)
   bad input: the pair list of a session cut to half
   FAIL SS func: 7203 pairs listed in build/flat/bad/cut_pairs/SS_func/skew_pairs.tsv, 14407 counted by the session
   every check failed on its bad input

Bad inputs of the drop reports
------------------------------

``make ir-report-bad-inputs`` gives the per-instance report and the unit report (``scripts/ir_regions.py``) inputs on which they must fail: the top's VDD file without the row of ``u_tile_3``, a tile VDD file with one cell at 0.64 V, a tile file cut off in its last row, and a tile file without the factor file's registers. Its first version removed only rows named with a pin and passed the first input, because the top's sign-off file names a tile instance without one. On the release build the corrected target gave::

   ir_report: the top's VDD file has no row of u_tile_3
   ir_report: over 3.0% at 1.25 x peak: u_tile_0 VDD, u_tile_1 VDD, u_tile_2 VDD, u_tile_3 VDD, u_tile_4 VDD, u_tile_5 VDD, u_tile_6 VDD, u_tile_7 VDD
   ir_regions: build/ir_report/bad/cut/VDD.voltage.csv line 88874 has 5 fields
   ir_regions: VDD file has 0 registers of u_factor_file, fewer than 20
   the drop reports failed on every bad input

Hand-off constraints
--------------------

The project's constraints count every port delay from the register nearest the mean clock arrival, which sign-off's helper finds in each session (``at_mean_arrival``), and the functional files free the scan controls for the layout flow through an environment variable. A chip team cannot load them with the hand-off files alone. ``make handoff`` therefore writes each level's SDC of each mode and corner (``scripts/handoff_sdc.py``), as ``LEVEL_MODE_slow.sdc``, ``_typical.sdc`` and ``_fast.sdc``, from the project's text. The helper's lines are replaced by the clock and a register's clock pin, named in each port delay (``-reference_pin [get_pins {...}]``), each condition on the environment keeps the branch that sign-off takes, and the clocks are propagated. The text is kept rather than the timer's ``write_sdc`` output, which lists every port apart and drops the comments that give each exception its reason. The manifest fails an SDC view that holds anything but SDC commands, and names a ``source``, a file read or an environment variable where it finds one.

Sign-off picks the register in each corner's session on its own, and the hand-off names the same register in the file of that corner. The project's constraints are timed in one session a corner, at SS, TT and FF, on the hand-off netlist with sign-off's parasitics (``flow/common/handoff_sdc_session.tcl``). Each session lists the early and late clock arrival at every register of the clock, without macros and clock gates, and the helper's own mean and pick. The script takes the register whose midway arrival lies nearest the mean, ties going by name, after checking that the listed registers give the helper's mean within 0.001 ps and rank the helper's pick first. One file for all corners was tried first (run handoff-sdc-1). A register's early and late arrival lie 48.3 to 55.4 ps apart at SS across the top's registers, so no single register matched the helper's picks at both SS and FF within 0.52 ps, and the top's ``clk`` port groups missed the 0.5 ps limit by up to 1.14 ps. Naming one register for the early and another for the late arrival does not help either, because a timer keeps one reference pin for a port and the later ``-min`` delay took the pin of the ``-max`` one too (4.0 ps off in setup).

The sessions run in OpenROAD's timer, which sign-off runs. The helper leaves the tiles and SRAMs out of the mean only where it finds them in a layout database, so in OpenSTA alone the top's ``clk`` mean fell by 0.42 ps and the lane capture inputs' setup slack moved by 0.8 ps. The layout tool's timer put the mean 0.15 ps off.

The check times each level and mode once more at SS and at FF, on the hand-off files and the kit alone with the hand-off SDC. Each port group's worst setup and hold slack must lie within 0.5 ps of the session on the project's SDC (``HANDOFF_SDC_TOLERANCE``). The check fails on a group without a path in either session, unless the group is listed as untimed in that mode, on a session that fails or leaves no summary, and on constraints that, as the timer holds them (``write_sdc``), differ in anything but the reference pins. The hand-off SDC is also read at SS by OpenSTA alone, which must give the same port delays, the same reference pins and the same slacks within 0.5 ps, and by the layout tool, which must give the same port delays and reference pins. The layout tool's slacks are only recorded, because its delay calculator differs. ``build/handoff/sdc_check.csv`` holds every group's slacks and ``build/handoff/sdc_pins.csv`` every register with its distance from the mean and from the helper's pick.

.. list-table::
   :header-rows: 1
   :widths: 14 18 48 20

   * - level
     - group
     - ports
     - untimed
   * - ``rls_solver``
     - ``lane_capture``
     - from ``lane_cap_data*``, ``lane_cap_valid*``
     -
   * -
     - ``lane_taps``
     - to ``lane_tap_value*``, ``lane_tap_index*``, ``lane_tap_valid*``
     -
   * -
     - ``axi_inputs``, ``axi_outputs``
     - from the ``s_axi_*`` inputs, to the ``s_axi_*`` outputs
     -
   * -
     - ``irq``
     - to ``irq``
     -
   * -
     - ``scan_in_core``, ``scan_out_core``
     - from ``scan_in[0]`` to ``scan_in[34]``, to ``scan_out[0]`` to ``scan_out[34]``
     -
   * -
     - ``scan_in_axi``, ``scan_out_axi``
     - from ``scan_in[35]``, to ``scan_out[35]``
     -
   * -
     - ``scan_controls``
     - from ``scan_en``, ``scan_mode``
     - ``func`` and ``capture`` (case analysis); in ``shift``, ``scan_en`` is timed into the tiles' pins
   * -
     - ``resets``
     - from ``rst_n``, ``axi_rst_n``
     - hold in ``func`` (asynchronous)
   * - ``rls_tile``
     - ``inputs``, ``outputs``
     - every input but ``clk``, ``scan_en`` and ``scan_in*``, every output but ``scan_out*``
     -
   * -
     - ``scan_in``, ``scan_out``
     - from ``scan_in*``, to ``scan_out*``
     -
   * -
     - ``scan_en``
     - from ``scan_en``
     - ``func`` and ``capture`` (case analysis); in ``shift``, timed into the clock gates' test enables

Run handoff-sdc-2, on the signed-off databases of release-1.0, named at every corner the register that the helper picks there, and every port group's worst setup and hold slack on the hand-off files came out equal to the project's, to 0.001 ps, in every level, mode and corner checked. OpenSTA alone gave the same slacks as OpenROAD's timer, and both other timers read the same port delays and reference pins. The 30 new sessions took about 15 minutes as three sessions of one thread side by side.

Up to release 1.1, the tile's shift mode put the mean 0.88 ps earlier at SS than the functional mode (174.62 against 175.50 ps in release 1.0). The cause was not the gates' delay: with ``scan_en`` held at the port, OpenROAD's timer and OpenSTA gave the gated registers no rising clock edge at all, so the mean left them out (section "Clock gates in shift mode" below). With the shift constraints of release 1.1.1 the mean of that mode is the functional one (200.10 ps at SS on release 1.1's tile, as in sign-off's own session).

``make handoff-bad-inputs`` gives the manifest and this check inputs on which they must fail. On run handoff-sdc-1 it gave, shortened::

   bad input: the top's functional constraints sourcing the sign-off helper again
   FAIL .../bad/rls_solver_func.sdc line 41: 'source' reads a file or runs a command ('source /opt/signoff/sdc.tcl')
   bad input: the top's database other than the one signed off (the tile's DEF in its place)
   FAIL rls_solver: the DEF of the handed-off database (.../work/rls_tile_final.def) is not the one that sign-off read (build/rls_solver/final.def, 1d28577cd0cd)
   bad input: the tile's sign-off report with another verdict
   FAIL rls_tile: sign-off verdict FAIL in .../bad/signoff/report.json, not SIGNOFF PASS
   bad input: the top's sign-off report missing
   FAIL rls_solver: no sign-off report .../bad/signoff/missing.json
   bad input: the tile's functional constraints with the output delay 2 ps longer
   FAIL rls_tile func SS sign-off timer outputs setup: -2.082 ps
   bad input: the tile's functional constraints without their reference pin
   FAIL rls_tile func SS sign-off timer inputs setup: +190.541 ps
   bad input: the tile's functional constraints without output delays
   FAIL rls_tile func SS sign-off timer outputs setup: no path in the hand-off session
   bad input: a hand-off session that fails (the tile's SS parasitics missing)
   FAIL rls_tile func: .../handoff_SS/summary.txt is missing (the session failed or did not run)
   every check failed on its bad input

The earlier inputs (a missing Liberty view, an empty SDC view, an abstract without its M9 supply pins and a tile view other than the top's) fail as before. The bad input runs took 6 minutes, most of it in the four tile sessions. Run handoff-sdc-1 built the manifest and ran these bad inputs on the single-file constraints, with ``HANDOFF_SDC_TOLERANCE=1.2``.

Clock gates in shift mode
-------------------------

The kit's clock gate (``ICGx1`` to ``ICGx5``) has three arcs from ``CLK`` to ``GCLK`` in its Liberty: one without a condition, with rising and falling delays, and two with falling delays only, under the conditions ``ENA + !ENA*SE`` and ``!ENA*!SE``. Where case analysis holds ``SE`` at 1, OpenROAD's timer and OpenSTA (3.1.0, as installed) take the first condition as true and then disable the arc without a condition, the only one that rises ("Disabled by constant" in ``report_edges``). The registers behind the gate then see only the clock's falling edge, their rising-edge checks disappear, and neither timer warns: ``check_setup`` lists none of them. The layout tool keeps the arc. Sign-off times the block with its own copy of the kit's sequential Liberty, in which that condition is left out (its run folder, ``liberty/``), so it clocks the gated registers in every mode.

Up to release 1.1 the shift constraints held ``scan_en`` at the port. It reaches every gate's test enable, so in those two timers the shift mode left each gated register unclocked. In release 1.0.1 these were the factor file's registers, whose chain ends were not gated, so the port groups were timed and the hand-off check passed while the gated registers were not timed. Release 1.1 gated the boundary unit, which holds every tile chain's first and last register, and the tile's ``scan_in`` and ``scan_out`` groups lost their paths. ``make timing-report`` ran in the layout tool up to release 1.1, and its reports clocked every register (release 1.0.1's tile report of shift mode at SS measured a latency at all 9,422 registers); it runs in OpenROAD's timer since release 1.1.1. The flat timing runs in OpenSTA, so its shift sessions of releases 1.0.1 and 1.1 did not time the tiles' gated registers.

Since release 1.1.1 the shift constraints of both levels hold ``scan_en`` at the scan flops' select pins instead (``set_case_analysis 1 [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == SE"]``). Every scan flop still selects its scan input, and the gates' test enables stay free, so the timers keep the gate's rising arc and time ``scan_en`` into the test enables as a signal. No path is left out that was timed before.

``make clock-gate-case`` shows the cause on the smallest netlist, one ``ICGx3_ASAP7_75t_L`` and one ``SDFHx1_ASAP7_75t_L`` with ``scan_en`` on both (``scripts/clock_gate_case``), in the three timers with ``scan_en`` held at the port and at the flop's select pin. With ``scan_en`` held at the port, both open timers report::

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 13.10:13.35
     v -> v 14.11:14.34
   CLK -> GCLK combinational
     Disabled by constant
     Condition: !ENA*!SE
     v -> v 14.41:14.63
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 14.11:14.34
   clock arrival at u_register/CLK: (clk v) r ---:--- f 5014.11:5014.34
   setup to u_register/SI:
   No paths found.

and count the register unclocked and three endpoints unconstrained. With ``scan_en`` held at the select pin, both clock the register and count nothing untimed, and the layout tool clocks it either way. The target fails unless the open timers find the register unclocked in the first case, which is the count's bad input, and clocked in the second.

``make chain-ends`` (``flow/common/chain_ends.tcl``) takes the first and last register of each tile chain, on the hand-off netlist with sign-off's parasitics at SS in shift mode, and gives in each timer the clock's arrival at its clock pin, the clock gate on its clock path with the constant on each of the gate's pins, the gate's arcs with what each timer disables, and the worst setup and hold path of the chain's ports, with sign-off's own slack lines for the same ports beside them. The first register of chain 0 on release 1.1's tile, with release 1.1's constraints, in OpenROAD's timer and OpenSTA alike::

   first u_boundary.beta_high[13]$_DFF_P_ (SDFHx1_ASAP7_75t_L): no rising clock edge ((clk v) r ---:--- f 5182.9:5214.5)
     clock gate u_boundary.g_stage[2].u_gate.u_icg (ICGx3_ASAP7_75t_L), pins CLK=free, ENA=free, SE=1, GCLK=free
   setup from scan_in[0]: no path

and with the constraints of release 1.1.1 (the layout tool gives the first line with either)::

   first u_boundary.beta_high[13]$_DFF_P_ (SDFHx1_ASAP7_75t_L): rising edge at 181.8 to 213.7 ps
     clock gate u_boundary.g_stage[2].u_gate.u_icg (ICGx3_ASAP7_75t_L), pins CLK=free, ENA=free, SE=free, GCLK=free
   setup from scan_in[0]: slack 3812.1 ps at u_boundary.beta_high[13]$_DFF_P_/SI
   hold from scan_in[0]: slack 47.3 ps at u_boundary.beta_high[13]$_DFF_P_/SI

against sign-off's ``slack max setup 0 3.812053 u_boundary.beta_high[13]$_DFF_P_/SI scan_in[0]`` and ``slack min hold 0 0.047294``. The setup and hold slacks of all four chains' ports, sixteen figures, equal sign-off's to 0.1 ps in both open timers. The release record of 1.1.1 lists every chain.

Untimed counts
--------------

Every timing session of the project counts what it leaves untimed (``flow/common/untimed_counts.tcl``): the register clock pins that no rising clock edge reaches, and the timer's endpoints that have neither a setup nor a hold check. The endpoints come in four kinds. Held endpoints are pins that case analysis holds at a constant. Blocked endpoints are pins from which no path goes on because every load, or every arc of the pin's cell from it, is held or disabled by case analysis; in shift mode these are the outputs of the scan enable tree's last buffers, whose loads are all select pins held at 1 (1,008 in the tile, 122 at the top), and in capture mode at the top the two reset bypass multiplexers' synchronizer inputs, which ``scan_mode`` at 1 deselects. Unread endpoints are input ports that drive nothing, which the layout tool alone counts as endpoints: the four AXI address bits below the word, ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]``, in the top's functional mode, which the top's sign-off configuration lists as unread inputs. The rest are unconstrained. Each session lists every such pin with its kind and cell in ``untimed.txt`` beside its summary.

The hand-off's sessions count in OpenROAD's timer and in OpenSTA, each on the project's constraints and on the hand-off files at SS and FF, and in the layout tool on the hand-off files at SS; ``make timing-report`` counts once more in OpenROAD's timer on the project's constraints. ``scripts/timing_summary.py`` gathers all of them, per level, mode, corner, timer and set of constraints, into ``build/reports/timing/untimed_counts.csv``, with the reason of each nonzero count, and fails where an unclocked or unconstrained count is not zero and has no reason given, where an unread port is not one of those four, where a session lacks a count, or where a session counts no register or no endpoint. ``make timing-report-bad-inputs`` shows it failing on a tile shift report whose summary says 6,513 unclocked register clock pins and on a top report without its count of unconstrained endpoints. The flat timing counts in the same way and fails on an unclocked register or an unconstrained endpoint; ``make flat-timing-bad-inputs`` runs the top's shift constraints with ``scan_en`` held at the port again, on which it must fail.

Limits of the checks
--------------------

The scan simulation has no delays (specify blocks are off), so it checks connectivity and shift order, not shift timing, which sign-off's ``shift`` mode covers. At the top the tiles run as the netlist of the tile's latest stage, which need not be the one whose abstract the top was placed with. The four-state run is on RTL, where an unknown ``if`` condition takes the ``else`` branch, so it can miss an X that a gate-level run would show. Capture traffic, window accesses, snapshots and interrupts are not exercised in it. The SLVT count follows the cell names of the ASAP7 libraries and counts instances, not area. The hand-off constraints are compared at SS and FF only, and the TT file is written the same way but not timed against the project's.
