timer-compare-1: the tile's setup in the layout tool's timer and in OpenSTA
===========================================================================

``make timing-report`` reads sign-off's parasitics in the layout tool's timer and puts the tile's worst setup slack at SS at +7.3 ps, where sign-off gives +19.7 ps (run release-1.0.1). This run times both figures on the same files. It ran ``make timer-compare`` at commit d91587d on the release 1.0.1 build (commit 661f83c), with four threads, reading sign-off's netlist (``layout/final.v``) and SS extraction of the tile and the project's functional constraints, which are unchanged since the release. Four sessions were run: the layout tool's timer with its defaults, to find its worst path, then OpenSTA with that path, then the layout tool's timer again with both worst paths, with its defaults and with its added delay for gate inputs that switch together turned off. The sessions read the kit's SS libraries. Sign-off reads its own copies of the sequential libraries, which differ only in the conditions of the clock gates' arcs, and no clock gate lies on either path. OpenSTA's worst path gives sign-off's figure (19.6542 ps against 19.654 ps in sign-off's report).

Cause
-----

The two figures come from two different paths. The layout tool's worst path runs through the carry chain of the first rotator, from ``sine_gain_low[12]`` to ``sine_gain[44]``. Sign-off's worst path runs in the boundary unit, from ``estimate_square[3]`` to ``first_low[18]``.

.. list-table:: Setup slack at SS, func mode (ps)
   :header-rows: 1

   * - path
     - OpenSTA
     - layout tool's timer
     - layout tool's timer, table delays
   * - ``g_rotator[0].u_rotator.sine_gain[44]``, the layout tool's worst
     - +45.80
     - +7.28
     - +45.76
   * - ``u_boundary.first_low[18]``, sign-off's worst
     - +19.65
     - +19.47
     - +19.66

On the rotator path the two timers part at three gates of the carry chain. The layout tool's timer takes two inputs of each of these gates to switch together and adds a delay that the Liberty tables do not hold. With that delay turned off, its three arcs come within 0.001 ps of OpenSTA's:

.. code-block:: text

   part     pin             cell                 edge  layout tool  open timer  difference  table delays
   launch   clk             in                   ^         11.9833     15.5920     -3.6087       11.9833
   launch   clkbuf_0_clk/A  BUFx12f_ASAP7_75t_L  ^          3.5896      0.0000     +3.5896        3.5896
   data     _66318_/Y       MAJx2_ASAP7_75t_SL   v         40.1912     28.1478    +12.0434       28.1484
   data     _66319_/CON     FAx1_ASAP7_75t_L     ^         38.8480     25.6730    +13.1750       25.6738
   data     _66320_/Y       INVx1_ASAP7_75t_SL   v         15.8792     15.7051     +0.1741       15.7053
   data     _66321_/CON     FAx1_ASAP7_75t_L     ^         43.3239     30.4006    +12.9233       30.4003
   data     _66323_/Y       XOR2x2_ASAP7_75t_SL  ^         23.4025     23.2764     +0.1261       23.2764
   capture  clk             in                   ^         10.0197     12.8817     -2.8620       10.0197
   capture  clkbuf_0_clk/A  BUFx12f_ASAP7_75t_L  ^          2.8510      0.0000     +2.8510        2.8510
   all other arcs, each under 0.1 ps: +0.0862 in sum
   clock reconvergence pessimism: 7.1921 against 7.2084 (-0.0163)
   library setup time: -31.4947 against -31.4757 (-0.0190)
   arrival: 1051.1919 against 1012.7012 (+38.4907)
   slack: 7.2837 against 45.8022 (-38.5185)

The delays include the 5% late derate. The two gates after the full adders take 0.17 and 0.13 ps more from the slower input slew. The clock port's wire delay is shown at the first tree buffer's input by the layout tool's timer and at the port by OpenSTA, and the two rows add up to the same within 0.02 ps at launch and capture.

Agreement over the tile
-----------------------

.. list-table:: Endpoints under 100 ps of setup slack in either session, against OpenSTA
   :header-rows: 1

   * - session
     - endpoints
     - largest difference
     - more than 1 ps lower
     - more than 10 ps lower
   * - layout tool's timer
     - 901
     - -68.70 ps (``u_tap_update.result[46]``)
     - 254
     - 27
   * - layout tool's timer, table delays
     - 889
     - -0.19 ps (``g_rotator[0].u_rotator.cos_gain_low[16]``)
     - 0
     - 0

Sign-off's +19.7 ps is therefore the tile's figure. It comes from the kit's Liberty tables with 5% OCV on sign-off's extraction, and OpenSTA gives it from sign-off's netlist, sign-off's extraction (the same file as the hand-off's SS parasitics) and the project's constraints. The layout tool's +7.3 ps reads the same layout with a delay term of its own and also meets. A timer that adds such a term can read internal paths of this release up to 68.7 ps lower than sign-off. The integration notes (section Views) give the layout tool's figure beside sign-off's as another path, and nothing in the flow was changed by this run.

Bad inputs
----------

``make timer-compare`` with a sign-off folder that has no parasitics stopped at the first session (``STA-1640``, make exit 2). ``make timer-compare-bad-inputs`` failed the comparison on a session with missing parasitics, on a path that one session does not find, on a path report without its slack line and on a summary cut short, each with its own message.

Not compared
------------

Only setup at SS in func mode on the tile was compared. The FF and TT corners, hold, the capture and shift modes and the top were not run. ``make timing-report`` also gives +7.3 ps in capture mode at SS, which is likely the same path but was not timed here. Which gates get the added delay, and by what rule, was not determined. The hand-off netlist and SDC views were not read in these sessions.
