# Tartan-RLS

Tartan-RLS is the transmit-predistortion adaptation solver of a 1.6T coherent DSP. It takes aligned reference and feedback captures from the chip's eight DAC lanes, solves each lane's 20 predistortion taps (two interleaved DAC phases, 10 taps each) by inverse QR-RLS, and returns them to the lane predistorters. Software controls it through an AXI4-Lite slave with an interrupt, and keeps snapshots of every lane's factors and taps for a warm restart after a DAC retrain.

The block is one ASAP7 partition at 1.05 GHz (SS, 0.63 V, 100 C): a top level `rls_solver` with eight instances of one hardened tile `rls_tile`, eight capture SRAMs and two snapshot SRAMs (all `fakeram_256x64`).

![Routed top level](doc/images/rls_solver_routed.png)

## Status

**Signed off and handed off: release 1.1.1, commit 7d11211.** In a clean checkout beside the locked limits, with an empty build folder, `make finish-top` and `make signoff` at commit 43d381d gave SIGNOFF PASS at both levels (`rls_tile` 27 checks, `rls_solver` 29), with the lock check, each level's power goal and every project script passing; after a fast-forward to 7d11211, which changes only report scripts and documents, `make handoff` passed its constraint check on every port group and wrote the manifest, and `make timing-report` timed both levels in every mode at SS and FF with nothing unclocked or unconstrained (run release-1.1.1, `runs/release-1.1.1.rst`). Release 1.1.1 changes no layout: its databases are release 1.1's, rebuilt bit for bit. It holds `scan_en` at the scan flops' select pins in shift mode, so that OpenROAD's timer and OpenSTA clock the gated registers, which release 1.1's constraints left untimed in those timers.

Earlier releases rebuild from their own commits in a clean checkout with `make finish-top` and `make signoff`: release 1.1 at commit 275cf47 (`runs/release-1.1.rst`; its hand-off check failed on the tile's shift-mode scan ports) and release 1.0.1 at commit 661f83c (hand-off rules of commit cbbcdcd, `runs/release-1.0.1.rst`).

## Targets and results

Figures come from run release-1.1.1 (`runs/runs.csv`), whose layouts are release 1.1's; release 1.0.1's figure is given in brackets where release 1.1 changed it. Figures that rest on the SRAMs' typical-only timing view are estimates.

| target | limit | tile | top |
|---|---|---|---|
| sign-off verdict (`make signoff`) | SIGNOFF PASS | PASS, 27 checks | PASS, 29 checks |
| release bars (`--release`, run release-1.1 on the same layouts) | SIGNOFF PASS | PASS, 28 checks | PASS, 30 checks |
| setup slack, every mode, SS | >= 0 at 952 ps, +10 ps for release 1.1 | +22.5 ps (+19.7) | +15.8 ps (+17.5) |
| hold slack, every mode, SS and FF | >= 0, +5 ps for release 1.1 | +8.7 ps (+8.0) | +6.5 ps (+7.6) |
| flat timing across the hierarchy, every mode, SS and FF | >= 0 | | setup +10.8 ps at SS, hold +8.1 ps at FF, every register clocked |
| skew of tile interface and crossing register pairs | at most 30 ps | | tile pairs within 25.7 ps at SS and 26.4 ps at FF, crossings within 16.4 ps |
| power at workload, TT | tile at most 20.5 mW, block at most 211 mW (goals) | 17.5 mW (22.8) | 192.5 mW, tiles included (234.8) |
| static IR drop at 1.25 times peak | 3% per rail | 0.31% VDD, 0.37% VSS | worst instance 1.55% (`u_tile_3`, VSS) (1.96%) |
| die area | tile at most 11,900 um2, top at most 145,000 um2 | 11,841 um2 | 141,689 um2 |
| coverage, lines and branches (RTL) | 90% | 98.9%, 98.1% | 99.5%, 99.0% |
| mutants caught, all and control | 85%, 70% | 100%, 90% | 93%, 90% |
| router DRC and the kit's rules | 0 | 0 | 0 |
| scan chains shifting | every chain | 4 of 4 | 36 of 36 |
| SLVT share of cells | at most 28%; 12.3% for the block in release 1.1 | 7.4% (11.3%) | 7.1% for the block (12.3%) |
| update period | at most 59 cycles | 59 | 59 |
| hand-off constraints against the project's, every port group, SS and FF | within 0.5 ps | 261 groups equal to 0.001 ps, 27 held by case analysis, none failing (12 failed in release 1.1) | |
| registers unclocked and endpoints unconstrained, every timer, mode and corner | none without a reason | none unclocked or unconstrained in OpenROAD's timer and OpenSTA at SS and FF and in the layout tool at SS, both levels, every mode (release 1.1: 6,513 of the tile's 9,473 registers unclocked in shift mode in the two open timers) | |
| lane port register clock latency, SS | 150 ps (clock plan); release 1.0.1's 366.0 / 373.0 / 385.3 ps | | 386.1 / 391.5 / 400.0 ps, missed |

