# Sounder-MXE

Sounder-MXE is the shared INT8 matrix-engine cluster of a handset modem and NPU
SoC, implemented from RTL to GDS in ASAP7 at 1.0 GHz. Four mirrored tiles
(`mxe_tile`, each an 8 x 4 array of multiply-accumulate cells with six SRAM
macros) sit around the `mxe_cluster` spine, which holds the command queue,
the DSP and NoC port units, the memory BIST controller and the control port.
Each GEMM runs either as an output-stationary systolic array for NPU layers or
as reduction trees for the small complex MIMO kernels of the baseband, chosen
by a mode bit in its command. A six-row derivative of the same RTL, for an
entry-tier SoC, is laid out on smaller outlines and signed off beside it
(see "Six-row derivative" below).

<img src="runs/mxe_cluster/final.png" width="300" alt="Routed mxe_cluster with its four tiles">

## Targets and results

Release 1.6, commit 40f262d (`doc/releases.rst`). It adds the six-row
derivative as a second product of the same RTL, and for the full part it
times the tile's scan inputs for setup in shift alone and reads the tile
ECO's constraints over the extracted wires, which moved the full part's
layouts. Each level of the full part has one RTL and one layout, closed by
the flow at 909 ps and signed off twice on the same layouts, at the 1.0 GHz
grade of the specification (`mxe_tile`, `mxe_cluster`) and at the 1.1 GHz
grade (`mxe_tile_1100`, `mxe_cluster_1100`). The figures are those of the
release run, `make signoff SIGNOFF_ARGS=--release` from a clean checkout of
that commit (`runs/release_1_6.rst`), which builds each level of both parts
once and runs all six sign-offs. Where the Run column names a make target
that `make signoff` does not run, the figure comes from that target in the
release build. Figures that involve the SRAM macros rest on their
typical-only views and planned power, and are estimates. The figures of
earlier releases are in the release records that `doc/releases.rst` names.

