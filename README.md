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

Release 1.3, commit 9ac03ba (`doc/releases.rst`). It is a full spin of both
levels: stop on error (`CTRL` bit 1) moves from the metal-only change of
release 1.2 into the RTL, 51 more clock gates cut the power of registers that
hold their value, and the top's budget checks credit the clock path that the
tile pins share with the stations. The figures are those of the release run,
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of that commit
(`runs/release_1_3.rst`). Where the Run column names a make target that `make
signoff` does not run, the figure comes from that target on the same layouts
(SHA-256 equal) in the build of the recorded runs. Figures that involve the
SRAM macros rest on their typical-only views and planned power, and are
estimates. The figures of earlier releases are in the release records that
`doc/releases.rst` names.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, and at least +25 ps at each level | tile +37.2 ps, top +54.6 ps | release run, both levels |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation, and at least +5 ps at FF | tile +8.6 ps, top +6.4 ps (FF) | release run, both levels |
| Modes | func, shift (200 MHz), bist | all three timed at SS, TT and FF | release run, both levels |
| Tensor latency, last operand beat in to first result out | at most 18 cycles | 14 cycles | bench `test=tensor_real`, `test=tensor_complex` in every sign-off run |
| 64 x 64 x 64 GEMM from loaded scratchpads | at most 2,600 cycles at 8 rows | 2,311 cycles | bench `test=workload` in every sign-off run |
| March C- over all 24 macros | under 16,000 cycles | 2,571 cycles | bench `test=bist` in every sign-off run |
| Stop on error (`CTRL` bit 1) | as `doc/interface.rst` specifies, its register on the scan chains | `test=regs +stop_on_error` passes on the RTL and both netlists; 13 of 13 planted faults caught; the register on a top chain | cluster sign-off, `make bench-stop-mutants`, `make check-floorplan-cluster` |
| Power, cluster, TT, `test=workload`, four tiles included | at most 183 mW | 170.3 mW (190.8 in 1.2), a tile 41.6 mW (estimate) | sign-off `power` at both levels, `make power-breakdown` |
| Hold buffers at the top | at most 1,300 | 899 (2,006 in 1.2) | `scripts/spine_figures.py` on the final DEF |
| Cell area | at most 1.2's: tile 3,541.0 um2, top 4,172.8 um2 | tile 3,477.2 um2, top 3,663.0 um2 | sign-off at both levels |
| Die area | tile at most 9,550 um2, cluster at most 49,800 um2 | 9,405.8 um2, 48,925 um2 | sign-off `goals` at every level |
| Tile outline | about 1:1.6 | 77.76 x 120.96 um (1:1.56) | `make floorplan-tile`, tile sign-off |
| Tile utilization (cells, spares and taps over core less macros) | 54%, within 53% to 55% placed | 53.5% placed; sign-off's `utilisation_pct` (macros counted) 69.2% | `make check-floorplan` |
| Tile pins | all on the spine-side long edge | 499 signal pins on the east edge, M4 and M6 | `make check-floorplan` |
| Channel between tiles | at most 10 um | 8.64 um | `make check-floorplan-cluster` |
| Cluster edges | DSP north, NoC south, control and test west | as specified | `make check-floorplan-cluster` |
| Spine stations | on their data flow | every group between its sources and destinations | `make check-floorplan-cluster` |
| Spare cells for metal-only changes | about 0.5% to 1% of cell area, spread; tile 22 and top 26 groups | tile 22 groups, 0.76%; top 26 groups, 0.83%; every logic cell within 25 um of a group | `make check-floorplan`, `make check-floorplan-cluster` |
| Tile port budgets met by the top | every margin 0 or more | least margin +200.9 ps setup, +11.0 ps hold | `make port-budgets` (`doc/port_budgets.rst`) |
| Routing layers | tile M1 to M6, top M7, M8 and M9 power | as specified | sign-off `routing` at every level |
| SLVT share | at most 28% at each level | 0% at both | `make check-slvt CHECK_STAGE=final` |
| Static IR drop, 0.5% tile and 2.5% top | 3% per rail in all | tile 0.42% VDD, 0.40% VSS; top 0.82% VDD, 0.81% VSS; 1.24% in all (estimate) | sign-off `ir` at every level |
| Functional SRAM path setup slack | at least 60 ps | 321.3 ps on the flow's parasitics (estimate) | `make check-sram-slack CHECK_STAGE=final` |
| Scan chains | at most 450 flops | tile 11 chains of 413 at most; top 20 chains of 342 at most | `make check-floorplan`, `make check-floorplan-cluster`, `make scan-shift` |
| Flat timing across both levels, every mode at SS and FF | no violation, setup at least +25 ps, hold at least +5 ps | setup +37.2 ps, hold +6.4 ps | `make flat-timing` |
| Hand-off views read back | every check passes | 17 of 17 | `make handoff check-views` |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS `mxe_tile` and `mxe_cluster`, with the release bars | release run, `runs/release_1_3.rst`, figures in `runs/signoff.csv` |

