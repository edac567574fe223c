Release 1.4
===========

Release 1.4 adds the block's 1.1 GHz speed grade (``doc/releases.rst``). Both
levels are laid out once, closed by the flow at 909 ps on the RTL and at the
outlines of release 1.3, and each layout is signed off at 1.0 GHz
(``mxe_tile``, ``mxe_cluster``) and at 1.1 GHz (``mxe_tile_1100``,
``mxe_cluster_1100``).

Release run
-----------

The release run was ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone
of commit 16cb5c6 beside the lock, with an empty build folder and an empty
home folder. It built the tile and the top from RTL to GDS and views once,
ran the whole sign-off of each level at both grades with the release bars,
then the project's own checks. It took 75 minutes 50 seconds on 15 cores and ended
with exit 0. The commits after 16cb5c6 change only records and documents.

A first release run, of commit 30105e2, passed all four sign-offs with the
release bars and then stopped in ``make power-breakdown`` after 61 minutes
(exit 2): the top's placement now repairs ``test_mode``'s net, whose buffers
the repair names ``max_lengthN``, and the breakdown fails on a cell that no
rule places. Commit 16cb5c6 counts them as repeaters and changes nothing
else. In that first run's build the project's checks then all passed on
16cb5c6, ``make handoff check-views`` among them, and the second release run
repeated the whole run from a clean checkout of 16cb5c6.

.. code-block:: text

   signoff run signoff/mxe_tile.toml -j 8 --release
   SIGNOFF PASS mxe_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run signoff/mxe_tile_1100.toml -j 8 --release
   SIGNOFF PASS mxe_tile_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run signoff/mxe_cluster.toml -j 8 --release
   SIGNOFF PASS mxe_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
   signoff run signoff/mxe_cluster_1100.toml -j 8 --release
   SIGNOFF PASS mxe_cluster_1100: 31 passed; not applicable: frozen, antenna, rebuilt
   release run exit 0 after 4550 s

The project's checks of the run:

.. code-block:: text

   PASS utilization: 54.2% placed, 3451 um2 of cells on 6363 um2, window 53% to 55%
   PASS scan: 20 chains of 342 ... 327 129 flops, limit 450, 0 of 6612 scan flops off the chains
   PASS spares: 26 groups of 11 cells, 29.9 um2
   PASS check_budget_model slow: every station arc counts from the tile's edge and every budget hold check is credited
   PASS sram_slack mxe_tile: every SRAM path keeps 203.5 ps or more (margin 60 ps), 0 untimed pins, each with its reason
   PASS clock_gating: every gated clock runs exactly in its windows
   PASS directed: every directed run passed
   PASS scan_shift mxe_cluster: 64 chains, 24744 flops, the longest 413, every pattern intact
   PASS flat_timing func SS 1.0 GHz: setup +90.1 ps (bar +25 ps), hold +22.5 ps (bar +0 ps), setup total 0.0 ps
   PASS flat_timing func FF 1.0 GHz: setup +208.4 ps (bar +0 ps), hold +6.6 ps (bar +5 ps), setup total 0.0 ps
   PASS flat_timing func SS 1.1 GHz: setup +26.0 ps (bar +10 ps), hold +22.5 ps (bar +0 ps), setup total 0.0 ps
   PASS flat_timing func FF 1.1 GHz: setup +117.4 ps (bar +0 ps), hold +6.6 ps (bar +5 ps), setup total 0.0 ps
   port_budgets: every budget met at 1.0 GHz and 1.1 GHz
   PASS power_breakdown: the rows of mxe_tile, mxe_cluster add up to sign-off's figures
   PASS bench-stop-mutants: +test=regs +stop_on_error catches all 13 faults

``make handoff check-views`` in the release build then passed 23 of 23
checks, on one set of layout views with the SDCs of both grades.

Layouts and views
-----------------

Both release runs rebuilt the final DEFs and GDS with the SHA-256 of the
recorded sign-off runs, those that wrote ``runs/signoff.csv``. Both grades
sign off these same four files.