| Target | Specification | 1.0 GHz | 1.1 GHz | Run |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz with at least +25 ps at each level; 1.1 GHz (909 ps) with at least +10 ps | tile +118.1 ps, its worst path a functional one (multiplier); top +99.1 ps on its own `scan_in[34]` into a tile's scan input, worst functional path +111.7 ps (`dsp_out_ready`) | tile +27.1 ps on the multiplier; top +20.7 ps on `dsp_out_ready`, both worst paths functional | release run, all four levels; `runs/mxe_tile/11_scan_port_modes.rst` |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation, and at least +5 ps at FF | tile +11.1 ps, top +6.8 ps (FF) | tile +11.1 ps, top +6.8 ps (FF) | release run, all four levels |
| Modes | func, shift (200 MHz in both grades), bist | all three timed at SS, TT and FF | all three timed at SS, TT and FF | release run, all four levels |
| Tensor latency, last operand beat in to first result out | at most 18 cycles | 14 cycles | 14 cycles | bench `test=tensor_real`, `test=tensor_complex` in every sign-off run |
| 64 x 64 x 64 GEMM from loaded scratchpads | at most 2,600 cycles at 8 rows | 2,311 cycles | 2,311 cycles | bench `test=workload` in every sign-off run |
| March C- over all 24 macros | under 16,000 cycles | 2,571 cycles | 2,571 cycles | bench `test=bist` in every sign-off run |
| Stop on error (`CTRL` bit 1) | as `doc/interface.rst` specifies, its register on the scan chains | `test=regs +stop_on_error` passes on the RTL and both netlists; 13 of 13 planted faults caught; the register on a top chain | as at 1.0 GHz | cluster sign-off, `make bench-stop-mutants`, `make check-floorplan-cluster` |
| Power, cluster, TT, `test=workload`, four tiles included | at most 135 mW at 1.0 GHz and 148 mW at 1.1 GHz, the macros at the grade's power | 124.3 mW (124.2 in 1.5), a tile 30.1 mW (estimate) | 136.0 mW (135.9 in 1.5), a tile 33.0 mW (estimate) | sign-off `power` at all four levels, `make check-power-caps` |
| SRAM macro clocks | each macro clocked only at its accesses, BIST's included; every gate passes every edge in reset and shift | 24 gates; 0 lost accesses and 0 idle edges outside reset and scan; macro clock pins 4.58 mW a tile against 16.14 in 1.4 (estimate) | 5.00 mW a tile against 17.75 (estimate) | `make check-clock-gating`, sign-off `power` |
| Macro model hooks | each hook fails once on a planted fault, on the RTL and the tile's netlist | 9 of 9 faults on the RTL, 6 of 6 on the netlist | the same | `make check-sram-hooks`, `make check-sram-hooks-netlist` |
| Hold buffers at the top | at most 1,300 | 1,245 (1,124 in 1.5) | the same layout | `make power-breakdown` |
| Cell area | top at most 3,846 um2 (1.3 plus 5%) | tile 3,547.5 um2, top 3,680.4 um2 | the same layouts | sign-off at all four levels |
| Die area | tile at most 9,550 um2, cluster at most 49,800 um2, both as in 1.3 | 9,405.8 um2, 48,925 um2 | the same layouts | sign-off `goals` at every level |
| Tile outline | about 1:1.6 | 77.76 x 120.96 um (1:1.56) | the same layout | `make floorplan-tile`, tile sign-off |
| Tile utilization (cells, spares and taps over core less macros) | 54%, within 53% to 55% placed | 54.4% placed; sign-off's `utilisation_pct` (macros counted) 70.0% | the same layout | `make check-floorplan` |
| Tile pins | all on the spine-side long edge | 499 signal pins on the east edge, M4 and M6 | the same layout | `make check-floorplan` |
| Channel between tiles | at most 10 um | 8.64 um | the same layout | `make check-floorplan-cluster` |
| Cluster edges | DSP north, NoC south, control and test west | as specified | the same layout | `make check-floorplan-cluster` |
| Spine stations | on their data flow | every group between its sources and destinations | the same layout | `make check-floorplan-cluster` |
| Spare cells for metal-only changes | about 0.5% to 1% of cell area, spread; tile 22 and top 26 groups | tile 22 groups, 0.75%; top 26 groups, 0.83%; every logic cell within 25 um of a group | the same layouts | `make check-floorplan`, `make check-floorplan-cluster` |
| Tile port budgets met by the top | every margin 0 or more | least margin +167.6 ps setup, +7.3 ps hold | least margin +156.7 ps setup, +7.3 ps hold | `make port-budgets` (`doc/port_budgets.rst`) |
| Routing layers | tile M1 to M6, top M7, M8 and M9 power | as specified | the same layouts | sign-off `routing` at every level |
| SLVT share | at most 28% at each level | 0% at both; leakage tile 0.95 mW at SS and 0.79 mW at TT, top 0.21 mW and 0.02 mW (estimate) | the same layouts | `make check-slvt CHECK_STAGE=final`, `make leakage`, sign-off `power` |
| Static IR drop, 0.5% tile and 2.5% top | 3% per rail in all | tile 0.26%, top 0.60% (estimate) | tile 0.28%, top 0.65% (estimate) | sign-off `ir` at every level |
| Functional SRAM path setup slack | at least 60 ps | bounded by the 1.1 GHz figure, since the check reads the constraints the flow closes on | 238.2 ps on the flow's parasitics (215.8 in 1.5, estimate) | `make check-sram-slack CHECK_STAGE=final` |
| Scan chains | at most 450 flops | tile 11 chains of 413 at most; top 20 chains of 342 at most | the same layouts | `make check-floorplan`, `make check-floorplan-cluster`, `make scan-shift` |
| Flat timing across both levels, every mode at SS and FF | no violation, setup at least +25 ps (1.0 GHz) and +10 ps (1.1 GHz), hold at least +5 ps | setup +98.6 ps, hold +6.8 ps | setup +20.5 ps, hold +6.8 ps | `make flat-timing` |
| Hand-off views read back, with an SDC set for each grade | every check passes | 23 of 23, both grades' SDCs | the same views | `make handoff check-views` |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS `mxe_tile` and `mxe_cluster`, with the release bars | SIGNOFF PASS `mxe_tile_1100` and `mxe_cluster_1100`, with the release bars | release run, `runs/release_1_6.rst`, figures in `runs/signoff.csv` |

## Status

Release 1.6, commit 40f262d. The tile now times its scan inputs for
setup in shift alone, where they act. `func` and `bist` hold `scan_en` at 0,
and `make check-scan-inputs` proves on the tile's netlist that no scan input
is captured there, so the tile's worst path is a functional one at both
grades. The tile's ECO reads its constraints over the extracted wires, as
the top's does (`runs/mxe_tile/11_scan_port_modes.rst`). Both changes moved
the full part's layouts, which were signed off again at both grades. The
six-row derivative below is the release's new product.
`make signoff SIGNOFF_ARGS=--release` from a clean checkout into an empty
build folder gave SIGNOFF PASS for all six levels with the release bars, and
every project check of both parts passed (`runs/release_1_6.rst`). The
releases, with their commits, changes and known limits, are listed in
`doc/releases.rst`.