## Open items

- `lane_port_clock_latency` (`signoff/pending`): the lane port registers are clocked 18.5 ps later at SS (mean) than in release 1.0.1; `runs/release-1.1.rst`.
- Mutant survivors: two in the tile and four at the top survive sign-off's mutant check, within its limits. On release 1.1's RTL the hand-planted stall state and update counter bit are killed by the tile bench and the top's soak run, and the equivalence proofs of the five tile mutants at the tile's ports all end undecided (`doc/verification.rst`, `runs/release-1.1.1.rst`).
- Five SRAMs are clocked 64 to 68 ps after their registers' mean at SS, as scheduled skew, and the SRAM clock gates of the design review (rows P9 to P15) are not built; `runs/release-1.1.rst`.
- The middle tile columns drop more than the outer ones (VSS up to 1.55% against 1.18%), from where sign-off feeds each instance's current; `runs/release-1.1.rst`.
- The layout tool's timer reads some carry chains inside the tile lower than sign-off (-32.6 ps against +22.5 ps on release 1.1's tile), so the timing reports now run in OpenROAD's timer; a chip team should time against sign-off's figures (integration notes, Views); `runs/timer-compare-1.rst`, repeated on release 1.1.1 in `runs/release-1.1.1.rst`.

## Building

The project needs the installed tools named in `tools/README.rst` (synthesis, layout, simulation and equivalence, with the step each runs), OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD and OpenSTA, Verilator, Yosys, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a level off.

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing |
| `make sim`, `make model` | both testbenches in Verilator; the reference model's checks |
| `make finish-tile`, `make views-tile`, `make finish-top` | the tile to GDS and its views; the top to GDS with the tiles merged |
| `make signoff` | both levels from their sources, the sign-off command on each, the project's checks, the drop per tile instance, flat timing and the skew across levels (`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`) |
| `make handoff`, `make timing-report` | the hand-off views, their constraint check and manifest (`build/handoff`); timing of each level in every mode at SS and FF with the untimed counts (`build/reports/timing`) |
| `make checks`, `make ir-report`, `make power-breakdown`, `make bump-currents` | the project's scan, four-state and SLVT checks; the drop reports and maps; power by group; each bump's current |
| `make clock-gate-case`, `make chain-ends`, `make timer-compare`, `make mutant-proofs` | the clock gate case in three timers; the tile chains' ends in shift mode; the layout tool's timer against OpenSTA; the mutant proofs |

`build/` holds every result and is rebuilt from the committed files; it can be a link to a cache folder.

## Documents

The specification is `doc/spec.rst` (with the tile, interface and floorplan chapters), the integration notes `doc/integration.rst`, the review of the plan `doc/design_review.rst`, the test plan `doc/verification.rst` and the project's own checks `doc/checks.rst`. `runs/` keeps the table of runs and a record of each run that decided something. The layout pictures and drop maps are in `doc/images/`.