===============  ============  ============
Level            DEF           GDS
===============  ============  ============
``mxe_tile``     238f7be9      6bab5b63
``mxe_cluster``  f2a9f214      d8e28690
===============  ============  ============

Release 1.3 against release 1.4
-------------------------------

Release 1.3 was signed off at 1.0 GHz alone; its figures are those of its
release run. Power is the sign-off's at TT on ``test=workload``, with the
workload at the grade's period and the macros at the grade's planned power,
so it is an estimate; the top counts each tile at the power of the tile's run
of the same grade. Leakage at SS is that of ``make leakage``, at TT that of
the sign-off's power table. Placed cells leave out taps, fillers and decaps.
Hold buffers and repeaters are those that ``make power-breakdown`` counts.

=====================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                                 Tile 1.3    Tile 1.4    Tile 1.4    Top 1.3     Top 1.4     Top 1.4
                                       1.0 GHz     1.0 GHz     1.1 GHz     1.0 GHz     1.0 GHz     1.1 GHz
=====================================  ==========  ==========  ==========  ==========  ==========  ==========
Setup, func and bist, SS (ps)          +37.2       +101.8      +29.5       +54.6       +89.3       +25.2
Setup, func and bist, FF (ps)          +182.4      +187.3      +160.0      +172.7      +207.7      +116.7
Setup, shift, SS (ps)                  +524.7      +281.3      +281.3      +724.5      +720.2      +629.2
Setup, shift, FF (ps)                  +999.2      +850.1      +850.1      +869.5      +866.0      +775.0
Hold, every mode, SS (ps)              +13.0       +14.9       +14.9       +19.6       +22.5       +22.5
Hold, every mode, FF (ps)              +8.6        +8.8        +8.8        +6.4        +7.1        +7.1
Power, TT workload (mW)                41.627      41.811      45.836      170.295     171.08      187.6
Leakage at TT (mW)                     0.791       0.791       0.791       0.023       0.024       0.024
Leakage at SS (mW)                     0.94        0.94                    0.20        0.21
SLVT share                             0%          0%                      0%          0%
Cell area (um2)                        3,477.2     3,571.5                 3,663.0     3,699
Placed cells                           22,289      23,059                  20,962      21,327
Hold buffers                           924         987                     899         1,217
Repeaters                              1,304       1,346                   4,594       4,587
Static IR drop                         0.42%       0.42%       0.46%       0.82%       0.82%       0.90%
Routed wire (um)                       153,433     158,032                 277,561     272,459
=====================================  ==========  ==========  ==========  ==========  ==========  ==========

An empty cell is the same layout as the column before it. At 1.0 GHz the
tile's setup is +101.8 ps, since it is closed at 909 ps, and the top's worst
path is a scan input into a tile pin, whose budget is half the period
(+89.3 ps); the DSP ready paths keep +116.2 ps. At 1.1 GHz both levels'
worst paths are those that ``doc/plan.rst``, "Speed grades", expected: the
array's accumulate stage into the drain registers in the tile (+29.5 ps) and
the DSP port's paths inside the cluster at the top (+25.2 ps). In shift mode the
tile's worst path is ``scan_en`` into the test enable of the array's clock
gate, +281.3 ps at 200 MHz against +524.7 ps into a bank's read gate in 1.3.

Every target of release 1.3 is met at 1.0 GHz and every target of the
1.1 GHz grade at 1.1 GHz (README, "Targets and results").

What was not checked
--------------------

The DRC deck ran on a sample of windows, with the SRAM macros as black
boxes, and LVS traced metal to the cells' pins, since the kit has no LVS
deck. Power, IR drop, leakage and the SRAM paths rest on the macros'
typical-only views and planned power. ``make rc-correlation`` was not run
for this release, and it compares the flow with the 1.0 GHz runs alone.
``make checks-bad`` runs in CI, not in ``make signoff``.
