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

Release 1.2, commit e421f2f (`doc/releases.rst`). It adds stop on error
(`CTRL` bit 1) to the top of release 1.1 as a metal-only change on the top's
spare cells: the changed top `mxe_cluster_eco1` keeps every cell, the tile
and the base layers of 1.1. The figures are those of the release run, `make
signoff SIGNOFF_ARGS=--release` from a clean checkout of that commit, which
rebuilt the tile and the 1.1 top to the layouts recorded for release 1.1 and
the changed top to the one recorded in `runs/signoff.csv`
(`runs/release_1_2.rst`). Where the Run column names a make target that `make
signoff` does not run, the figure comes from that target on the same layouts
(SHA-256 equal) in the build of the recorded runs. The targets of the changed
top, those that end in `-eco1`, exist at that commit only (`doc/releases.rst`
gives the command that rebuilds each release). Figures that involve the
SRAM macros rest on their typical-only views and planned power, and are
estimates. The figures of earlier releases are in `runs/release.rst` and
`runs/release_1_1.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | tile +29.7 ps, top +37.9 ps (1.1), changed top +37.5 ps | release run, all three levels |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation | tile +7.4 ps, top +13.8 ps, changed top +13.8 ps (FF) | release run, all three levels |
| Modes | func, shift (200 MHz), bist | all three timed at SS, TT and FF | release run, all three levels |
| Tensor latency, last operand beat in to first result out | at most 18 cycles | 14 cycles | bench `test=tensor_real`, `test=tensor_complex` in every sign-off run |
| 64 x 64 x 64 GEMM from loaded scratchpads | at most 2,600 cycles at 8 rows | 2,311 cycles | bench `test=workload` in every sign-off run |
| March C- over all 24 macros | under 16,000 cycles | 2,571 cycles | bench `test=bist` in every sign-off run |
| Stop on error (`CTRL` bit 1) | as `doc/interface.rst` specifies | `test=regs +stop_on_error` passes on the patched RTL and netlists; it catches 13 of 13 planted faults of the change | changed top's sign-off, `make bench-eco1-mutants` |
| Metal-only change | no cell added, removed, resized or moved; M1 and below, M8 and M9 unchanged; at most the 24 rerouted nets that the plan derives | 0 cells added, removed, resized or moved; 24 nets rerouted; 20 base layers equal to 1.1's by XOR | changed top's sign-off `frozen` and `goals`, `make check-base-layers` |
| Die area | tile at most 9,550 um2, cluster at most 49,800 um2 | 9,405.8 um2, 48,925 um2 (both tops) | sign-off `goals` at every level |
| Tile outline | about 1:1.6 | 77.76 x 120.96 um (1:1.56) | `make floorplan-tile`, tile sign-off |
| Tile utilization (cells, spares and taps over core less macros) | 54% | 54.5% placed, 56.6% final; sign-off's `utilisation_pct` (macros counted) 69.9% | `make check-floorplan`, final DEF |
| Tile pins | all on the spine-side long edge | 499 signal pins on the east edge, M4 and M6 | `make check-floorplan` |
| Channel between tiles | at most 10 um | 8.64 um | `make check-floorplan-cluster` |
| Cluster edges | DSP north, NoC south, control and test west | as specified | `make check-floorplan-cluster` |
| Spine stations | on their data flow | every group between its sources and destinations | `make check-floorplan-cluster` |
| Spare cells for metal-only changes | about 0.5% to 1% of cell area, spread | tile 22 groups, 0.75%; top 26 groups, 0.74%, 3 of them used by the change; every logic cell within 25 um of a group | `make check-floorplan`, `make check-floorplan-cluster` |
| Tile port budgets met by the top | every margin 0 or more | least margin +190.5 ps setup, +15.7 ps hold (1.1 top), +190.5 ps and +15.6 ps (changed top) | `make port-budgets` (`doc/port_budgets.rst`), `make port-budgets-eco1` |
| Routing layers | tile M1 to M6, top M7, M8 and M9 power | as specified | sign-off `routing` at every level |
| SLVT share | at most 28% at each level | 0% at both | `make check-slvt CHECK_STAGE=final` |
| Static IR drop, 0.5% tile and 2.5% top | 3% per rail in all | tile 0.42% VDD, 0.40% VSS; top 0.88% VDD, 0.87% VSS (both tops); 1.30% in all (estimate) | sign-off `ir` at every level |
| Functional SRAM path setup slack | at least 60 ps | 351.2 ps on the tile sign-off's SS parasitics, 351.9 ps on the flow's (estimate) | `make check-sram-slack CHECK_STAGE=final`, with and without the sign-off SPEF |
| Scan chains | at most 450 flops | tile 11 chains of 412 at most; top 20 chains of 341 at most, the same in the changed top | `make check-floorplan`, `make check-floorplan-cluster`, `make scan-shift`, `make scan-shift-eco1` |
| Flat timing across both levels, every mode at SS and FF | no violation | setup +29.7 ps, hold +10.1 ps, with either top | `make flat-timing`, `make flat-timing-eco1` |
| Hand-off views read back | every check passes | 17 of 17 for release 1.1 and for release 1.2 | `make check-views`, `make check-views-eco1` |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS `mxe_tile`, `mxe_cluster` and `mxe_cluster_eco1`, with the release bars | release run, `runs/release_1_2.rst`, figures in `runs/signoff.csv` |

## Status

Release 1.2, commit e421f2f. The tile and the top of release 1.1 are
signed off at the 54% outline on the RTL frozen at commit 86336c6, and the
changed top `mxe_cluster_eco1` is signed off on the same layout with stop on
error made in metal and vias on three of its spare groups. `make signoff
SIGNOFF_ARGS=--release` from a clean checkout into an empty build folder gave
SIGNOFF PASS for `mxe_tile`, `mxe_cluster` and `mxe_cluster_eco1` with the
release bars, and every project check passed (`runs/release_1_2.rst`). The
releases, with their commits, changes and known limits, are listed in
`doc/releases.rst`. The review's findings are listed with the run that covers
each in `doc/design_review.rst`. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, stated in its commit, and a
change after a release is a patch in `eco/` on a copy of the sources.

The change costs the changed top 0.3 ps of setup at SS (+37.5 against
+37.9 ps) and 223 um of wire. The sign-off's extraction gives the root of
`core_clk` 0.69 fF more where the new wires cross it, so the tiles' clock
arrives 1.4 ps later and the port budgets' reference times move by as much.

Open, and not blocking sign-off:

- The stop register is a spare flop on no scan chain, so scan test covers no
  fault in it or in its next-state gates. The bench's stop runs are their
  only test (`doc/plan.rst`, "Stop on error").
- The sign-off's `frozen` check counts the change's new V1 vias on the spare
  cells' M1 pins as M1 shapes, so the changed nets are listed under
  `frozen.except` in the changed top's sign-off configuration. `make
  check-base-layers` shows M1 and every layer below it unchanged in the GDS.
- Five mutants survive the sign-off bench, three in the tile and two at the
  top (the same two at the changed top). Each holds a clock gate open, which
  changes no output, and the sign-off bench may not look inside the design.
  `make check-clock-gating` counts the gated edges in its own simulation and
  catches every one of them.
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
| `make ci` | the test command: bench, mutants and design checks at both levels, the tile's flow through placement with its equivalence check, early sign-off of both levels, the floorplan and scan checks, and the failing cases of the metal-only change's scripts |
| `make bench` | the twelve bench runs of the cluster testbench |
| `make bench-stop-mutants` | the stop on error run on each of 13 faults planted in the register file, one build each, which must fail on every one |
| `make rows-sweep` | the GEMM runs against the model at 6, 7 and 8 rows |
| `make signoff` | every level from RTL to GDS, the sign-off command on each, and the project's own checks; `SIGNOFF_ARGS=--release` for a release |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make check-views` | the hand-off views read back: pins and grid in both orientations, the tile's Liberty against its own timing, the top's constraints |
| `make flat-timing`, `make port-budgets` | flat timing across both levels, and the tile port budget tables in `doc/port_budgets.rst` |
| `make checks`, `make checks-bad` | the project's own checks on the final layouts, and each on its failing case |
| `make metal-eco`, `make check-base-layers` | a metal-only change on a level's final database, and its base layers against the released GDS (`doc/integration.rst`, "Metal-only changes") |
| `make rc-correlation` | the flow's extraction and timing of each final layout beside the sign-off run's, every mode at SS and FF |
| `make leakage` | each level's leakage at SS on its final layout (estimate) |
| `make power-breakdown`, `make power-breakdown-bad` | each level's sign-off power at TT by clock network, clock gates, registers of each unit, logic, repeaters, hold buffers, macros and leakage, in `build/power/breakdown.rst`; `POWER_SIGNOFF` names another sign-off folder, and the failing cases spoil a copy of the tile's power run |

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes, metal-only changes among them, in
`doc/integration.rst`, the review of the plan in `doc/design_review.rst` and
the releases in `doc/releases.rst`.
