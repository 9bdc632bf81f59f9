# Tartan-RLS

Tartan-RLS is the transmit-predistortion adaptation solver of a 1.6T coherent DSP. It takes aligned reference and feedback captures from the chip's eight DAC lanes, solves each lane's 20 predistortion taps (two interleaved DAC phases, 10 taps each) by inverse QR-RLS, and returns them to the lane predistorters. Software controls it through an AXI4-Lite slave with an interrupt, and keeps snapshots of every lane's factors and taps for a warm restart after a DAC retrain.

The block is one ASAP7 partition at 1.05 GHz (SS, 0.63 V, 100 C): a top level `rls_solver` with eight instances of one hardened tile `rls_tile`, eight capture SRAMs and two snapshot SRAMs (all `fakeram_256x64`).

![Routed top level](doc/images/rls_solver_routed.png)

**Status: signed off, release 1.1 (commit 275cf47; sign-off figures recorded at ed79e7f).** `make finish-top` and then `make signoff` in a clean checkout beside the locked limits, with an empty build folder, gave SIGNOFF PASS at both levels, `rls_tile` with 27 checks passed and `rls_solver` with 29, the lock check and each level's power goal passing in the run, and every project script passed: scan shift through all 4 tile and 36 top chains, four-state control outputs, SLVT share, the drop of every tile instance at 1.25 times peak, flat timing in every mode at SS and FF and the skew across levels. `signoff run --release` gave SIGNOFF PASS at `rls_tile` (28 checks) and SIGNOFF PASS (30 checks, levels and record among them) at `rls_solver` (run release-1.1, `runs/release-1.1.rst`). Release 1.1 puts the tile's boundary unit and rotators behind clock gates (`runs/rtl-freeze.rst`), which takes the tile from 22.8 to 17.5 mW and the block from 234.8 to 192.5 mW at the workload (goals 20.5 and 211 mW, judged by sign-off in each level's configuration). The lane port registers' clock latency at SS rose by about 18 ps over release 1.0.1 and stays open in `signoff/pending` with its cause; it is a project key, which sign-off does not judge. The hand-off views were written from the signed-off databases, but the hand-off's own constraint check failed on the tile's scan ports in shift mode, which the open timers leave untimed (open items below).

Release 1.0.1 remains available: check out commit 661f83c and run `make finish-top` and `make signoff` in a clean checkout (its hand-off rules are those of commit cbbcdcd, `runs/release-1.0.1.rst`).

The RTL was frozen at commit 8bdc97e and changed for release 1.1 at commits 195e610 and 2107353 (`runs/rtl-freeze.rst`).

## Targets and results

Figures come from run release-1.1 at commit 275cf47 unless another run is named (`runs/runs.csv`); release 1.0.1's are given where they changed. Figures that rest on the SRAMs' typical-only timing view are estimates. Flat timing is read in OpenSTA on both levels' netlists and wires.

| target | limit | tile | top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 27 checks | PASS, 29 checks | release-1.1 |
| release bars (`--release`) | SIGNOFF PASS | PASS, 28 checks | PASS, 30 checks | release-1.1 |
| flat timing across the hierarchy, every mode, SS and FF | >= 0 | | setup +10.8 ps at SS (+13.7), hold +8.1 ps at FF (+7.9) | release-1.1 |
| skew of tile interface and crossing register pairs | at most 30 ps | | tile pairs within 25.7 ps at SS and 26.4 ps at FF, crossings within 16.4 ps | release-1.1 |
| static IR drop at 1.25 times peak | 3% per rail | 0.31% VDD, 0.37% VSS (own) | worst instance 1.55% (`u_tile_3`, VSS; 1.96% in 1.0.1) | release-1.1, `make ir-report` |
| coverage, lines and branches (RTL) | 90% | 98.9%, 98.1% | 99.5%, 99.0% | release-1.1 |
| mutants caught, all and control | 85%, 70% | 100%, 90% | 93%, 90% | release-1.1 |
| die area | tile at most 11,900 um2, top at most 145,000 um2 | 11,841 um2 (121.824 x 97.2 um) | 141,689 um2 (532.224 x 266.22 um) | release-1.1 |
| setup slack, every mode, SS | >= 0 at 952 ps, +10 ps for release 1.1 | +22.5 ps (+19.7 in 1.0.1) | +15.8 ps (+17.5) | release-1.1 |
| hold slack, every mode, SS and FF | >= 0, +5 ps for release 1.1 | +8.7 ps (+8.0) | +6.5 ps (+7.6) | release-1.1 |
| power at workload, TT | tile at most 20.5 mW, block at most 211 mW (goals) | 17.5 mW (22.8) | 192.5 mW, tiles included (234.8) | release-1.1 |
| tile power by group, TT | | register clocking 4.84 (8.22), clock tree 2.90 (4.14), clock gates 0.15 (0.05), register data 3.15 (3.10), logic 6.44 (7.21), leakage 0.060 (0.082) mW | | release-1.1, `make power-breakdown` |
| top power by group, TT | | | tiles 140.35 (182.47), SRAM views 28.26 (28.26), SRAM figure of the limits 15.00 (15.00), register clocking 4.05 (4.07), clock tree 3.28 (3.19), logic 0.18 (0.18), leakage 1.349 (1.522) mW | release-1.1, `make power-breakdown` |
| leakage at SS | | 0.463 mW (0.590) | 1.787 mW of the top's own cells and SRAMs (2.854); 5.5 mW for the block (7.6) | release-1.1, `make power-breakdown` |
| router DRC and the kit's rules | 0 | 0 | 0 | release-1.1 |
| tile utilization | 67 to 69% by routed cells | 67.7% | | release-1.1, `make check-floorplan` |
| channels between tiles | at most 12 um | | 7.776 and 10.8 um | release-1.1, `make check-floorplan` |
| update period | at most 59 cycles | 59 (tile bench) | 59 (`FIGURE update_cycles`) | release-1.1 |
| scan chains shifting | every chain | 4 of 4 | 36 of 36 | release-1.1 |
| SLVT share of cells | at most 28%, and for release 1.1 at most 12.3% for the block | 7.4% (11.3%) | 7.1% for the block (12.3%) | release-1.1 |
| cells after synthesis | tile 42,931 and top 13,699 at RTL freeze (specification, Size) | 41,564 | 13,699 | release-1.1 |
| tile clock insertion, mean arrival at its registers | | 200.1 ps at SS, 117.0 ps at FF (175.5 and 102.9) | | release-1.1, sign-off's clocks figures |
| lane port register clock latency, SS | 150 ps (clock plan); release 1.0.1's 366.0 / 373.0 / 385.3 ps for release 1.1 | | 386.1 / 391.5 / 400.0 ps, missed (`signoff/pending`) | release-1.1, `make clock-report-top` |
| SRAM clock pins, SS | at their registers' mean (review finding F3) | | four within 8.7 ps of their registers, `u_cap_ram_1` 13.2 ps late, five 64 to 68 ps late as scheduled skew (387.7 to 464.4 ps) | release-1.1, `make clock-report-top` |
| hand-off constraints against the project's, every port group, SS and FF | within 0.5 ps | FAIL: 12 groups (`scan_in` and `scan_out` in shift mode) untimed in the open timers on both sides; the rest equal | equal | release-1.1, `make handoff` |

The release's final DEFs are those of the working build that recorded the figures (tile `89cdc0d5`, top `58d58faf`).

## Open items

- `lane_port_clock_latency` (`signoff/pending`): the lane port registers are clocked at 386.1 / 391.5 / 400.0 ps (min / mean / max) at SS and 219.5 / 223.5 / 234.1 ps at FF, against the 150 ps of the clock plan and, for release 1.1, against release 1.0.1's 366.0 / 373.0 / 385.3 ps at SS. The gated tile's interface registers sit about 6.6 ps further behind its clock pin, and the clock ECO brings every tile and top leaf up to the latest tile, whose routed clock pin came 47 ps after the earliest. Sign-off's port budgets count from the block's mean arrival, so an early branch would break them, and the chip must balance its lane DSP to this delay, at a cost of about 39 ps of OCV at SS that the integration notes give.
- Two tile and four top mutants survive the sign-off mutant check of release 1.1, within its limits, the same ones as in release 1.0.1. The tile's draw also held the enable of a boundary stage's clock gate held at 1, which the check set aside, since a gate held open changes only power (verification document). Planted by hand on release 1.0.1's RTL (`make mutant-kills`, not run again on release 1.1), the stall state of the sequencer is killed at the tile's ports by the tile bench, and bit 13 of an update counter by the top's soak run (about 130 s, so it runs in `make sim-top` and not in the sign-off bench, whose runs must fit in 40 s). The other four, and the stall state at the top, are not killed, and the equivalence proofs of the tile mutants at the tile's ports ended without an answer (`make mutant-proofs`), so they stay open. The formal copy of those proofs models only the factor file's gates, and the proofs were not run on release 1.1.
- Five SRAMs (`u_cap_ram_3`, `u_cap_ram_5`, `u_cap_ram_7`, `u_snap_ram_0`, `u_snap_ram_1`) are clocked 64 to 68 ps after their registers' mean at SS, because the tree stage hangs them from a register leaf and the clock ECO can only add delay. Their write paths use that skew. The hold buffers on SRAM inputs are 1,057 (1,102 in release 1.0.1). The SRAM paths rest on the typical-only model, and the SRAM clock gates of the design review (rows P9 to P15) are not built.
- The middle tile columns drop more than the outer ones (VSS 1.42 to 1.55% against 1.11 to 1.18% at 1.25 times peak in release 1.1), because the top's sign-off run draws each instance's current through the tile's strap midpoints on its centre line, which passes 14.8 um from a bump column in columns 1 and 2 and 5.6 um in columns 0 and 3 (run top-ir-4). The project's estimate with the current where the cells are shows no column spread. The grid and bumps are kept as in release 1.0.
- The hand-off's constraint check fails on the tile's `scan_in` and `scan_out` groups in shift mode, which OpenROAD's timer and OpenSTA leave untimed on the project's constraints and on the hand-off files alike, likely because those timers pass no edge through a clock gate whose test enable is held at 1. Sign-off times them and passes. The manifest of the hand-off was therefore not written and `make timing-report` did not run on release 1.1 (`runs/release-1.1.rst`).
- `make timing-report` times the hand-off files in the layout tool's timer, whose delay calculation adds a delay at gates whose inputs it takes to switch together, so it reads some internal paths of the tile lower than sign-off (run timer-compare-1). A chip team should use sign-off's figures, which OpenSTA reproduces from the hand-off files (integration notes, Views).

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
| `make power-breakdown` | the sign-off power of both levels by group and by unit, with each unit's registers, clock-gated share and load rate (`runs/release-1.0-power.rst`, `runs/release-1.1.rst`) |
| `make bump-currents` | each bump's current from the top's sign-off IR run, written into the bump map |
| `make timer-compare` | the tile's worst setup paths in the layout tool's timer and in OpenSTA on sign-off's files (run timer-compare-1) |
| `make ci` | the test command: what CI runs on every landing |

`build/` holds every result and is rebuilt from the committed files; it can be a link to a cache folder.

## Documents

The specification is `doc/spec.rst` (with the tile, interface and floorplan chapters), the integration notes `doc/integration.rst`, the review of the plan `doc/design_review.rst`, the test plan `doc/verification.rst` and the project's own checks `doc/checks.rst`. `runs/` keeps the table of runs and a record of each run that decided something. The layout pictures and the drop maps at 1.25 times peak (`rls_tile_ir_*.png`, `rls_solver_ir_*.png`, drawn by `make ir-report`) are in `doc/images/`.
