Releases
========

A release is a commit of ``main`` from which ``make signoff
SIGNOFF_ARGS=--release`` in a clean checkout, with an empty build folder,
gave SIGNOFF PASS for every level that it builds (``mxe_tile`` and
``mxe_cluster``, in release 1.2 also ``mxe_cluster_eco1``, from release
1.4 on ``mxe_tile_1100`` and ``mxe_cluster_1100``, and from release 1.6 on
``mxe_tile_r6`` and ``mxe_cluster_r6``) and passed every
project check. A clone carries no tags, so this list is the record: each
release names its commit, the command that rebuilds it, what changed, its
verdicts and its known limits, and its run record in ``runs/`` gives the
figures.

To rebuild a release, check out its commit into a new folder and run its
command there with an empty build folder. The make targets that an entry
names are those of its commit, and a later commit may have renamed or
dropped them.

Release 1.6
-----------

Commit: 40f262d. Rebuild: ``make signoff SIGNOFF_ARGS=--release`` in a
clean checkout of 40f262d. Run record: ``runs/release_1_6.rst``. The commits
after 40f262d change only records and documents, except 6b4f0d9, which adds
the directed run ``bist_clear`` to ``make check-directed``, and 0bdf8da and
87b37a8, which add the tile's contract assertions and their guard. Synthesis
drops these, so the tile netlists and the release layouts are unchanged
(``runs/mxe_tile/12_contract_assertions.rst``).

Release 1.6 adds a second product of the same RTL, the six-row derivative
``mxe_cluster_r6`` (96 MACs a cycle, a die 12% smaller), signed off at
1.0 GHz as ``mxe_tile_r6`` and ``mxe_cluster_r6``, beside the full part at
both grades.

Changes against 1.5:

- ``PART`` selects the full part or the derivative (``parts/*.mk``), each
  with its own build folder, design descriptions, sign-off configurations
  and flow settings (``flow/*/setup_r6.tcl``), on the same scripts. The
  tile's macro band is a list of columns, and the derivative's has three.
- ``make signoff`` signs off the full part and then the derivative, in a make
  of its own with ``SIGNOFF_DERIVATIVE_ARGS``, and ends with each level's
  verdict. Both parts run ``make handoff check-views`` and ``make
  check-part-settings`` in it.
- The bench's reset edge is a setting of each part (220 and 216), used by
  the design descriptions, ``make bench`` and the SRAM hook cases.
- The tile times its scan inputs for setup in ``shift`` alone, proved by
  ``make check-scan-inputs``, and its ECO reads its constraints over the
  extracted wires. Both moved the full part's layouts.
- The simulator's options moved to the tool layer, the two unused hook cases
  run in ``make check-sram-hooks`` (9 faults), and ``make rows-sweep`` has a
  record (``runs/rows_sweep.rst``).

Verdicts: SIGNOFF PASS at all six levels with the release bars, every project
check of both parts passed. Full part: setup at SS +118.1 ps in the tile and
+99.1 ps at the top at 1.0 GHz (+111.7 ps on its worst functional path),
+27.1 and +20.7 ps at 1.1 GHz; hold at FF +11.1 and +6.8 ps; power 124.25
and 135.98 mW (estimates). Derivative: setup +132.3 ps and +90.7 ps (+110.9
ps functional), hold +11.3 and +6.9 ps, flat timing +88.6 ps and +6.9 ps,
power 28.93 mW a tile and 119.25 mW a cluster (estimates), dies of 8,151.7
and 43,132.5 um2.

Known limits:

- The derivative's placed utilization is 54.9%, near the top of its window,
  because 13 height steps allow no outline nearer 54%.
- The derivative is signed off at 1.0 GHz only, and its stop-on-error faults
  run at eight rows.
- The limits of 1.5 still hold, with +20.7 ps at the top at 1.1 GHz.

Release 1.5
-----------

Commit: e8ef6c1. Rebuild: ``make signoff SIGNOFF_ARGS=--release`` in a
clean checkout of e8ef6c1. Run record: ``runs/release_1_5.rst`` (the commits
after e8ef6c1 change only records and documents).

