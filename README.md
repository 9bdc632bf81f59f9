# Tartan-RLS

Tartan-RLS is the transmit-predistortion adaptation solver of a 1.6T coherent DSP. It takes aligned reference and feedback captures from the chip's eight DAC lanes, solves each lane's 20 predistortion taps (two interleaved DAC phases, 10 taps each) by inverse QR-RLS, and returns them to the lane predistorters. Software controls it through an AXI4-Lite slave with an interrupt, and keeps snapshots of every lane's factors and taps for a warm restart after a DAC retrain.

The block is one ASAP7 partition at 1.05 GHz (SS, 0.63 V, 100 C): a top level `rls_solver` with eight instances of one hardened tile `rls_tile`, eight capture SRAMs and two snapshot SRAMs (all `fakeram_256x64`).

![Routed top level](doc/images/rls_solver_routed.png)

**Status: not signed off.** Both levels are laid out on the outlines of the specification's limits, and no `make signoff` run has been made on them yet. The tile `rls_tile` (layout of run tile-route-8) gives SIGNOFF PASS in a whole run with `--record` (tile-signoff-6 on commit c9b3938: 27 checks passed, workload power 22.8 mW), and its figures in `runs/signoff.csv` are now those of the new outline. The top `rls_solver` (run top-route-14, commit a1d1e20) has been through the flow, the router's DRC, the project's flat timing and skew check across levels, which now passes in the functional mode, and the sign-off command's slack, electrical and clocks groups (run top-timing-14), but not through a whole sign-off run. The last levels signed off were those of the old, larger outlines (tile-signoff-4 at commit 51aaf64 and top-signoff-3 at commit 9ea332c), which the current limits no longer allow. The open items are listed in `signoff/pending` and below.

The RTL is frozen at commit 8bdc97e (`runs/rtl-freeze.rst`).

## Targets and results

Figures come from the named run in `runs/runs.csv` and the commit it ran on. Figures that rest on the SRAMs' typical-only timing view are estimates. The flow's figures are read with both corners loaded, and flat timing's in OpenSTA on both levels' netlists and wires.

| target | limit | tile | top | run, commit |
|---|---|---|---|---|
| die area | tile at most 11,900 um2, top at most 145,000 um2 | 11,841 um2 (121.824 x 97.2 um) | 141,690 um2 (532.224 x 266.22 um) | tile-route-8 (fc01ebb), top-route-14 (a1d1e20) |
| sign-off verdict | SIGNOFF PASS | PASS, 27 checks | timing groups only: slack, electrical and clocks pass (97 items) | tile-signoff-6 (c9b3938), top-timing-14 (a1d1e20) |
| setup slack, every mode, SS | >= 0 at 952 ps | +19.7 ps (sign-off) | +17.5 ps (sign-off) | tile-signoff-6 (c9b3938), top-timing-14 (a1d1e20) |
| hold slack, every mode, SS and FF | >= 0 | +8.0 ps (sign-off) | +7.9 ps (sign-off) | tile-signoff-6 (c9b3938), top-timing-14 (a1d1e20) |
| router DRC | 0 | 0 | 0 | tile-route-8, top-route-14 |
| tile utilization | 67 to 69% by routed cells | 68.5% | | tile-route-8, `make check-floorplan` |
| channels between tiles | at most 12 um | | 7.776 and 10.8 um | top-route-14, `make check-floorplan` |
| static IR drop of the tile on the top's landings | 0.5% | 0.341% (2.39 mV) | | tile-ir-1 (fc01ebb) |
| update period | at most 59 cycles | 59 (tile bench) | 59 (`FIGURE update_cycles`) | tile-function in CI |
| coverage, lines and branches (RTL) | 90% | 99.0%, 98.8% | 99.5%, 99.1% | tile-signoff-4 (51aaf64), top-signoff-3 (9ea332c) |
| mutants caught, all and control | 85%, 70% | 100%, 90% | 93%, 90% | same |
| cells after synthesis | tile 42,931 and top 13,699 at RTL freeze (specification, Size) | 42,931 | 13,699 | tile-synth, top-synth at 8bdc97e |
| flat timing across the hierarchy, SS and FF | >= 0 | | setup +13.7 ps at SS, hold +7.9 ps at FF, functional mode | flat-timing-11 (a1d1e20) |
| skew of tile interface and crossing register pairs | at most 30 ps | | every pair within 30 ps: tile pairs within 14.9 ps at SS and 19.5 ps at FF, crossings within 17.1 ps, functional mode | flat-timing-11 (a1d1e20) |
| lane port register clock latency, SS | 150 ps (clock plan) | | 365.9 to 385.6 ps, mean 373.0 | top-route-14, `make clock-report-top` |

## Open items

These are listed in `signoff/pending` with their figures, or are work not yet run.

- No `make signoff` run on the new outlines: the top has not been through a whole sign-off run, the top's figures in `runs/signoff.csv` are still those of the old outline, and the hand-off views, timing reports in every mode and the drop maps have not been built from a signed-off run.
- Flat timing and the skew across levels ran in the functional mode only on the current layout (flat-timing-11). The capture and shift modes were not run on it.
- The lane port registers are clocked at 373 ps mean at SS against the 150 ps of the clock plan. Sign-off's port budgets count from the block's mean arrival, so an early branch would break them, and the integration notes give the chip-side cost of balancing to this delay.
- Two tile and four top mutants survive the sign-off mutant check. Planted by hand (`make mutant-kills`), the stall state of the sequencer is killed at the tile's ports by the tile bench, and bit 13 of an update counter by the top's soak run (about 130 s, so it runs in `make sim-top` and not in the sign-off bench, whose runs must fit in 40 s). The other four, and the stall state at the top, are not killed, and the equivalence proofs of the tile mutants at the tile's ports ended without an answer (`make mutant-proofs`), so they stay open.

## Building

The project needs the installed tools named in `tools/README.rst` (synthesis, layout, simulation and equivalence), OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Yosys, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a level off.

| command | what it does |
|---|---|
| `make model` | the reference model's arithmetic and schedule checks |
| `make sim` | both testbenches, every run, in Verilator |
| `make place-tile`, `make finish-tile`, `make views-tile` | the tile to placement, to GDS, and its abstract and timing views |
| `make finish-top` | the top to GDS with the tiles merged, on the tile's views |
| `make signoff` | both levels from their sources to GDS, the sign-off command on each, the own checks, the per-instance drop report, flat timing and the skew across levels |
| `make checks` | the project's own scan shift, four-state and SLVT checks |
| `make ci` | the test command: what CI runs on every landing |

`build/` holds every result and is rebuilt from the committed files; it can be a link to a cache folder.

## Documents

The specification is `doc/spec.rst` (with the tile, interface and floorplan chapters), the review of the plan `doc/design_review.rst`, the test plan `doc/verification.rst` and the project's own checks `doc/checks.rst`. `runs/` keeps the table of runs and a record of each run that decided something. The layout pictures and the drop maps at 1.25 times peak (`rls_tile_ir_*.png`, `rls_solver_ir_*.png`, drawn by `make ir-report`) are in `doc/images/`.
