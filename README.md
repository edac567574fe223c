# Sounder-MXE

Sounder-MXE is the shared INT8 matrix-engine cluster of a handset modem and NPU
SoC, implemented from RTL to GDS in ASAP7 at 1.0 GHz. Four mirrored tiles
(`mxe_tile`, each an 8 x 4 array of multiply-accumulate cells with six SRAM
macros) sit around the `mxe_cluster` spine, which holds the command queue,
the DSP and NoC port units, the memory BIST controller and the control port.
Each GEMM runs either as an output-stationary systolic array for NPU layers or
as reduction trees for the small complex MIMO kernels of the baseband, chosen
by a mode bit in its command.

<img src="runs/mxe_cluster/final.png" width="300" alt="Routed mxe_cluster with its four tiles">

## Targets and results

Release 1.4, commit 16cb5c6 (`doc/releases.rst`). It adds the block's 1.1 GHz
speed grade: one RTL and one layout of each level, closed by the flow at
909 ps and signed off twice on the same layouts, at the 1.0 GHz grade of the
specification (`mxe_tile`, `mxe_cluster`) and at the 1.1 GHz grade
(`mxe_tile_1100`, `mxe_cluster_1100`). `doc/plan.rst`, "Speed grades", gives
the grade's budgets and the paths that it moved. The figures are those of
the release run, `make signoff SIGNOFF_ARGS=--release` from a clean checkout
of that commit (`runs/release_1_4.rst`), which builds each level once and
runs all four sign-offs. Where the Run column names a make target that `make
signoff` does not run, the figure comes from that target on the same layouts
(SHA-256 equal) in the build of the recorded runs. Figures that involve the
SRAM macros rest on their typical-only views and planned power, and are
estimates. The figures of earlier releases are in the release records that
`doc/releases.rst` names.