Release 1.5 recovers power. Each SRAM macro's clock is gated by the macro's
own accesses (``doc/plan.rst``, "SRAM macro clocks"), which takes the
cluster from 171.1 to 124.2 mW at 1.0 GHz and from 187.6 to 135.9 mW at
1.1 GHz, every other target of release 1.4 kept.

Changes against 1.4:

- One clock gate per macro in ``mxe_sram_wrap``, enabled by the macro's chip
  enable after the BIST select, with the reset and ``scan_en`` terms of every
  functional gate: 24 gates in the cluster. The tree absorbs the gate's
  delay, and nothing else in the RTL changed.
- The macro models in ``sram/`` are the project's own from this release.
  Their test hooks count the tile's core clock by an upward reference
  (``MXE_SRAM_HOOKS``, ``MXE_SRAM_HOOKS_SCOPE``), and report a lost access
  and an unknown chip enable after a reset. ``make check-sram-hooks`` and
  ``make check-sram-hooks-netlist`` plant a fault for each hook.
- ``make check-clock-gating`` covers the 125 gates, and checks every macro
  pin for lost accesses and idle edges against the prediction.
- ``make check-power-caps`` holds the cluster's power to 135 and 148 mW in
  ``make signoff``. ``make rc-correlation`` compares the flow with the
  sign-off runs of both grades, and the design descriptions name the
  constraints that the flow closes on.
- The top's ECO and final report read the constraints again over the
  extracted wires, so that the port delays take sign-off's reference
  register (``runs/mxe_cluster/13_port_reference.rst``).

Verdicts: SIGNOFF PASS ``mxe_tile``, ``mxe_tile_1100``, ``mxe_cluster``
and ``mxe_cluster_1100`` with the release bars, every project check passed.
Setup at SS at 1.0 GHz +83.1 ps in the tile and +107.6 ps at the top, at
1.1 GHz +39.4 ps and +23.9 ps; hold at FF +11.0 ps and +7.1 ps at both
grades; flat timing +109.4 ps and +26.3 ps of setup, +7.2 ps of hold. Power
at TT on the workload 124.2 mW for the cluster at 1.0 GHz (171.1 mW in 1.4)
and 135.9 mW at 1.1 GHz (187.6 mW), estimates, within the caps of 135 and
148 mW. Hold buffers at the top 1,124 (1,217). Cell area 3,536.4 um2 in the
tile and 3,740.4 um2 at the top, on the dies of 1.4.

Known limits:

- The 1.1 GHz grade keeps +23.9 ps of setup at SS at the top, on the DSP
  input data.
- Eight mutants survive the sign-off bench, the held-open macro gate among
  them. Own checks catch each (``doc/plan.rst``, "Directed checks").
- A ``+reset_busy`` that names no macro turns the write in flight hook off
  unseen (``runs/mxe_tile/09_sram_hook_faults.rst``).
- A data output of the cluster may hold a stale word while its valid is
  low (``doc/interface.rst``, "Clock gating").
- The limits of 1.1 that concern the DRC sample, LVS and the estimates still
  hold.

Release 1.4
-----------

Commit: 16cb5c6. Rebuild: ``make signoff SIGNOFF_ARGS=--release`` in a
clean checkout of 16cb5c6. Run record: ``runs/release_1_4.rst`` (the commits
after 16cb5c6 change only records and documents).

Release 1.4 adds the 1.1 GHz speed grade. Both levels are laid out once, at
909 ps, on the RTL of release 1.3 and at its outlines, and each layout is
signed off at 1.0 GHz and at 1.1 GHz (``doc/plan.rst``, "Speed grades").

Changes against 1.3:

- The 1.1 GHz grade's levels ``mxe_tile_1100`` and ``mxe_cluster_1100``, with
  their limits, constraints (``constraints/LEVEL_1100_MODE.sdc``) and
  sign-off configurations. The flow closes on the 1.1 GHz constraints, and
  the tile's budget model takes that grade's shares.
- Synthesis keeps the stream output stage ``mxe_stream_out`` as a module,
  so that the ready of the DSP and NoC output ports passes one select before
  each flop (``runs/mxe_cluster/12_grade_1100.rst``).
