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

Figures come from the runs named in the last column, on the commit that
records that run in `runs/`. Figures that involve the SRAM macros rest on their
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | tile +34.5 ps, cluster +9.8 ps | whole sign-off runs, `runs/mxe_tile/04_signoff_pass.rst` and `runs/mxe_cluster/06_signoff_pass.rst` |
| Hold at SS, TT and FF, 8 ps uncertainty | no violation | tile +11.2 ps, cluster +13.2 ps (FF) | as above |
| Modes | func, shift (200 MHz), bist | all three timed at SS, TT and FF | as above |
| Tensor latency, last operand beat in to first result out | at most 18 cycles | 14 cycles | bench `test=tensor_real`, `test=tensor_complex` |
| 64 x 64 x 64 GEMM from loaded scratchpads | at most 2,600 cycles at 8 rows | 2,311 cycles | bench `test=workload` |
| March C- over all 24 macros | under 16,000 cycles | 2,571 cycles | bench `test=bist` |
| Tile outline | about 1:1.6 | 77.76 x 125.28 um (1:1.61) | `runs/mxe_tile/01_rebuild.rst` |
| Tile utilization (cells and taps over core less macros) | 54% | 51.8% placed, 57.7% final; sign-off's `utilisation_pct` (macros counted) 70.3% | `make check-floorplan`, tile sign-off |
| Tile pins | all on the spine-side long edge | 499 signal pins on the east edge, M4 and M6 | `make check-floorplan` |
| Channel between tiles | at most 10 um | 8.64 um | `make check-floorplan-cluster` |
| Cluster edges | DSP north, NoC south, control and test west | as specified | `make check-floorplan-cluster` |
| Routing layers | tile M1 to M6, top M7, M8 and M9 power | as specified | sign-off `routing` at both levels |
| SLVT share | at most 28% at each level | 0% at both | `make check-slvt` |
| Static IR drop, 0.5% tile and 2.5% top | 3% per rail in all | tile 0.42% VDD, 0.40% VSS; top 0.93% VDD, 0.96% VSS; 1.36% in all (estimate) | sign-off `ir` at both levels |
| Functional SRAM path setup slack | at least 60 ps | 584.0 ps (estimate) | `make check-sram-slack CHECK_STAGE=final`, `runs/make_signoff.rst` |
| Scan chains | at most 450 flops | tile 11 chains of 412 at most; top 20 chains of 341 at most | `make check-floorplan`, `make check-floorplan-cluster` |
| Flat timing across both levels, every mode at SS and FF | no violation | setup +13.9 ps, hold +5.2 ps | `make flat-timing`, `runs/flat_timing.rst` |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS `mxe_tile`, SIGNOFF PASS `mxe_cluster` | whole sign-off runs, figures in `runs/signoff.csv` |

## Status

Both levels are signed off: the whole sign-off run gave SIGNOFF PASS for
`mxe_tile` and then for `mxe_cluster` on the same RTL and GDS, with no
pending item. The RTL is frozen at commit 86336c6. Since then an RTL change
needs a reason from a report, a review or a failing test, stated in its
commit. What the sign-off command does not measure is held by the project's
own checks (`make checks`, `make scan-shift`, `make flat-timing`,
`make check-floorplan`), and `doc/design_review.rst` lists each finding of
the review with the run that covers it. The mutants that survive, each with
its reason, are listed in `doc/plan.rst`. `make signoff` from a clean
checkout rebuilt both levels, passed the tile and, once a Makefile fault in
streaming the top's GDS was mended, the top and every one of the project's own
checks (`runs/make_signoff.rst`).

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, and
the four tools listed in `tools/README.rst`, which also says which tool runs
each step. Everything else is built from this checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and design checks at both levels, the tile's flow through placement with its equivalence check, early sign-off of both levels and the floorplan and scan checks |
| `make bench` | the twelve bench runs of the cluster testbench |
| `make rows-sweep` | the GEMM runs against the model at 6, 7 and 8 rows |
| `make signoff` | every level from RTL to GDS, the sign-off command on each, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
review of the plan in `doc/design_review.rst`.