After the release the tile's sequencer checks its contract with dispatch
again: `contract_gemm` fails on a GEMM strobe while the array is busy and
`contract_tin` on a tensor beat while the tile takes none. Their guard
waits out the five made-up edges of a random start on the reset path.
Synthesis drops both, so the tile netlists of both parts are the same bytes
as the release's and the release layouts and sign-offs stand for the RTL of
8eed006. `signoff run --only lock,design,bench` passed at all six levels on
that commit, and `make check-contracts` catches each planted breach that the
bench misses without the assertions
(`runs/mxe_tile/12_contract_assertions.rst`). The review's findings are listed with the run that
covers each in `doc/design_review.rst`. A change after a release is made on
a copy of the sources, or in metal on the spare cells (`doc/integration.rst`,
"Metal-only changes").

Open, and not blocking sign-off:

- The 1.1 GHz grade keeps little margin at the top: +20.7 ps of setup at SS
  on `dsp_out_ready`, whose 650 ps outside the cluster leave 259 ps inside
  at 909 ps. The top's worst path at 1.0 GHz is its own scan input into a
  tile, which the locked limits time in `func` by their catch-all entry.
- Eight mutants survive the sign-off bench, which is locked: six change only
  the edges of a gated clock (one of them holds a macro gate open), one
  inverts an address bit of one bank wrapper at every access, and one shows
  only when a LOAD's command field passes a tile during a systolic GEMM.
  `make check-clock-gating` and `make check-directed` catch each of them
  (`doc/plan.rst`, "Directed checks").
- A `+reset_busy` that names no macro turns the macro models' write in flight
  hook off without a word, since each model sees only its own name
  (`runs/mxe_tile/09_sram_hook_faults.rst`). The hooks are built only under
  `MXE_SRAM_HOOKS`, because sign-off's macro pin check builds a model alone,
  where no upward reference resolves.
- The macro gates' test pins are exercised by the scan shift alone, and no
  chain observes a gate (`doc/plan.rst`, "SRAM macro clocks").
- From a two-state random start of the whole cluster, the store engine's
  `lockstep_check` fires at the first edge in about half of the starts,
  since the synchronized reset that it waits for can read a made-up 1
  (`runs/mxe_tile/12_contract_assertions.rst`). `make check-contracts`
  therefore starts only the tiles at random.
- A data output of the cluster may hold a stale word while its valid is low.
- The top's hold buffers depend on the placement: 1,245 in this release
  against 1,124 in 1.5, at the same margin, on a tile whose ports did not
  change.
- The spine's stations are placed freely and checked against their data
  flow (`runs/mxe_cluster/09_spine_stations.rst`). The spine stays
  39.744 um wide (`doc/plan.rst`, "Spine width").
- The DRC deck runs on a sample of windows, with the SRAM macros as black
  boxes. LVS traces metal to the cells' pins, since the kit has no LVS deck.
- Power, IR drop and the SRAM paths are estimates, because the macros have
  typical-only views and planned power.

## Six-row derivative

`mxe_cluster_r6` is a second product of the same RTL, within the 6 to 8
rows that the specification allows: `ROWS` = 6, 96 MACs a cycle against
128, for an entry-tier SoC with the same DSPs and NoC. It keeps the
macros, ports, clocks, modes and targets of the full part, on a tile of
72.576 x 112.32 um and a cluster of 184.896 x 233.28 um, 12% smaller, with
its macro band in three columns (`doc/plan.rst`, "Six-row derivative").
Its two levels, `mxe_tile_r6` and `mxe_cluster_r6`, are signed off at
1.0 GHz in the same release run. The pictures are in
`runs/mxe_tile_r6/` and `runs/mxe_cluster_r6/`.