- The tile's ECO repairs hold under 12 ps, and the top's ECO pads hold to
  8 ps. The top's placement repairs ``test_mode``'s net with its case lifted.
- ``make signoff`` runs four sign-offs on the same layouts, then the
  project's checks, with flat timing and port budgets at both grades. The
  hand-off gives one set of layout views and an SDC set for each grade, and
  ``make check-views`` reads both. CI runs the early sign-off of all four
  levels.
- A fold of the array cell's negation into the product's adder tree was
  tried and dropped (``runs/mxe_tile/08_grade_1100.rst``), so the RTL is
  that of release 1.3.

Verdicts: SIGNOFF PASS ``mxe_tile``, ``mxe_tile_1100``, ``mxe_cluster``
and ``mxe_cluster_1100`` with the release bars, every project check passed.
Setup at SS at 1.0 GHz +101.8 ps in the tile and +89.3 ps at the top, at
1.1 GHz +29.5 ps and +25.2 ps; hold at FF +8.8 ps and +7.1 ps at both
grades; flat timing +90.1 ps and +26.0 ps of setup, +6.6 ps of hold. Power
at TT on the workload 171.1 mW for the cluster at 1.0 GHz (170.3 mW in 1.3)
and 187.6 mW at 1.1 GHz, estimates. Hold buffers at the top 1,217 (899).
Cell area 3,571.5 um2 in the tile and 3,699 um2 at the top, on the dies of
1.3.

Known limits:

- The 1.1 GHz grade keeps +25.2 ps of setup at SS at the top, on the DSP
  ports' paths inside the cluster.
- The SRAM macros' clocks are not gated, for the reason given in 1.3
  (gated in 1.5).
- Seven mutants survive the sign-off bench. Own checks catch each
  (``doc/plan.rst``, "Directed checks").
- A data output of the cluster may hold a stale word while its valid is
  low (``doc/interface.rst``, "Clock gating").
- ``make rc-correlation`` compares the flow with the 1.0 GHz sign-off runs
  alone.
- The limits of 1.1 that concern the DRC sample, LVS and the estimates still
  hold.

Release 1.3
-----------

Commit: 9ac03ba. Rebuild: ``make signoff SIGNOFF_ARGS=--release`` in a
clean checkout of 9ac03ba. Run record: ``runs/release_1_3.rst`` (the commits
after 9ac03ba change only records and documents).

Both levels are synthesized and laid out again from new RTL, at the same
outlines.

Changes against 1.2:

- Stop on error is built in the register file's RTL (``doc/plan.rst``,
  "Stop on error"). Its register is an ordinary reset register on one of the
  top's scan chains, and the cluster's sign-off bench runs ``test=regs
  +stop_on_error`` in place of ``test=regs``. ``make bench-stop-mutants``
  plants the 13 faults of the change in a copy of the RTL. The changed top
  ``mxe_cluster_eco1`` and its targets are gone, and the scripts that a
  metal-only change on 1.3 would use are in ``flow/metal_eco`` and
  ``scripts`` (``doc/integration.rst``, "Metal-only changes").
- 51 more clock gates, 15 in each tile and 36 at the top, on the registers
  that hold their value between loads: the cells' drain registers, the bank
  wrappers' access and read registers and the port output registers of the
  tile, and the spine's data stations, the port units' data registers, the
  store FIFO entries, the GEMM result buffers and the command queue at the
  top (``doc/plan.rst``, "Clock gates"). The stations that carry the tiles'
  reset stay ungated, and those that carry BIST fields open for a whole BIST
  run. ``make check-clock-gating`` counts the edges of all 101 gated clocks
  in 21 windows, and ``make check-directed`` catches the two functional
  mutants that the locked bench leaves alive.
- The top's ECO times the tile pins through a budget model of the tile, with
  the clock path that they share with the stations credited
  (``runs/mxe_cluster/10_budget_common_path.rst``), and every hold repair of
  the top is made on the ECO's extracted wires, padded to 7 ps. Every hold
  repair of both levels pads only the checks that miss.
