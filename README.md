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

Figures are those of the whole sign-off runs recorded at commit e4818cd
(`runs/mxe_tile/06_outline_signoff.rst`, `runs/mxe_cluster/08_outline_signoff.rst`,
`runs/signoff.csv`), which the release run of commit 5a9a01d reproduced
exactly from a clean checkout (`runs/release.rst`). Flat timing is from commit
d1d7eee and the release run. Figures that
involve the SRAM macros rest on their typical-only views and planned power,
and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | tile +49.4 ps, cluster +65.2 ps | whole sign-off runs |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation | tile +11.2 ps, cluster +9.1 ps (FF) | whole sign-off runs |
| Modes | func, shift (200 MHz), bist | all three timed at SS, TT and FF | whole sign-off runs |
| Tensor latency, last operand beat in to first result out | at most 18 cycles | 14 cycles | bench `test=tensor_real`, `test=tensor_complex` in both sign-off runs |
| 64 x 64 x 64 GEMM from loaded scratchpads | at most 2,600 cycles at 8 rows | 2,311 cycles | bench `test=workload` in both sign-off runs |
| March C- over all 24 macros | under 16,000 cycles | 2,571 cycles | bench `test=bist` in both sign-off runs |
| Die area | tile at most 9,550 um2, cluster at most 49,800 um2 | 9,405.8 um2, 48,925 um2 | sign-off `goals` at both levels |
| Tile outline | about 1:1.6 | 77.76 x 120.96 um (1:1.56) | `make floorplan-tile`, tile sign-off |
| Tile utilization (cells and taps over core less macros) | 54% | 54.2% placed, 55.8% final; sign-off's `utilisation_pct` (macros counted) 69.4% | `make check-floorplan` on the signed-off layout, final DEF |
| Tile pins | all on the spine-side long edge | 499 signal pins on the east edge, M4 and M6 | `make check-floorplan` |
| Channel between tiles | at most 10 um | 8.64 um | `make check-floorplan-cluster` |
| Cluster edges | DSP north, NoC south, control and test west | as specified | `make check-floorplan-cluster` |
| Routing layers | tile M1 to M6, top M7, M8 and M9 power | as specified | sign-off `routing` at both levels |
| SLVT share | at most 28% at each level | 0% at both | `make check-slvt CHECK_STAGE=final` |
| Static IR drop, 0.5% tile and 2.5% top | 3% per rail in all | tile 0.42% VDD, 0.40% VSS; top 0.87% VDD, 0.87% VSS; 1.29% in all (estimate) | sign-off `ir` at both levels |
| Functional SRAM path setup slack | at least 60 ps | 256.6 ps on the tile sign-off's SS parasitics, 274.9 ps on the flow's (estimate) | `make check-sram-slack CHECK_STAGE=final`, with and without the sign-off SPEF; the second in the release run |
| Scan chains | at most 450 flops | tile 11 chains of 412 at most; top 20 chains of 341 at most | `make check-floorplan`, `make check-floorplan-cluster`, `runs/scan_shift.rst` |
| Flat timing across both levels, every mode at SS and FF | no violation | setup +49.4 ps, hold +9.1 ps | `make flat-timing`, `runs/flat_timing.rst` |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS `mxe_tile`, SIGNOFF PASS `mxe_cluster`, with the release bars | release run, `runs/release.rst`, figures in `runs/signoff.csv` |

## Status

Release 1.0 (tag `v1.0`). Both levels are signed off at the 54% outline on
the RTL frozen at commit 86336c6. `make signoff SIGNOFF_ARGS=--release` from a
clean checkout into an empty build folder rebuilt both levels from RTL to GDS
and gave SIGNOFF PASS for `mxe_tile` and then for `mxe_cluster` with the
release bars, and every project check passed (`runs/release.rst`). The
review's findings are listed with the run that covers each in
`doc/design_review.rst`. From the freeze on, an RTL change needs a reason from
a report, a review or a failing test, stated in its commit.

Open, and not blocking sign-off:

- Five mutants survive the sign-off bench, three in the tile and two at the
  top. Each holds a clock gate open, which changes no output, and the sign-off
  bench may not look inside the design. `make check-clock-gating` counts the
  gated edges in its own simulation and catches every one of them.
- The top places three groups of stations away from their data flow (the
  south tiles' second data station, the first NoC load station and the south
  tiles' first return stations), which costs repeaters along the spine.
  Placement regions for them were not tried
  (`runs/mxe_cluster/07_cell_growth.rst`).
- The tile's hold budgets do not match what the top delivers: the earliest
  `ld_` input arrives 16.6 ps after the tile's edge against a 25 ps minimum,
  and the spine needs some outputs held 6.2 ps past the edge against 0. The
  tile's hold margin covers both, as the top's sign-off and flat timing show
  (`doc/port_budgets.rst`); a new hardening should budget 10 ps each way.
- The DRC deck ran on a sample of windows, 36 of 104 in the tile and 104 of
  520 at the top, with the SRAM macros as black boxes. LVS traces metal to
  the cells' pins, since the kit has no LVS deck.
- Power, IR drop and the SRAM paths are estimates, because the macros have
  typical-only views and planned power.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, and
the four tools listed in `tools/README.rst`, which also says which tool runs
each step. `make signoff` also needs ImageMagick's `magick` for the layout
pictures. Everything else is built from this checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and design checks at both levels, the tile's flow through placement with its equivalence check, early sign-off of both levels and the floorplan and scan checks |
| `make bench` | the twelve bench runs of the cluster testbench |
| `make rows-sweep` | the GEMM runs against the model at 6, 7 and 8 rows |
| `make signoff` | every level from RTL to GDS, the sign-off command on each, and the project's own checks; `SIGNOFF_ARGS=--release` for a release |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make check-views` | the hand-off views read back: pins and grid in both orientations, the tile's Liberty against its own timing, the top's constraints |
| `make flat-timing`, `make port-budgets` | flat timing across both levels, and the tile port budget tables in `doc/port_budgets.rst` |
| `make checks`, `make checks-bad` | the project's own checks on the final layouts, and each on its failing case |

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
review of the plan in `doc/design_review.rst`.