| Target | Specification | `mxe_tile_r6`, `mxe_cluster_r6` | Full part, 1.0 GHz | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS at both levels | SIGNOFF PASS | release run |
| Setup at SS, worst path | at least +25 ps at each level | tile +132.3 ps, functional (`b_south` into `product`); top +90.7 ps on its own `scan_in[37]` into a tile | tile +118.1 ps, top +99.1 ps | release run |
| Setup at SS, worst functional path | | tile +132.3 ps; top +110.9 ps (`dsp_out_ready`) | tile +118.1 ps, top +111.7 ps | release run |
| Hold at FF | at least +5 ps | tile +11.3 ps, top +6.9 ps | tile +11.1 ps, top +6.8 ps | release run |
| Flat timing, every mode at SS and FF | setup at least +25 ps, hold at least +5 ps | setup +88.6 ps, hold +6.9 ps | +98.6 ps, +6.8 ps | `make PART=r6 flat-timing` |
| Tensor latency | at most 18 cycles | 14 cycles | 14 cycles | bench in both sign-off runs |
| 64 x 64 x 64 GEMM from loaded scratchpads | at most 3,466 cycles at 6 rows (2,600 x 8 / 6) | 3,383 cycles | 2,311 cycles at 8 rows | bench `test=workload` |
| March C- over all 24 macros | under 16,000 cycles, each macro's pass and fail readable | 2,571 cycles | 2,571 cycles | bench `test=bist`, `test=bist_fault` |
| `ID` rows field | 6 | 6 | 8 | bench `test=regs` and `test=reset_core`, which read `ID` against the bench's rows; limits `bench_min_rows`, `bench_max_rows` |
| Die area | tile at most 8,600 um2, cluster at most 45,200 um2 | 8,151.7 um2, 43,132.5 um2 | 9,405.8 um2, 48,925.3 um2 | sign-off `goals` |
| Tile outline and utilization | about 1:1.6, 54% (53% to 55% placed) | 1:1.55, 54.9% placed | 1:1.56, 54.4% | `make PART=r6 check-floorplan` |
| Tile pins, abstract | every pin on the spine-side long edge, one abstract in both orientations | 499 signal pins on the east edge; R0 and MY | the same | `make PART=r6 check-floorplan`, `check-views` |
| Functional SRAM path setup slack | at least 60 ps | 171.1 ps at 909 ps (estimate) | 238.2 ps | `make PART=r6 check-sram-slack CHECK_STAGE=final` |
| Tile port budgets met by the top | every margin 0 or more | least margin +144.5 ps setup, +6.3 ps hold | +167.6 ps, +7.3 ps | `make PART=r6 port-budgets` (`doc/port_budgets_r6.rst`) |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.27%, top 0.78% (estimate) | 0.26%, 0.60% | sign-off `ir` |
| SLVT share | at most 28% | 0% at both | 0% | `make PART=r6 check-slvt CHECK_STAGE=final` |
| Scan chains | at most 450 flops | tile 11 of 347 at most, top 20 of 342 at most | 413, 342 | `make PART=r6 scan-shift` |
| Spare cells | about 0.5% to 1% of cell area, every logic cell within 25 um of a group | tile 19 groups, 0.80%; top 26 groups, 0.83% | 22, 26 | `make PART=r6 check-floorplan`, `check-floorplan-cluster` |
| Power, TT, `test=workload` (no cap) | predicted 28.5 mW a tile, 117.5 mW a cluster | tile 28.93 mW, cluster 119.25 mW, 1.24 mW a MAC (estimate) | 30.13 mW, 124.25 mW, 0.97 mW a MAC | sign-off `power`, `make PART=r6 power-breakdown` |
| Hand-off views read back | every check passes | 17 of 17, the 1.0 GHz SDCs | 23 of 23 | `make PART=r6 handoff check-views` |

The figures are those of the release run (`runs/release_1_6.rst`). The
full part's 1.0 GHz figures stand beside them for comparison. The
derivative's tile sign-off left one mutant that the full part's draw does
not hold, `bist_clear_q` stuck at 0. The directed run `bist_clear` that
catches it landed after the release commit, in 6b4f0d9, so the release run
did not run it (`doc/plan.rst`, "Directed checks").

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, and
the four tools listed in `tools/README.rst`, which also says which tool runs
each step. `make signoff` also needs ImageMagick's `magick` for the layout
pictures. Everything else is built from this checkout.

