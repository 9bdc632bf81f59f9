# Tartan-RLS

Tartan-RLS is the transmit-predistortion adaptation solver of a 1.6T coherent DSP. It takes aligned reference and feedback captures from the chip's eight DAC lanes, solves each lane's 20 predistortion taps (two interleaved DAC phases, 10 taps each) by inverse QR-RLS, and returns them to the lane predistorters. Software controls it through an AXI4-Lite slave with an interrupt, and keeps snapshots of every lane's factors and taps for a warm restart after a DAC retrain.

The block is one ASAP7 partition at 1.05 GHz (SS, 0.63 V, 100 C): a top level `rls_solver` with eight instances of one hardened tile `rls_tile`, eight capture SRAMs and two snapshot SRAMs (all `fakeram_256x64`).

![Routed top level](doc/images/rls_solver_routed.png)

**Status: signed off, release 1.0.1 (commit 661f83c, hand-off from commit cbbcdcd).** `make finish-top` and then `make signoff` in a clean checkout beside the locked limits, with an empty build folder, gave SIGNOFF PASS at both levels, `rls_tile` with 27 checks passed and `rls_solver` with 29, the lock check passing in the run, and every project script passed: scan shift through all 4 tile and 36 top chains, four-state control outputs, SLVT share, the drop of every tile instance at 1.25 times peak, flat timing in every mode at SS and FF and the skew across levels (run release-1.0.1, `runs/release-1.0.1.rst`). `signoff run --release` gave SIGNOFF PASS at `rls_tile` (28 checks, the record among them) and failed at `rls_solver` in its levels and record checks, because it was started before any run of the tile had passed and so counted the tiles without their power; started again after the tile's runs, it gave SIGNOFF PASS with 30 checks passed (`runs/release-1.0.1.rst`). The hand-off views were then written from the same signed-off databases (`make handoff`, which lays nothing out), with sign-off's own parasitics and constraints that load without the sign-off command. One item stays open in `signoff/pending`, the lane port registers' clock latency, listed below with its figures; it is a project key, which sign-off does not judge.

The RTL is frozen at commit 8bdc97e (`runs/rtl-freeze.rst`).

## Targets and results

Figures come from run release-1.0.1 at commit 661f83c unless another run is named (`runs/runs.csv`). Figures that rest on the SRAMs' typical-only timing view are estimates. Flat timing is read in OpenSTA on both levels' netlists and wires.

