# Tartan-RLS

Tartan-RLS is the transmit-predistortion adaptation solver of a 1.6T coherent DSP. It takes aligned reference and feedback captures from the chip's eight DAC lanes, solves each lane's 20 predistortion taps (two interleaved DAC phases, 10 taps each) by inverse QR-RLS, and returns them to the lane predistorters. Software controls it through an AXI4-Lite slave with an interrupt, and keeps snapshots of every lane's factors and taps for a warm restart after a DAC retrain.

The block is one ASAP7 partition at 1.05 GHz (SS, 0.63 V, 100 C): a top level `rls_solver` with eight instances of one hardened tile `rls_tile`, eight capture SRAMs and two snapshot SRAMs (all `fakeram_256x64`).

![Routed top level](doc/images/rls_solver_routed.png)

## Status

**Release 1.3, commit 757cb7c: signed off by `signoff` at both levels, one goal missed.** In a clean checkout beside the locked limits, with an empty build folder, `make finish-top` and `make signoff` at commit 757cb7c gave SIGNOFF PASS at both levels (`rls_tile` 27 checks, `rls_solver` 29) and passed every project check, flat timing and the skew across levels in every mode at SS and FF; the `--release` runs passed at both levels (28 and 30 checks, the top's at commit cc00258, which adds its recorded figures), `make handoff` passed its constraint check and wrote the manifest, and `make timing-report` equalled sign-off (run release-1.3, `runs/release-1.3.rst`). Release 1.3 mends the lane control copies and the `INIT` copy of the top's RTL, with two new bench runs that fail on the old RTL, and rebuilds the top's clock: an SLVT tile trunk, register trees reached over a return wire like the trunk's, and tile partner registers lifted to their tile. The lane port registers are clocked 313.6 ps after `clk` at SS (mean) and the tile interface pairs stay within 20.9 ps at FF, which closes both open items of release 1.2. The one goal missed is the top's setup slack of +9.6 ps at SS against +10 ps (`setup_margin` in `signoff/pending`). The tile is release 1.1's, rebuilt bit for bit.

Release 1.1.1 is the last release that met every goal. It rebuilds from its own commits in a clean checkout: `make finish-top` and `make signoff` at commit 43d381d, then `make handoff` and `make timing-report` at commit 7d11211 (`runs/release-1.1.1.rst`). Earlier releases rebuild the same way: release 1.2 at commit 2843e09 (`runs/release-1.2.rst`), release 1.1 at commit 275cf47 (`runs/release-1.1.rst`) and release 1.0.1 at commit 661f83c (hand-off rules of commit cbbcdcd, `runs/release-1.0.1.rst`). Release 1.1.1 and 1.2 carry the lane control and `INIT` faults that release 1.3 mends.

## Targets and results

Figures come from run release-1.3 (`runs/runs.csv`); release 1.2's figure is given in brackets where release 1.3 changed it. The tile is release 1.1's. Figures that rest on the SRAMs' typical-only timing view are estimates.

| target | limit | tile | top |
|---|---|---|---|
| sign-off verdict (`make signoff`) | SIGNOFF PASS | PASS, 27 checks | PASS, 29 checks |
| release bars (`--release`) | SIGNOFF PASS | PASS, 28 checks | PASS, 30 checks |
| setup slack, every mode, SS | >= 0 at 952 ps, +10 ps for the release | +22.5 ps | +9.6 ps, missed by 0.4 ps (+12.6) |
| hold slack, every mode, SS and FF | >= 0, +5 ps for the release | +8.7 ps | +9.1 ps (+5.5) |
| flat timing across the hierarchy, every mode, SS and FF | >= 0 | | setup +16.3 ps at SS, hold +9.2 ps at FF, every register clocked (+16.3, +5.9) |
| skew of tile interface and crossing register pairs | at most 30 ps | | tile pairs within 17.6 ps at SS and 20.9 ps at FF, crossings within 21.1 ps (27.6, 46.2, 19.0) |
| lane port register clock latency, SS | mean at most 320 ps, max at most 335 ps | | 301.3 / 313.6 / 328.3 ps (314.9 / 327.8 / 339.3) |
| tile clock pins, routed ahead of the clock ECO, SS | within 10 ps | | 125.6 to 147.2 ps, 21.6 ps apart, missed (142.0 to 162.4) |
| SRAM clock against its registers' mean, SS | within 30 ps | | within 18.4 ps, 247 hold buffers on SRAM inputs (9.2 ps, 277) |
| clock buffers and inverters at workload, TT | at most 2.90 mW a tile, 3.28 mW at the top | 2.90 mW | 2.99 mW (2.80) |
| power at workload, TT | tile at most 20.5 mW, block at most 211 mW (goals) | 17.5 mW | 192.2 mW, tiles included (192.0) |
| static IR drop at 1.25 times peak | 3% per rail | 0.31% VDD, 0.37% VSS | worst instance 1.55% (`u_tile_3`, VSS) |
| die area | tile at most 11,900 um2, top at most 145,000 um2 | 11,841 um2 | 141,689 um2 |
| coverage, lines and branches (RTL) | 90% | 98.9%, 98.1% | 99.6%, 99.3% (99.5%, 99.0%) |
| mutants caught, all and control | 85%, 70% | 100%, 90% | 93%, 90% at commits 526fe45 and 335b686 (run mutant-f1), 90%, 90% in the release run (93%, 90%) |
| router DRC and the kit's rules | 0 | 0 | 0 |
| scan chains shifting | every chain | 4 of 4 | 36 of 36 |
| SLVT share of cells | at most 28%, and not above release 1.1's 7.1% for the block | 7.4% | 7.0% for the block |
| update period | at most 59 cycles | 59 | 59 |
| hand-off constraints against the project's, every port group, SS and FF | within 0.5 ps | all groups within 0.5 ps (HAND-OFF SDC PASS), manifest of 38 views | |
| registers unclocked and endpoints unconstrained, every timer, mode and corner | none without a reason | none unclocked or unconstrained, both levels, every mode | |

## Open items

- `setup_margin` (`signoff/pending`): the top's sign-off setup slack is +9.6 ps at SS against the release goal of +10 ps, on the path from `u_tile_7`'s snapshot read data to the snapshot engine's packing registers, which the layout tool's ECO reads at about +21 ps and so leaves; `runs/release-1.3.rst`.
- The eight tile clock pins, routed ahead of the clock ECO, lie 21.6 ps apart against the 10 ps target, and the ECO pads the early ones.
- Mutant survivors: at the top, sign-off's mutant check leaves three in the tiles and the update counter's bit 13 at the top; the hold release term of the lane control copies survived the release run and is now caught by a capture through `axi_rst_n` (commit 526fe45, bench, coverage and mutant checks run again); the hand-planted stall state and update counter bit are killed by the tile bench and the top's soak run, and F1, the AXI domain's phase flop held in reset, is killed only by the `workload` run's timing of a `CAPTURE` event on each clock phase (commit 335b686, `runs/mutant-f1.rst`); the latencies of the other events are not timed at the pins; and the equivalence proofs of the five tile mutants at the tile's ports all end undecided (`doc/verification.rst`, `runs/release-1.1.1.rst`).
- The SRAM clock gates of the design review (rows P9 to P15) are not built; `runs/release-1.1.rst`.
- The middle tile columns drop more than the outer ones (VSS up to 1.55% against 1.18%), from where sign-off feeds each instance's current; `runs/release-1.1.rst`.
- The layout tool's timer reads some carry chains inside the tile lower than sign-off (-32.6 ps against +22.5 ps on release 1.1's tile), so the timing reports run in OpenROAD's timer; a chip team should time against sign-off's figures (integration notes, Views); `runs/timer-compare-1.rst`, repeated on release 1.1.1 in `runs/release-1.1.1.rst`.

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
| `make clock-report-top`, `make clock-stages-top` | clock latency by group of sinks on the final top at SS and FF; the same at SS at the tree stage and routed ahead of the clock ECO |
| `make clock-gate-case`, `make chain-ends`, `make timer-compare`, `make mutant-proofs` | the clock gate case in three timers; the tile chains' ends in shift mode; the layout tool's timer against OpenSTA; the mutant proofs |

`build/` holds every result and is rebuilt from the committed files; it can be a link to a cache folder.

## Documents

The specification is `doc/spec.rst` (with the tile, interface and floorplan chapters), the integration notes `doc/integration.rst`, the review of the plan `doc/design_review.rst`, the test plan `doc/verification.rst` and the project's own checks `doc/checks.rst`. `runs/` keeps the table of runs and a record of each run that decided something. The layout pictures and drop maps are in `doc/images/`.