## Status

Release 1.3, commit 9ac03ba. Both levels are laid out again at the 54%
outline on the RTL of release 1.3, which changes the RTL frozen at commit
86336c6 for stop on error and the clock gates, each for a reason stated in
its commit (`doc/plan.rst`, "RTL freeze"). `make signoff
SIGNOFF_ARGS=--release` from a clean checkout into an empty build folder gave
SIGNOFF PASS for `mxe_tile` and `mxe_cluster` with the release bars, and every
project check passed (`runs/release_1_3.rst`). The releases, with their
commits, changes and known limits, are listed in `doc/releases.rst`. The
review's findings are listed with the run that covers each in
`doc/design_review.rst`. A change after a release is made on a copy of the
sources, or in metal on the spare cells (`doc/integration.rst`, "Metal-only
changes").

Open, and not blocking sign-off:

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
- The top's hold buffers depend on how the placer groups each stream's
  stations: the same settings gave 1,200 and 899 on two placements
  (`runs/mxe_cluster/11_clock_gating.rst`).
- The spine's stations are placed freely and checked against their data
  flow. Holding them in bands cost wire, repeaters and hold buffers, because
  the placer closes a band to all other cells
  (`runs/mxe_cluster/09_spine_stations.rst`).
- The spine could be about 31 um wide by its buses and cells, but a trial at
  31.1 um left routing violations at the east tiles' pin edge, so it stays
  39.744 um (`doc/plan.rst`, "Spine width").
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
| `make ci` | the test command: bench, mutants and design checks at both levels, the tile's flow through placement on the 1.1 GHz constraints with its equivalence check, early sign-off of all four levels, the floorplan and scan checks, and the failing cases of the metal-only change's scripts |
| `make bench` | the twelve bench runs of the cluster testbench |
| `make bench-stop-mutants` | the stop on error run on each of 13 faults planted in the register file, one build each, which must fail on every one |
| `make rows-sweep` | the GEMM runs against the model at 6, 7 and 8 rows |
| `make signoff` | every level from RTL to GDS once, the sign-off command on each at both grades (`signoff-tile-1000`, `signoff-tile-1100`, `signoff-cluster-1000`, `signoff-cluster-1100`), and the project's own checks; `SIGNOFF_ARGS=--release` for a release, and `SIGNOFF_GRADE_ARGS` for the 1.1 GHz runs alone |
| `make handoff` | GDS, LEF, Liberty, netlist and SPEF of both levels in `build/handoff`, shared by the grades, and an SDC set for each grade |
| `make check-views` | the hand-off views read back: pins and grid in both orientations, the tile's Liberty against its own timing, the top's constraints |
| `make flat-timing`, `make port-budgets` | flat timing across both levels, and the tile port budget tables in `doc/port_budgets.rst`, each at both grades |
| `make checks`, `make checks-bad` | the project's own checks on the final layouts, and each on its failing case |
| `make metal-eco`, `make check-base-layers` | a metal-only change on a level's final database, and its base layers against the released GDS (`doc/integration.rst`, "Metal-only changes") |
| `make rc-correlation` | the flow's extraction and timing of each final layout beside the sign-off run's, every mode at SS and FF |
| `make leakage` | each level's leakage at SS on its final layout (estimate) |
| `make power-breakdown`, `make power-breakdown-bad` | each level's sign-off power at TT by clock network, clock gates, registers of each unit, logic, repeaters, hold buffers, macros and leakage, in `build/power/breakdown.rst`; `POWER_SIGNOFF` names another sign-off folder, and the failing cases spoil a copy of the tile's power run |

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes, metal-only changes among them, in
`doc/integration.rst`, the review of the plan in `doc/design_review.rst` and
the releases in `doc/releases.rst`.
