# Tartan-RLS

Tartan-RLS is the transmit-predistortion adaptation solver of a 1.6T coherent DSP. It takes aligned reference and feedback captures from the chip's eight DAC lanes, solves each lane's 20 predistortion taps (two interleaved DAC phases, 10 taps each) by inverse QR-RLS, and returns them to the lane predistorters. Software controls it through an AXI4-Lite slave with an interrupt, and keeps snapshots of every lane's factors and taps for a warm restart after a DAC retrain.

The block is one ASAP7 partition at 1.05 GHz (SS, 0.63 V, 100 C): a top level `rls_solver` with eight instances of one hardened tile `rls_tile`, eight capture SRAMs and two snapshot SRAMs (all `fakeram_256x64`).

![Routed top level](doc/images/rls_solver_routed.png)

**Status: both levels give SIGNOFF PASS, and the project's own skew check across levels still misses.** The tile `rls_tile` passes in run tile-signoff-4 (commit 51aaf64) and the top `rls_solver`, with all eight tile instances merged into its GDS, in run top-signoff-3 (commit 9ea332c). The design is not signed off as a whole, because the project's check of clock skew across the levels finds 13 tile interface register pairs 30 to 33.2 ps apart against 30 ps. That miss and the project's other unmet targets are listed in `signoff/pending`.

The RTL is frozen at commit 8bdc97e (`runs/rtl-freeze.rst`).

## Targets and results

Figures come from the named run in `runs/runs.csv` and the commit it ran on. Figures that rest on the SRAMs' typical-only timing view are estimates.

| target | limit | tile | top | run, commit |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 26 checks | PASS, 29 checks | tile-signoff-4 (51aaf64), top-signoff-3 (9ea332c) |
| setup slack, every mode, SS | >= 0 at 952 ps | +28.1 ps | +7.3 ps | same |
| hold slack, every mode, SS and FF | >= 0 | +8.7 ps | +1.7 ps | same |
| update period | at most 59 cycles | 59 (tile bench) | 59 (`FIGURE update_cycles`) | same |
| static IR drop at workload power | tile 0.5%, top 1.9% | 0.351% VDD, 0.382% VSS | 1.11% on each rail | same |
| worst drop per tile instance at 1.25 times peak | 3% | | 1.86% (`u_tile_5`, VSS) | top-signoff-3, `make ir-report` |
| workload power (TT) | | 22.2 mW | 229 mW, tiles included | same |
| router DRC, KLayout DRC, LVS | 0 | 0, pass, pass | 0, pass, pass | same |
| coverage, lines and branches | 90% | 99.0%, 98.8% | 99.5%, 99.1% | same |
| mutants caught, all and control | 85%, 70% | 100%, 90% | 93%, 90% | same |
| cells after synthesis | estimate 37,000 (tile), 30,000 (top own) | 42,931 | 13,699 | same |
| tile utilization | 68% | 66.7% | | tile-signoff-4 |
| channels between tiles | at most 12 um | | 10.8 um | floorplan script, Floorplan document |
| SLVT share | at most 28% of cells | 13.2% | 18.7% (13.7% whole block) | `make check-slvt` on the final netlists (top-route-4) |
| flat timing across the hierarchy, every mode, SS and FF | >= 0 | | setup +7.6 ps, hold +4.6 ps | flat-timing-3 (769baf1) |
| skew of tile interface and crossing register pairs | at most 30 ps | | 13 of 2,240 tile pairs over, worst 33.2 ps at SS; crossings within | flat-timing-3 (769baf1) |
| lane port register clock latency | 150 ps (clock plan) | | 526 ps mean at SS, not met | top-route-4 (769baf1) |

The outlines are: tile die 140.4 x 86.4 um (core 138.24 x 84.24 um), top die 606.096 x 303.21 um (core 603.936 x 301.05 um).

## Open items

These are listed in `signoff/pending` with their figures.

- Thirteen register pairs across the tile boundaries are 30 to 33.2 ps apart at SS, at the ends of each tile's own clock spread of about 45 ps. Flat timing of the same layout meets every path.
- The lane port registers are clocked late (526 ps against the 150 ps of the clock plan). Sign-off's port budgets pass because they count from the registers' own mean arrival, and an early branch would fail its port-register skew check.
- The RTL is built for two rotators a tile only. The tile is larger than its estimate, and no other rotator count was synthesized.
- The margins are thin: sign-off reads setup at +7.3 ps and hold at +1.7 ps on the lane capture inputs, whose window between SS setup and FF hold is narrow because of the 5% OCV on about 500 ps of clock latency.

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