| Target | Specification | 1.0 GHz | 1.1 GHz | Run |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz with at least +25 ps at each level; 1.1 GHz (909 ps) with at least +10 ps | tile +101.8 ps, top +89.3 ps | tile +29.5 ps, top +25.2 ps | release run, all four levels |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation, and at least +5 ps at FF | tile +8.8 ps, top +7.1 ps (FF) | tile +8.8 ps, top +7.1 ps (FF) | release run, all four levels |
| Modes | func, shift (200 MHz in both grades), bist | all three timed at SS, TT and FF | all three timed at SS, TT and FF | release run, all four levels |
| Tensor latency, last operand beat in to first result out | at most 18 cycles | 14 cycles | 14 cycles | bench `test=tensor_real`, `test=tensor_complex` in every sign-off run |
| 64 x 64 x 64 GEMM from loaded scratchpads | at most 2,600 cycles at 8 rows | 2,311 cycles | 2,311 cycles | bench `test=workload` in every sign-off run |
| March C- over all 24 macros | under 16,000 cycles | 2,571 cycles | 2,571 cycles | bench `test=bist` in every sign-off run |
| Stop on error (`CTRL` bit 1) | as `doc/interface.rst` specifies, its register on the scan chains | `test=regs +stop_on_error` passes on the RTL and both netlists; 13 of 13 planted faults caught; the register on a top chain | as at 1.0 GHz | cluster sign-off, `make bench-stop-mutants`, `make check-floorplan-cluster` |
| Power, cluster, TT, `test=workload`, four tiles included | at most 177 mW at 1.0 GHz and 195 mW at 1.1 GHz, the macros at the grade's power | 171.1 mW (170.3 in 1.3), a tile 41.8 mW (estimate) | 187.6 mW, a tile 45.8 mW (estimate) | sign-off `power` at all four levels |
| Hold buffers at the top | at most 1,300 | 1,217 (899 in 1.3) | the same layout | `scripts/spine_figures.py` on the final DEF |
| Cell area | top at most 3,846 um2 (1.3 plus 5%) | tile 3,571.5 um2, top 3,699 um2 | the same layouts | sign-off at all four levels |
| Die area | tile at most 9,550 um2, cluster at most 49,800 um2, both as in 1.3 | 9,405.8 um2, 48,925 um2 | the same layouts | sign-off `goals` at every level |
| Tile outline | about 1:1.6 | 77.76 x 120.96 um (1:1.56) | the same layout | `make floorplan-tile`, tile sign-off |
| Tile utilization (cells, spares and taps over core less macros) | 54%, within 53% to 55% placed | 54.2% placed; sign-off's `utilisation_pct` (macros counted) 70.3% | the same layout | `make check-floorplan` |
| Tile pins | all on the spine-side long edge | 499 signal pins on the east edge, M4 and M6 | the same layout | `make check-floorplan` |
| Channel between tiles | at most 10 um | 8.64 um | the same layout | `make check-floorplan-cluster` |
| Cluster edges | DSP north, NoC south, control and test west | as specified | the same layout | `make check-floorplan-cluster` |
| Spine stations | on their data flow | every group between its sources and destinations | the same layout | `make check-floorplan-cluster` |
| Spare cells for metal-only changes | about 0.5% to 1% of cell area, spread; tile 22 and top 26 groups | tile 22 groups, 0.75%; top 26 groups, 0.83%; every logic cell within 25 um of a group | the same layouts | `make check-floorplan`, `make check-floorplan-cluster` |
| Tile port budgets met by the top | every margin 0 or more | least margin +198.3 ps setup, +6.2 ps hold | least margin +143.7 ps setup, +6.2 ps hold | `make port-budgets` (`doc/port_budgets.rst`) |
| Routing layers | tile M1 to M6, top M7, M8 and M9 power | as specified | the same layouts | sign-off `routing` at every level |
| SLVT share | at most 28% at each level | 0% at both; leakage tile 0.94 mW at SS and 0.79 mW at TT, top 0.21 mW and 0.02 mW (estimate) | the same layouts | `make check-slvt CHECK_STAGE=final`, `make leakage`, sign-off `power` |
| Static IR drop, 0.5% tile and 2.5% top | 3% per rail in all | tile 0.42%, top 0.82% (estimate) | tile 0.46%, top 0.90% (estimate) | sign-off `ir` at every level |
| Functional SRAM path setup slack | at least 60 ps | bounded by the 1.1 GHz figure, since the check reads the constraints the flow closes on | 203.5 ps on the flow's parasitics (321.3 at 1.0 GHz in 1.3, estimate) | `make check-sram-slack CHECK_STAGE=final` |
| Scan chains | at most 450 flops | tile 11 chains of 413 at most; top 20 chains of 342 at most | the same layouts | `make check-floorplan`, `make check-floorplan-cluster`, `make scan-shift` |
| Flat timing across both levels, every mode at SS and FF | no violation, setup at least +25 ps (1.0 GHz) and +10 ps (1.1 GHz), hold at least +5 ps | setup +90.1 ps, hold +6.6 ps | setup +26.0 ps, hold +6.6 ps | `make flat-timing` |
| Hand-off views read back, with an SDC set for each grade | every check passes | 23 of 23, both grades' SDCs | the same views | `make handoff check-views` |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS `mxe_tile` and `mxe_cluster`, with the release bars | SIGNOFF PASS `mxe_tile_1100` and `mxe_cluster_1100`, with the release bars | release run, `runs/release_1_4.rst`, figures in `runs/signoff.csv` |

## Status

Release 1.4, commit 16cb5c6. Both levels are laid out once at 909 ps on the
RTL of release 1.3, and each layout is signed off at 1.0 GHz and at 1.1 GHz.
No RTL changed: synthesis builds the array's adders for the shorter period,
and keeps the stream output stage as a module, so that the DSP port's ready
passes one select before each flop (`runs/mxe_tile/08_grade_1100.rst`,
`runs/mxe_cluster/12_grade_1100.rst`). `make signoff SIGNOFF_ARGS=--release`
from a clean checkout into an empty build folder gave SIGNOFF PASS for all
four levels with the release bars, and every project check passed
(`runs/release_1_4.rst`). The releases, with their commits, changes and known
limits, are listed in `doc/releases.rst`. The review's findings are listed
with the run that covers each in `doc/design_review.rst`. A change after a
release is made on a copy of the sources, or in metal on the spare cells
(`doc/integration.rst`, "Metal-only changes").

Release 1.5 recovers power. `make check-power-caps` holds the cluster's
sign-off power at both grades to the release's targets, which the release
run of 1.4 misses with 171.1 mW at 1.0 GHz and 187.6 mW at 1.1 GHz
(estimates). `make signoff` runs it first among its checks, goes on with
every other check when it fails, and fails at the end.

Open, and not blocking sign-off:

- The 1.1 GHz grade keeps little margin at the top: +25.2 ps of setup at SS,
  on `dsp_out_ready` into the DSP output register and on `dsp_in_data` into
  the DSP input register, whose 650 ps outside the cluster leave 259 ps
  inside at 909 ps.
- Seven mutants survive the sign-off bench, which is locked: five change only
  the edges of a gated clock, one inverts an address bit of one bank wrapper
  at every access, and one shows only when a LOAD's command field passes a
  tile during a systolic GEMM. `make check-clock-gating` and `make
  check-directed` catch each of them (`doc/plan.rst`, "Directed checks").
- The SRAM macros' clocks are not gated. Their Liberty views charge each
  macro 2.69 mW of clock power whether it is accessed or not, but the locked
  macro models count core edges at the clock pin for their test hooks, so
  the change needs a bench change.
- A data output of the cluster may hold a stale word while its valid is low.
- The top's hold buffers depend on the placement: the same settings gave
  1,168 and 1,339 on two tiles with equal ports
  (`runs/mxe_cluster/12_grade_1100.rst`).
- The spine's stations are placed freely and checked against their data
  flow (`runs/mxe_cluster/09_spine_stations.rst`). The spine stays
  39.744 um wide (`doc/plan.rst`, "Spine width").
- The DRC deck runs on a sample of windows, with the SRAM macros as black
  boxes. LVS traces metal to the cells' pins, since the kit has no LVS deck.
- Power, IR drop and the SRAM paths are estimates, because the macros have
  typical-only views and planned power.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, and
the four tools listed in `tools/README.rst`, which also says which tool runs
each step. `make signoff` also needs ImageMagick's `magick` for the layout
pictures. Everything else is built from this checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and design checks at both levels, the tile's flow through placement on the 1.1 GHz constraints with its equivalence check, early sign-off of all four levels, the floorplan and scan checks, and the failing cases of the metal-only change's scripts and of the power caps |
| `make bench` | the twelve bench runs of the cluster testbench |
| `make bench-stop-mutants` | the stop on error run on each of 13 faults planted in the register file, one build each, which must fail on every one |
| `make rows-sweep` | the GEMM runs against the model at 6, 7 and 8 rows |
| `make signoff` | every level from RTL to GDS once, the sign-off command on each at both grades (`signoff-tile-1000`, `signoff-tile-1100`, `signoff-cluster-1000`, `signoff-cluster-1100`), and the project's own checks; `SIGNOFF_ARGS=--release` for a release, and `SIGNOFF_GRADE_ARGS` for the 1.1 GHz runs alone |
| `make handoff` | GDS, LEF, Liberty, netlist and SPEF of both levels in `build/handoff`, shared by the grades, and an SDC set for each grade |
| `make check-views` | the hand-off views read back: pins and grid in both orientations, the tile's Liberty against its own timing, the top's constraints |
| `make flat-timing`, `make port-budgets` | flat timing across both levels, and the tile port budget tables in `doc/port_budgets.rst`, each at both grades |
| `make checks`, `make checks-bad` | the project's own checks on the final layouts, and each on its failing case |
| `make metal-eco`, `make check-base-layers` | a metal-only change on a level's final database, and its base layers against the released GDS (`doc/integration.rst`, "Metal-only changes") |
| `make rc-correlation`, `make rc-correlation-bad` | the flow's extraction and timing of each final layout beside the sign-off runs of both grades, every mode at SS and FF, with the worst paths in `build/checks/rc_correlation`; the failing case spoils one slack of a copy of the tile's 1.1 GHz run |
| `make leakage` | each level's leakage at SS on its final layout (estimate) |
| `make power-breakdown`, `make power-breakdown-bad` | each level's sign-off power at TT by clock network, clock gates, registers of each unit, logic, repeaters, hold buffers, macros and leakage, in `build/power/breakdown.rst`; `POWER_SIGNOFF` names another sign-off folder, and the failing cases spoil a copy of the tile's power run |
| `make check-power-caps`, `make check-power-caps-bad` | the cluster's sign-off `power_mw` at both grades against the power targets of release 1.5, from each run's `report.json`; the failing cases spoil copies of two small reports in `tests/cases/cap_runs` |

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes, metal-only changes among them, in
`doc/integration.rst`, the review of the plan in `doc/design_review.rst` and
the releases in `doc/releases.rst`.
