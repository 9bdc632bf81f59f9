Run mutant-f1: the AXI phase flop fault and the timed CAPTURE event
===================================================================

Commit 335b686: the top bench's ``workload`` run times the ``CAPTURE`` event of lane 0 (first frame) and lane 1 (second frame) on ``irq``, each with its bit alone enabled, and ``scripts/mutants/plant.py`` plants F1, the AXI domain's phase flop (``axi_tick`` in ``rls_regs``) held in reset while the AXI reset is released. The RTL is release 1.3's, unchanged, so no layout or sign-off figure of release 1.3 moves. The runs used the working folder of that commit with ``build/`` empty at the start.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - command
     - wall time
     - result
   * - ``make sim-top``
     - 241 s
     - 13 of 13 runs pass (soak 157 s). ``workload``: ``irq`` 7 ``clk`` cycles after lane 0's word 255 appears at an edge between two ``axi_clk`` edges, 6 after lane 1's at a coinciding edge, as the interface specification gives (4 or 5 to the bit, 2 more to ``irq``); ``FIGURE update_cycles 59.0``
   * - ``workload``, ``+verilator+seed+2`` to ``+6``
     - 10 s each
     - pass, 7 and 6 cycles in each
   * - ``workload`` in the four-state simulator, as ``make sim-four-state`` runs it, seeds 1 and 2; F1 with seed 1
     - 7 s each
     - the RTL passes with 7 and 6 cycles; F1 fails (lane 0 at 5 cycles)
   * - ``make mutant-kill-F1``
     - 9.5 s for the run, after an 8 to 16 minute bench build
     - killed: "lane 0: irq rose 5 clk cycles after word 255 at an intermediate clk edge, expected 7"
   * - the other eleven runs of the sign-off list on F1's bench, side by side
     - 10 s together
     - all pass, so ``workload`` alone shows F1
   * - ``signoff run signoff/rls_solver.toml --only lock,design,bench,coverage,mutants -j 8``
     - 840 s
     - SIGNOFF PARTIAL, as ``--only`` gives; lock, design, bench (16 of 16 items), coverage (99.6% lines, 99.3% branches) and mutants (28 of 30, 93.3%; 18 of 20 control, 90%) pass. The four survivors are of the kinds listed for release 1.3 in ``doc/verification.rst`` (a rotator's mode bit, the sequencer's window position bit, a held reset of its wait for a word, bit 13 of a lane's update counter); the draw holds no mutant of ``axi_tick``

Open: event latency is timed at ``clk`` precision only for ``CAPTURE``; ``FRAME``, ``SATURATION`` and ``SNAPSHOT`` latencies are not timed at the pins (``doc/verification.rst``, Limits of the benches).

CI: ``.ci/run`` with an empty ``HOME`` on a clean clone of commit bd28966, which adds this record's first form and the documents to 335b686, passed 18 of 18 steps in 21 minutes (the top's bench, coverage and mutant step in 586 s).
