# Tartan-RLS

Tartan-RLS is the transmit-predistortion adaptation solver of a 1.6T coherent DSP. It takes aligned reference and feedback captures from the chip's eight DAC lanes, solves each lane's 20 predistortion taps (two interleaved DAC phases, 10 taps each) by inverse QR-RLS, and returns them to the lane predistorters. Software controls it through an AXI4-Lite slave with an interrupt, and keeps snapshots of every lane's factors and taps for a warm restart after a DAC retrain.

The block is one ASAP7 partition at 1.05 GHz (SS, 0.63 V, 100 C): a top level `rls_solver` with eight instances of one hardened tile `rls_tile`, eight capture SRAMs and two snapshot SRAMs (all `fakeram_256x64`).

![Routed top level](doc/images/rls_solver_routed.png)

**Status: not signed off.** The tile `rls_tile` gives SIGNOFF PASS (run tile-signoff-3 on commit 9e71fb6). The top level `rls_solver` is routed to GDS with all eight tile instances merged, and its last whole sign-off run (top-signoff-2 on commit b55cd75) passes 27 checks and fails two: the gate-level simulation and the reset crossings. Both, and the project's own targets that are not met or not measured yet, are listed in `signoff/pending`.

## Targets and results

Figures come from the named run in `runs/runs.csv` and the commit it ran on. Figures that rest on the SRAMs' typical-only timing view are estimates.

| target | limit | tile | top | run, commit |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 27 checks | FAIL: gatesim, crossings (listed) | tile-signoff-3 (9e71fb6), top-signoff-2 (b55cd75) |
| setup slack, every mode, SS | >= 0 at 952 ps | +28.1 ps | +11.3 ps | same |
| hold slack, every mode, SS and FF | >= 0 | +8.7 ps | +0.65 ps | same |
| update period | at most 59 cycles | 59 (tile bench) | 59 (`FIGURE update_cycles`) | same |
| static IR drop at workload power | tile 0.5%, top 1.9% | 0.351% VDD, 0.382% VSS | 1.11% a rail | same |
| worst drop per tile instance at 1.25 times peak | 3% | | 1.86% (`u_tile_5`, VSS) | top-signoff-2, `make ir-report` |
| workload power (TT) | | 22.2 mW | 229 mW, tiles included | same |
| router DRC, KLayout DRC, LVS | 0 | 0, pass, pass | 0, pass, pass | same |
| cells after synthesis | estimate 37,000 (tile), 30,000 (top own) | 42,931 | 13,808 | tile-signoff-3, top-signoff-2 |
| tile utilization | 68% | 66.7% | | tile-signoff-3 |
| channels between tiles | at most 12 um | | 10.8 um | floorplan script, Floorplan document |
| SLVT share | at most 28% of cells | 13.2% | 23.1% (14.1% whole block) | `make check-slvt` on the final netlists of those runs |
| lane port register clock latency | 150 ps (clock plan) | | 480 ps mean at SS, not met | top-signoff-2 |
| flat timing and skew across levels | met | not run | not run | |

## Open items

- Gate-level runs of the top stop at time 0 on a tile assertion, because the tile's reset comes from top reset registers that start at random values in those runs.
- Synthesis builds the reset synchronizers' scan bypass with a consensus term that reads the reset pin, so the crossing check sees the reset distribution's first register as a synchronizer's first stage.
- The lane port registers are clocked late (480 ps against 150 ps). Sign-off's port budgets pass because they count from the registers' own mean arrival.
- Flat timing across the hierarchy and the skew report across levels have no scripts yet.
- The RTL is built for two rotators a tile only. The tile is larger than its estimate, and no other rotator count was synthesized.

## Building

The project needs the installed tools named in `tools/README.rst` (synthesis, layout, simulation and equivalence), OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Yosys, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a level off.

| command | what it does |
|---|---|
| `make model` | the reference model's arithmetic and schedule checks |
| `make sim` | both testbenches, every run, in Verilator |
| `make place-tile`, `make finish-tile`, `make views-tile` | the tile to placement, to GDS, and its abstract and timing views |
| `make finish-top` | the top to GDS with the tiles merged, on the tile's views |
| `make signoff` | both levels from their sources to GDS, the sign-off command on each, the own checks and the per-instance drop report |
| `make checks` | the project's own scan shift, four-state and SLVT checks |
| `make ci` | the test command: what CI runs on every landing |

`build/` holds every result and is rebuilt from the committed files; it can be a link to a cache folder.

## Documents

The specification is `doc/spec.rst` (with the tile, interface and floorplan chapters), the review of the plan `doc/design_review.rst`, the test plan `doc/verification.rst` and the project's own checks `doc/checks.rst`. `runs/` keeps the table of runs and a record of each run that decided something.