- The tile repairs setup 15 ps past the period in its tree and route steps.
- The top's placement keeps the gated clock nets out of its early repair,
  and its spare step leaves out the grid points of the east channel.
- ``make power-breakdown`` gives each level's sign-off power by group of
  cells (``runs/power_breakdown_1_3.rst``). The hand-off SPEF carries a fixed
  date, so the hand-off files are equal by content on a rebuild.

Verdicts: SIGNOFF PASS ``mxe_tile`` and ``mxe_cluster`` with the release bars,
every project check passed. Power at TT on the workload 170.3 mW for the
cluster (190.8 mW in 1.2) and 41.6 mW for a tile (43.9 mW), estimates. Setup
at SS +37.2 ps in the tile and +54.6 ps at the top, hold at FF +8.6 ps and
+6.4 ps, flat timing +37.2 ps and +6.4 ps. Hold buffers at the top 899
(2,006). Cell area 3,477.2 um2 in the tile and 3,663.0 um2 at the top.

Known limits:

- The SRAM macros' clocks are not gated. Their Liberty views give each macro
  2.69 mW of clock power whether it is accessed or not, but the locked macro
  models count core edges at their clock pins for their test hooks, so the
  change needs a bench change.
- Seven mutants survive the sign-off bench. Own checks catch each
  (``doc/plan.rst``, "Directed checks").
- A data output of the cluster may hold a stale word while its valid is
  low (``doc/interface.rst``, "Clock gating").
- The limits of 1.1 that concern the DRC sample, LVS and the estimates still
  hold.

Release 1.2
-----------

Commit: e421f2f. Rebuild: ``make signoff SIGNOFF_ARGS=--release`` in a
clean checkout of e421f2f. Run record: ``runs/release_1_2.rst`` (the commits
after e421f2f change only records and documents). The changed top and its
targets (``signoff-eco1``, ``handoff-eco1``, ``checks-eco1``,
``bench-eco1-mutants``) were dropped after this release, when stop on error
moved into the RTL.

Changes against 1.1:

- ``CTRL`` bit 1, stop on error (``doc/interface.rst``, "Stop on error"),
  made as a metal-only change of the 1.1 top on ten spare cells of three
  groups. The tile and every cell of the top stay as they are: no cell is
  added, removed, resized or moved, M1 and every layer below it and M8 and M9
  are unchanged, and only the 24 nets whose pins change have new wire
  (``doc/plan.rst``, "Stop on error"; ``runs/mxe_cluster_eco1/01_stop_on_error.rst``).
  The changed top is the design ``mxe_cluster_eco1``, whose module is still
  ``mxe_cluster``. Its RTL and bench changes are the patch
  ``eco/mxe_cluster_eco1.patch``, and the committed RTL stays that of 1.1,
  so make rebuilds both 1.1 layouts to their recorded SHA-256.
- The bench gains the stop on error cases, run after the register run in the
  sign-off's twelfth run of the changed top. ``make bench-eco1-mutants``
  plants 13 faults of the change, and that run catches each.
- New checks of the changed top: the GDS against 1.1's on every layer up to
  M1 (``make check-base-layers``), the four-state reset of its netlist with
  the new register judged (``make check-reset-unknowns-eco1``), and its scan
  shift, flat timing, port budgets and hand-off views.
- The hand-off SDCs are written in the layout tool (``tools/README.rst``,
  "Hand-off SDCs"). The views of release 1.2 are those of ``make
  handoff-eco1``.

Verdicts: SIGNOFF PASS ``mxe_tile``, ``mxe_cluster`` and ``mxe_cluster_eco1``
with the release bars, every project check passed, the rebuilt DEFs and GDS
of the tile and the 1.1 top had the SHA-256 recorded for release 1.1, and
those of the changed top that of its recorded run. The changed top: setup
+37.5 ps at SS, hold +13.8 ps at FF, flat timing +29.7 ps and +10.1 ps, 0
cells added, removed, resized or moved, 24 nets rerouted.

Known limits:

- The stop register is a spare flop on no scan chain, so scan test covers no
  fault in it or its next-state logic. Only the bench's stop runs do.