Every target builds the full part into `build/` unless you give `PART=r6`,
which builds the six-row derivative into `build/r6` with the same scripts
and the part's settings (`parts/r6.mk`, `flow/*/setup_r6.tcl`). `make
signoff` signs off the full part and then the derivative, in a make of its
own. To build and sign off one part alone, run `make signoff-part` for the
full part or `make PART=r6 signoff-part` for the derivative. The
derivative's runs take `SIGNOFF_DERIVATIVE_ARGS`, which defaults to
`SIGNOFF_ARGS`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and design checks at both levels, the tile's flow through placement on the 1.1 GHz constraints with its equivalence check, early sign-off of all four levels, the floorplan, scan, scan input and contract checks, the failing cases of the metal-only change's scripts and of the power caps, and for the derivative its bench at six rows, its hook faults, its contract assertions, each part's settings and the sign-off's lock, design and bench checks of both its levels |
| `make bench` | the twelve bench runs of the cluster testbench at the part's rows, with the part's reset edge |
| `make bench-stop-mutants` | the stop on error run on each of 13 faults planted in the register file, one build each, which must fail on every one |
| `make rows-sweep` | the GEMM runs against the model at 6, 7 and 8 rows |
| `make signoff` | every level of both parts from RTL to GDS once, the sign-off command on each at each of its grades (`signoff-tile-1000`, `signoff-tile-1100`, `signoff-cluster-1000`, `signoff-cluster-1100`, then `mxe_tile_r6` and `mxe_cluster_r6`), the project's own checks of each part, and each level's verdict; `SIGNOFF_ARGS=--release` for a release, `SIGNOFF_GRADE_ARGS` for the 1.1 GHz runs alone and `SIGNOFF_DERIVATIVE_ARGS` for the derivative's |
| `make handoff` | GDS, LEF, Liberty, netlist and SPEF of both levels in `build/handoff`, shared by the grades, and an SDC set for each grade |
| `make check-views` | the hand-off views read back: pins and grid in both orientations, the tile's Liberty against its own timing, the top's constraints |
| `make flat-timing`, `make port-budgets` | flat timing across both levels, and the tile port budget tables in `doc/port_budgets.rst`, each at both grades |
| `make checks`, `make checks-bad` | the project's own checks on the final layouts, and each on its failing case |
| `make check-clock-gating`, `make check-sram-hooks`, `make check-sram-hooks-netlist` | the gated clocks of the RTL in four states, every SRAM macro pin against its accesses among them, and the macro models' test hooks, each on a planted fault, with the tile's RTL and with its final netlist |
| `make metal-eco`, `make check-base-layers` | a metal-only change on a level's final database, and its base layers against the released GDS (`doc/integration.rst`, "Metal-only changes") |
| `make rc-correlation`, `make rc-correlation-bad` | the flow's extraction and timing of each final layout beside the sign-off runs of both grades, every mode at SS and FF, with the worst paths in `build/checks/rc_correlation`; the failing case spoils one slack of a copy of the tile's 1.1 GHz run |
| `make check-scan-inputs`, `make check-scan-inputs-bad` | the proof behind the tile's setup false path on its scan inputs in `func` and `bist`: every pin they reach through buffers and inverters is a scan flop input that the flop ignores with `scan_en` at 0, from the cells' Liberty functions; the failing cases spoil two copies of the netlist |
| `make check-contracts`, `make check-contracts-bad` | the tile's contract assertions: every bench run silent from four random starts of the tiles, and each breach of `tests/cases/contract_*.sed` missed by the bench without the assertions and failing on its assertion with them; the failing cases give the check a plant that the bench sees, the wrong assertion and two weaker guards |
| `make check-part-settings`, `make check-part-settings-bad` | each part's rows and reset edge against its design descriptions |
| `make band-figures`, `make access-shares` | the distances of the tile's macro band to its rows and ports on the placed tile, and each macro's accesses in the workload run at the part's rows, which the plan's band choice and power prediction use |
| `make leakage` | each level's leakage at SS on its final layout (estimate) |
| `make power-breakdown`, `make power-breakdown-bad` | each level's sign-off power at TT by clock network, clock gates, registers of each unit, logic, repeaters, hold buffers, macros and leakage, in `build/power/breakdown.rst`; `POWER_SIGNOFF` names another sign-off folder, and the failing cases spoil a copy of the tile's power run |
| `make check-power-caps`, `make check-power-caps-bad` | the cluster's sign-off `power_mw` at both grades against the power targets of release 1.5, from each run's `report.json`; the failing cases spoil copies of two small reports in `tests/cases/cap_runs` |

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes, metal-only changes among them, in
`doc/integration.rst`, the review of the plan in `doc/design_review.rst` and
the releases in `doc/releases.rst`.