| target | limit | tile | top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 27 checks | PASS, 29 checks | release-1.0.1 |
| release bars (`--release`) | SIGNOFF PASS | PASS, 28 checks | first run FAIL (levels, record: started before the tile's runs), second run PASS, 30 checks | release-1.0.1 |
| die area | tile at most 11,900 um2, top at most 145,000 um2 | 11,841 um2 (121.824 x 97.2 um) | 141,689 um2 (532.224 x 266.22 um) | release-1.0.1 |
| setup slack, every mode, SS | >= 0 at 952 ps | +19.7 ps | +17.5 ps | release-1.0.1 |
| hold slack, every mode, SS and FF | >= 0 | +8.0 ps | +7.6 ps | release-1.0.1 |
| flat timing across the hierarchy, every mode, SS and FF | >= 0 | | setup +13.7 ps at SS, hold +7.9 ps at FF | release-1.0.1 |
| skew of tile interface and crossing register pairs | at most 30 ps | | tile pairs within 15.0 ps at SS and 19.5 ps at FF, crossings within 16.8 ps | release-1.0.1 |
| static IR drop at 1.25 times peak | 3% per rail | 0.37% VDD, 0.43% VSS (own) | worst instance 1.96% (`u_tile_3`, VSS) | release-1.0.1 |
| power at workload, TT | | 22.8 mW | 234.8 mW, tiles included | release-1.0.1 |
| router DRC and the kit's rules | 0 | 0 | 0 | release-1.0.1 |
| tile utilization | 67 to 69% by routed cells | 68.5% | | tile-route-8, `make check-floorplan` |
| channels between tiles | at most 12 um | | 7.776 and 10.8 um | top-route-14, `make check-floorplan` |
| update period | at most 59 cycles | 59 (tile bench) | 59 (`FIGURE update_cycles`) | release-1.0.1 |
| coverage, lines and branches (RTL) | 90% | 99.0%, 98.8% | 99.5%, 99.1% | release-1.0.1 |
| mutants caught, all and control | 85%, 70% | 100%, 90% | 93%, 90% | release-1.0.1 |
| scan chains shifting | every chain | 4 of 4 | 36 of 36 | release-1.0.1 |
| SLVT share of cells | at most 28% | 11.3% | 12.3% for the block | release-1.0.1 |
| cells after synthesis | tile 42,931 and top 13,699 at RTL freeze (specification, Size) | 42,931 | 13,699 | release-1.0.1 |
| lane port register clock latency, SS | 150 ps (clock plan) | | 366.0 to 385.3 ps, mean 373.0 | release-1.0.1, `make clock-report-top` |
| SRAM clock pins, SS | at their registers' mean (review finding F3) | | six within 3.6 ps of their registers, four 26 to 70 ps late as scheduled skew (371.0 to 445.9 ps) | release-1.0.1, `make clock-report-top` |
| hand-off constraints against the project's, every port group, SS and FF | within 0.5 ps | equal to 0.001 ps | equal to 0.001 ps | release-1.0.1, `make handoff` |

The tile of release-1.0.1 is that of run tile-route-8, with the same DEF checksum, and the top is that of run top-sramclock-1, the clock ECO that brings each SRAM to its registers.

## Open items

- `lane_port_clock_latency` (`signoff/pending`): the lane port registers are clocked at 366.0 / 373.0 / 385.3 ps (min / mean / max) at SS and 215.5 / 224.8 / 239.2 ps at FF, against the 150 ps of the clock plan. Sign-off's port budgets count from the block's mean arrival, so an early branch would break them, and the chip must balance its lane DSP to this delay, at a cost of about 37 ps of OCV at SS that the integration notes give.
- Two tile and four top mutants survive the sign-off mutant check, within its limits. Planted by hand (`make mutant-kills`), the stall state of the sequencer is killed at the tile's ports by the tile bench, and bit 13 of an update counter by the top's soak run (about 130 s, so it runs in `make sim-top` and not in the sign-off bench, whose runs must fit in 40 s). The other four, and the stall state at the top, are not killed, and the equivalence proofs of the tile mutants at the tile's ports ended without an answer (`make mutant-proofs`), so they stay open.
- Four SRAMs (`u_cap_ram_3`, `u_cap_ram_5`, `u_cap_ram_6`, `u_snap_ram_1`) are clocked 26 to 70 ps after their registers' mean at SS, because the tree stage hangs them from a register leaf or above the latest registers and the clock ECO can only add delay. Their write paths use that skew (+39.0 to +43.7 ps of setup with it, -29.3 to +17.6 ps without it, run top-sramclock-1). A change at the tree stage was tried twice and lost setup, and the hold buffers on SRAM inputs stay at 1,102 (1,078 in release 1.0). The SRAM paths rest on the typical-only model.
- The middle tile columns drop more than the outer ones (VSS 1.77 to 1.96% against 1.39 to 1.48% at 1.25 times peak), because the top's sign-off run draws each instance's current through the tile's strap midpoints on its centre line, which passes 14.8 um from a bump column in columns 1 and 2 and 5.6 um in columns 0 and 3 (run top-ir-4). The project's estimate with the current where the cells are shows no column spread. The grid and bumps are kept as in release 1.0, since the candidates that keep the 50 um bump array narrowed the worst instance only from 1.95% to 1.74% in the estimate.
- `make timing-report` times the hand-off files in the layout tool's timer, which reads the tile's worst internal path at +7.3 ps at SS against sign-off's +19.7 ps on the same parasitics. On the hand-off files, OpenSTA and OpenROAD's timer give each port group the slack of the project's constraints to 0.001 ps; the internal paths were not compared in them.
- Release 1.1 (power at most 211 mW for the block and 20.5 mW for the tile) is not built. The breakdown (`runs/release-1.0-power.rst`), the review of clock gating in the tile and at the SRAMs (`doc/design_review.rst`, rows P1 to P15) and a first attempt at placement (`runs/power-attempt-1.rst`, about 19.75 mW a tile but 13.83% SLVT against 12.3%) are the start of it.

## Building

The project needs the installed tools named in `tools/README.rst` (synthesis, layout, simulation and equivalence), OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Yosys, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a level off.

| command | what it does |
|---|---|
| `make model` | the reference model's arithmetic and schedule checks |
| `make sim` | both testbenches, every run, in Verilator |
| `make place-tile`, `make finish-tile`, `make views-tile` | the tile to placement, to GDS, and its abstract and timing views |
| `make finish-top` | the top to GDS with the tiles merged, on the tile's views |
| `make signoff` | both levels from their sources to GDS, the sign-off command on each, the own checks, the per-instance drop report, flat timing and the skew across levels (`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`) |
| `make handoff` | the hand-off views of both levels and their manifest under `build/handoff` |
| `make timing-report` | timing of each level in every mode at SS and FF, under `build/reports/timing` |
| `make ir-report` | the drop of every tile instance and the tile's units, and the drop maps, from the sign-off IR runs |
| `make checks` | the project's own scan shift, four-state and SLVT checks |
| `make power-breakdown` | the sign-off power of both levels by group and by unit, with each unit's registers, clock-gated share and load rate (`runs/release-1.0-power.rst`) |
| `make ci` | the test command: what CI runs on every landing |

`build/` holds every result and is rebuilt from the committed files; it can be a link to a cache folder.

## Documents

The specification is `doc/spec.rst` (with the tile, interface and floorplan chapters), the integration notes `doc/integration.rst`, the review of the plan `doc/design_review.rst`, the test plan `doc/verification.rst` and the project's own checks `doc/checks.rst`. `runs/` keeps the table of runs and a record of each run that decided something. The layout pictures and the drop maps at 1.25 times peak (`rls_tile_ir_*.png`, `rls_solver_ir_*.png`, drawn by `make ir-report`) are in `doc/images/`.