- The sign-off's ``frozen`` check counts the new V1 vias on the spare cells'
  M1 pins as M1 shapes, so the changed nets are listed under
  ``frozen.except``. The XOR of the GDS shows the M1 mask unchanged.
- The limits of 1.1 below still hold.

Release 1.1
-----------

Commit: e589f67. Rebuild: ``make signoff SIGNOFF_ARGS=--release THREADS=8``
in a clean checkout of e589f67. Run record: ``runs/release_1_1.rst`` (the
commits after e589f67 change only records and documents).

Changes against 1.0:

- Spare cells at both levels: 22 groups of 11 cells in each tile and 26 at
  the top, on a regular grid, inputs tied, outputs open, kept through every
  repair and the ECO, and checked by the floorplan checks
  (``doc/plan.rst``, "Spare cells"; ``doc/integration.rst``, "Metal-only
  changes").
- The top times the tile pins against the tile's port budgets in its ECO, as
  well as through the tile's timing views, and repairs hold on the spine's
  side. The tile now promises 30 ps of hold on its station outputs. Every row
  of ``doc/port_budgets.rst`` has a margin of 0 or more.
- The flow's layer RC is calibrated to sign-off's extraction
  (``flow/common/rc.tcl``), so the flow repairs against the wires that
  sign-off sees.
- The spine stations' places were derived from their data flow, and the
  floorplan check holds each to the stretch between its sources and its
  destinations. Bands that the placer keeps other cells out of were tried and
  not kept (``runs/mxe_cluster/09_spine_stations.rst``).
- The floorplan check, the views check's pins and ports and the SRAM slack
  check run in the layout tool; ``tools/README.rst`` says for each step that
  stays in an open tool what the layout tool did wrong there.

Verdicts: SIGNOFF PASS ``mxe_tile`` and SIGNOFF PASS ``mxe_cluster`` with the
release bars, every project check passed, and the rebuilt final DEFs and GDS
of both levels had the SHA-256 of the recorded sign-off runs. Setup +29.7 ps
(tile) and +37.9 ps (top) at SS, hold +7.4 ps and +13.8 ps at FF, flat timing
+29.7 ps and +10.1 ps.

Known limits:

- The DRC deck runs on a sample of windows, with the SRAM macros as black
  boxes, and LVS traces metal to the cells' pins, since the kit has no LVS
  deck.
- Power, IR drop and the SRAM paths are estimates, since the macros have
  typical-only views and planned power.
- Five mutants survive the sign-off bench; ``make check-clock-gating``
  catches each.
- Honouring the tile budgets costs the top about 1,380 hold buffers
  (``runs/mxe_cluster/09_spine_stations.rst``).

Release 1.0
-----------

Commit: 2eaa7bc. Rebuild: ``make signoff SIGNOFF_ARGS=--release THREADS=8``
in a clean checkout of 5a9a01d, the commit of the release run. Run record:
``runs/release.rst`` (the commits up to 2eaa7bc changed only records,
pictures, documents, comments and the paths that the port budget tables
print).

The first release: both levels from RTL to GDS at the 54% outline, tile
77.76 x 120.96 um and cluster 195.264 x 250.56 um, on the RTL frozen at
commit 86336c6.

Verdicts: SIGNOFF PASS ``mxe_tile`` and SIGNOFF PASS ``mxe_cluster`` with the
release bars, every project check passed, and the rebuilt DEFs and the tile's
GDS had the SHA-256 of the recorded sign-off runs.

Known limits, as its README gave them:

- Five mutants survived the sign-off bench, caught by
  ``make check-clock-gating``.
- Three groups of spine stations lay away from their pins, which was thought
  to cost repeaters along the spine.
- The top did not deliver the tile's hold budgets (``ld_`` inputs 16.6 ps
  after the tile's edge against 25 ps, outputs needed 6.2 ps past the edge
  against 0); the tile's own hold margin covered both.
- The DRC deck ran on a sample of windows, LVS traced metal to the cells'
  pins, and power, IR drop and the SRAM paths were estimates.
