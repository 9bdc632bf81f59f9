# Tartan-RLS

Tartan-RLS is the transmit-predistortion adaptation solver of a 1.6T coherent DSP. It takes aligned reference and feedback captures from the chip's eight DAC lanes, solves each lane's 20 predistortion taps (two interleaved DAC phases, 10 taps each) by inverse QR-RLS, and returns them to the lane predistorters. Software controls it through an AXI4-Lite slave with an interrupt, and keeps snapshots of every lane's factors and taps for a warm restart after a DAC retrain.

The block is one ASAP7 partition at 1.05 GHz (SS, 0.63 V, 100 C): a top level `rls_solver` with eight instances of one hardened tile `rls_tile`, eight capture SRAMs and two snapshot SRAMs (all `fakeram_256x64`).

![Placed top level](doc/images/rls_solver_placed.png)

**Status: not signed off.** Both levels are synthesized and placed at full size with their power grids, scan chains and clock gates; the tile is routed to GDS. The open items are listed in `signoff/pending` and below.

## Targets and results

Figures name the run in `runs/runs.csv` (or the check) that made them and the commit it ran on. Figures that rest on the SRAMs' typical-only timing view are estimates.

| target | limit | tile | top | run, commit |
|---|---|---|---|---|
| clock, func, SS | 952 ps, WNS >= 0 | +28.1 ps routed | -67.9 ps placed, ideal clocks | tile-route-5 (b4d39fa), top-place-1 (c9ba929) |
| hold, SS and FF | >= 0 | +8.7 ps routed | +29.4 ps placed | tile-route-5, top-place-1 |
| update period | at most 59 cycles | 59 (tile bench) | 59 (`FIGURE update_cycles`) | sign-off bench check |
| cells | planned 37,000 (tile), 30,000 (top) | 48,131 routed | 23,113 placed | tile-route-5, top-place-1 |
| tile utilization | 68% | 66.3% routed | | tile-route-5 |
| channels between tiles | at most 12 um | | see `doc/floorplan.rst` | `make check-floorplan` |
| SLVT share | at most 28% of cells | 13.2% | 7.0% (12.9% whole block) | `make check-slvt` |
| static IR drop at workload power | tile 0.5%, top 1.9% | not run yet | 4.6% VDD, 4.2% VSS (estimate at placement, default activity) | top-ir-1 |
| router DRC | 0 | 0 | not routed | tile-route-5 |

## Building

The project needs the installed tools named in `tools/README.rst` (synthesis, layout, simulation and equivalence), OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Yosys, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a level off.

| command | what it does |
|---|---|
| `make model` | the reference model's arithmetic and schedule checks |
| `make sim` | both testbenches, every run, in Verilator |
| `make place-tile`, `make finish-tile`, `make views-tile` | the tile to placement, to GDS, and its abstract and timing views |
| `make place-top` | the top to placement, on the tile's views |
| `make checks` | the project's own scan shift, four-state and SLVT checks |
| `make ci` | the test command: what CI runs on every landing |

`build/` holds every result and is rebuilt from the committed files; it can be a link to a cache folder.

## Documents

The specification is `doc/spec.rst` (with the tile, interface and floorplan chapters), the review of the plan `doc/design_review.rst`, the test plan `doc/verification.rst` and the project's own checks `doc/checks.rst`. `runs/` keeps the table of runs and a record of each run that decided something.
