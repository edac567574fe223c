Release 1.5
===========

Release 1.5 recovers power (``doc/releases.rst``). Each SRAM macro's clock
passes a gate of its own only at the macro's accesses, BIST's included, and
at every edge in reset and scan shift (``doc/plan.rst``, "SRAM macro
clocks"). Both levels are laid out again on that RTL at the dies and outlines
of release 1.4, and each layout is signed off at 1.0 GHz (``mxe_tile``,
``mxe_cluster``) and at 1.1 GHz (``mxe_tile_1100``, ``mxe_cluster_1100``).

Release run
-----------

The release run was ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone
of commit e8ef6c1 beside the lock, with an empty build folder and an empty
home folder. It built the tile and the top from RTL to GDS and views once,
ran the whole sign-off of each level at both grades with the release bars,
then the project's own checks, the power caps first. It took 85 minutes 18 seconds on 15
cores and ended with exit 0. The commits after e8ef6c1 change only records
and documents.

.. code-block:: text

   signoff run signoff/mxe_tile.toml -j 8 --release
   SIGNOFF PASS mxe_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run signoff/mxe_tile_1100.toml -j 8 --release
   SIGNOFF PASS mxe_tile_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run signoff/mxe_cluster.toml -j 8 --release
   SIGNOFF PASS mxe_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
   signoff run signoff/mxe_cluster_1100.toml -j 8 --release
   SIGNOFF PASS mxe_cluster_1100: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS power_cap mxe_cluster: 124.16 mW, within its cap of 135 mW by 10.84 mW
   PASS power_cap mxe_cluster_1100: 135.88 mW, within its cap of 148 mW by 12.12 mW
   release run exit 0 after 5118 s

The project's checks of the run:

.. code-block:: text

   PASS utilization: 54.3% placed, 3457 um2 of cells on 6363 um2, window 53% to 55%
   PASS scan: 11 chains of 413 403 413 413 413 413 413 413 413 413 413 flops, limit 450, 0 of 4533 scan flops off the chains
   PASS scan: 20 chains of 342 ... 327 129 flops, limit 450, 0 of 6612 scan flops off the chains
   PASS spares: 22 groups of 11 cells, 25.3 um2
   PASS spares: 26 groups of 11 cells, 29.9 um2
   PASS stations: 13 station groups on their data flow within 10.0 um
   PASS check_budget_model slow: every station arc counts from the tile's edge and every budget hold check is credited
   PASS slvt_share mxe_tile: 0 of 22803 cells SLVT, 0.0% (limit 28%)
   PASS slvt_share mxe_cluster: 0 of 21654 cells SLVT, 0.0% (limit 28%)
   PASS sram_slack mxe_tile: every SRAM path keeps 215.8 ps or more (margin 60 ps), 0 untimed pins, each with its reason
   PASS clock_gating: every gated clock runs exactly in its windows, and every macro pin edge outside reset and scan carries an access
   PASS directed: every directed run passed
   PASS sram_hooks rtl: 3 unchanged runs pass, and each of 7 faults draws its hook's line
   PASS sram_hooks netlist: 3 unchanged runs pass, and each of 6 faults draws its hook's line
   PASS scan_shift mxe_cluster: 64 chains, 24744 flops, the longest 413, every pattern intact
   PASS flat_timing func SS 1.0 GHz: setup +109.4 ps (bar +25 ps), hold +16.9 ps (bar +0 ps), setup total 0.0 ps
   PASS flat_timing func FF 1.0 GHz: setup +206.8 ps (bar +0 ps), hold +7.2 ps (bar +5 ps), setup total 0.0 ps
   PASS flat_timing func SS 1.1 GHz: setup +26.3 ps (bar +10 ps), hold +16.9 ps (bar +0 ps), setup total 0.0 ps
   PASS flat_timing func FF 1.1 GHz: setup +115.8 ps (bar +0 ps), hold +7.2 ps (bar +5 ps), setup total 0.0 ps
   port_budgets: every budget met at 1.0 GHz and 1.1 GHz
   PASS power_breakdown: the rows of mxe_tile, mxe_cluster add up to sign-off's figures
   PASS bench-stop-mutants: +test=regs +stop_on_error catches all 13 faults

In the release build, ``make leakage handoff check-views rc-correlation``
then passed. ``make check-views`` passed 23 of 23 checks, on one set of
layout views with the SDCs of both grades. ``make rc-correlation`` gave the
flow's wire capacitance 3.1% above sign-off's in the tile and 1.1% at the
top, and the flow's setup at SS within 5.1 ps of sign-off's in the tile and
10 ps under it at the top at 1.1 GHz (+14.0 against +23.9 ps).

Layouts and views
-----------------

The release run rebuilt the final DEFs and GDS with the SHA-256 of the
recorded sign-off runs, those that wrote ``runs/signoff.csv``
(``runs/mxe_tile/10_macro_clock_gates.rst``,
``runs/mxe_cluster/13_port_reference.rst``). Both grades sign off these same
four files.

===============  ============  ============
Level            DEF           GDS
===============  ============  ============
``mxe_tile``     06a786f4      4cd6c365
``mxe_cluster``  675e7acf      23571795
===============  ============  ============

The run regenerated ``doc/port_budgets.rst`` from the new layouts, and that
file was committed after the release with the other records.

Release 1.4 against release 1.5
-------------------------------

Power is the sign-off's at TT on ``test=workload``, with the workload at the
grade's period and the macros at the grade's planned power, so it is an
estimate; the top counts each tile at the power of the tile's run of the same
grade. The macros' Liberty power is their internal and switching power in the
sign-off's power table, leakage aside. Leakage at SS is that of ``make
leakage``, at TT that of the sign-off's power table. Placed cells leave out
taps, fillers and decaps. Hold buffers and repeaters are those that ``make
power-breakdown`` counts.

=====================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Figure                                 Tile 1.4    Tile 1.5    Tile 1.4    Tile 1.5    Top 1.4     Top 1.5     Top 1.4     Top 1.5
                                       1.0 GHz     1.0 GHz     1.1 GHz     1.1 GHz     1.0 GHz     1.0 GHz     1.1 GHz     1.1 GHz
=====================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Setup, func and bist, SS (ps)          +101.8      +83.1       +29.5       +39.4       +89.3       +107.6      +25.2       +23.9
Setup, func and bist, FF (ps)          +187.3      +180.0      +160.0      +152.7      +207.7      +205.7      +116.7      +114.7
Setup, shift, SS (ps)                  +281.3      +438.7      +281.3      +438.7      +720.2      +731.8      +629.2      +640.8
Setup, shift, FF (ps)                  +850.1      +956.6      +850.1      +956.6      +866.0      +869.0      +775.0      +778.0
Hold, every mode, SS (ps)              +14.9       +26.9       +14.9       +26.9       +22.5       +16.9       +22.5       +16.9
Hold, every mode, FF (ps)              +8.8        +11.0       +8.8        +11.0       +7.1        +7.1        +7.1        +7.1
SRAM paths at 909 ps (ps)                          215.8                   the same
Power, TT workload (mW)                41.811      30.078      45.836      32.914      171.08      124.16      187.6       135.88
Macros' Liberty power (mW)             16.152      4.592       17.748      5.018
Leakage at TT (mW)                     0.791       0.791       0.791       0.791       0.024       0.025       0.024       0.025
Leakage at SS (mW)                     0.94        0.94                             0.21        0.22
SLVT share                             0%          0%                                  0%          0%
Clock gates                            16          22                                  37          37
Cell area (um2)                        3,571.5     3,536.4                             3,699       3,740.4
Placed cells                           23,059      22,803                              21,327      21,654
Hold buffers                           987         908                                 1,217       1,124
Repeaters                              1,346       1,326                               4,587       5,052
Static IR drop                         0.42%       0.27%       0.46%       0.30%       0.82%       0.59%       0.90%       0.65%
Routed wire (um)                       158,032     156,856                             272,459     272,823
=====================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

An empty cell is the same layout as the column before it of the same
release. The release 1.4 SRAM path figure (203.5 ps) came from the same check.

Power and the plan
------------------

The cluster takes 124.16 mW at 1.0 GHz and 135.88 mW at 1.1 GHz, against the
plan's 125.0 and 136.9 mW and the targets of 135 and 148 mW. Each macro's
clock pin power is within 0.01 mW of the plan's figure at 1.0 GHz and within
0.03 mW at 1.1 GHz (table in ``runs/mxe_tile/10_macro_clock_gates.rst``),
and the tile's macros together within 0.04 and 0.08 mW, under the 1 mW that
would need an explanation. The prediction counted 57 reset cycles, and the
tile's gates stay open for about 48. ``runs/power_breakdown_1_5.rst`` gives
the power by group of cells.

Timing
------

The tile's setup at 1.0 GHz fell to +83.1 ps and rose at 1.1 GHz to
+39.4 ps, both on the same layout, closed at 909 ps. The top's hold at FF
stayed at +7.1 ps once the ECO timed the DSP input ports on sign-off's
reference register (``runs/mxe_cluster/13_port_reference.rst``), which cost
111 hold buffers on those ports. The top keeps +23.9 ps at 1.1 GHz on the
DSP input data. Every target of release 1.4 is met at both grades (README,
"Targets and results").

What was not checked
--------------------

The DRC deck ran on a sample of windows, with the SRAM macros as black
boxes, and LVS traced metal to the cells' pins, since the kit has no LVS
deck. Power, IR drop, leakage and the SRAM paths rest on the macros'
typical-only views and planned power. ``make checks-bad`` runs in CI, not in
``make signoff``.
