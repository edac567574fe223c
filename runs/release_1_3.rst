Release 1.3
===========

Release 1.3 is a full spin of both levels (``doc/releases.rst``). Stop on
error moves from the metal-only change of release 1.2 into the RTL, 51 more
clock gates cut the clock power of registers that hold their value, and the
top's ECO times the tile budgets through a budget model of the tile with the
common clock path credited. Both levels are synthesized and laid out again at
the outlines of release 1.1.

Release run
-----------

The release run was ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone
of commit 9ac03ba beside the lock, with an empty build folder and an empty
home folder. It built the tile and the top from RTL to GDS and views, ran the
whole sign-off of each level with the release bars, then the project's own
checks. It took 51 minutes 31 seconds on 15 cores and ended with exit 0. The
commits after 9ac03ba change only records and documents.

.. code-block:: text

   signoff run signoff/mxe_tile.toml -j 8 --release
   PASS  mutants      2 of 2 items passed, 460 s
   PASS  faults       7 of 7 items passed, 8 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mxe_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff run signoff/mxe_cluster.toml -j 8 --release
   PASS  mutants      2 of 2 items passed, 980 s
   PASS  faults       4 of 4 items passed, 138 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mxe_cluster: 31 passed; not applicable: frozen, antenna, rebuilt

   release run exit 0 after 3091 s

The project's checks of the run:

.. code-block:: text

   PASS utilization: 53.5% placed, 3403 um2 of cells on 6363 um2, window 53% to 55%
   PASS scan: 20 chains of 342 ... 327 129 flops, limit 450, 0 of 6612 scan flops off the chains
   PASS spares: 26 groups of 11 cells, 29.9 um2
   PASS check_budget_model slow: every station arc counts from the tile's edge and every budget hold check is credited
   PASS sram_slack mxe_tile: every SRAM path keeps 321.3 ps or more (margin 60 ps), 0 untimed pins, each with its reason
   PASS clock_gating idle: 394 core cycles, 0 of 101 gated clocks with edges
   PASS directed: every directed run passed
   PASS scan_shift mxe_cluster: 64 chains, 24744 flops, the longest 413, every pattern intact
   PASS flat_timing func SS: setup 37.2 ps, hold 19.5 ps, setup total 0.0 ps
   PASS flat_timing func FF: setup 170.2 ps, hold 6.4 ps, setup total 0.0 ps
   port_budgets: every budget met
   PASS power_breakdown: the rows of mxe_tile, mxe_cluster add up to sign-off's figures
   PASS bench-stop-mutants: +test=regs +stop_on_error catches all 13 faults

``make handoff check-views`` in the release build then passed 17 of 17
checks on the views of release 1.3.

Layouts and views
-----------------

The release run rebuilt both levels' final DEFs and GDS with the SHA-256 of
the recorded sign-off runs, those that wrote ``runs/signoff.csv``:

===============  ============  ============
Level            DEF           GDS
===============  ============  ============
``mxe_tile``     8bdda26e      39754f15
``mxe_cluster``  08f000ee      274ec6d7
===============  ============  ============

The hand-off SPEF now carries a fixed date, so the ``manifest.txt`` of ``make
handoff`` in the release build equals, file by file, the one made in the
build of the recorded runs: all 20 views, GDS, LEF, Liberty, netlist, SPEF
and SDCs of both levels, have the same SHA-256.

The layout pictures ``runs/mxe_tile/final.png`` and
``runs/mxe_cluster/final.png`` were drawn by ``make picture-tile
picture-cluster`` in a rebuild of commit 3d374f7 into an empty build folder,
whose final DEFs and GDS have the SHA-256 of the table above.

Release 1.2 against release 1.3
-------------------------------

Power is the sign-off's at TT on ``test=workload``, by the groups of ``make
power-breakdown`` (``runs/power_breakdown_1_2.rst``,
``runs/power_breakdown_1_3.rst``), and rests on the SRAM macros' planned
power, so it is an estimate. Placed cells leave out taps, fillers and decaps.
Leakage at SS is that of ``make leakage``. Release 1.2's figures are those of
its release run.

================================  ==============  ==============  ==============  ==============
Figure                            Tile 1.2        Tile 1.3        Top 1.2         Top 1.3
================================  ==============  ==============  ==============  ==============
Power, TT workload (mW)           43.873          41.627          190.769         170.295
Clock network (mW)                1.986           1.536           3.268           0.850
Clock gates (mW)                  0.002           0.018           0.000           0.021
Registers (mW)                    5.806           4.299           9.087           1.523
Combinational logic (mW)          2.737           2.649           0.504           0.142
Repeaters (mW)                    0.310           0.122           1.966           1.039
Hold buffers (mW)                 0.060           0.032           0.396           0.158
Macros (mW)                       32.153          32.152          175.494         166.506
Leakage at TT (mW)                0.790           0.791           0.021           0.023
Leakage at SS (mW)                0.94            0.94            0.20            0.20
Hold buffers                      920             924             2,006           899
Repeaters                         1,345           1,304           5,103           4,594
Clock gates                       1               16              1               37
Flops                             4,549           4,555           6,634           6,638
Placed cells                      22,697          22,289          26,861          20,962
Cell area (um2)                   3,541.0         3,477.2         4,172.8         3,663.0
Setup, func and bist, SS (ps)     +29.7           +37.2           +37.9           +54.6
Setup, func and bist, FF (ps)     +182.6          +182.4          +169.0          +172.7
Setup, shift, SS (ps)             +464.6          +524.7          +720.9          +724.5
Setup, shift, FF (ps)             +976.0          +999.2          +862.3          +869.5
Hold, every mode, SS (ps)         +10.9           +13.0           +38.2           +19.6
Hold, every mode, FF (ps)         +7.4            +8.6            +13.8           +6.4
Static IR drop, VDD and VSS       0.42%, 0.40%    0.42%, 0.40%    0.88%, 0.87%    0.82%, 0.81%
Routed wire (um)                  151,398         153,433         281,721         277,561
================================  ==============  ==============  ==============  ==============

The macros row of the tile is the SRAM macros' Liberty and planned power, and
that of the top is the four tiles at their own run's figure. The flat timing
of both levels passed every mode at SS and FF with +37.2 ps of setup and
+6.4 ps of hold (+29.7 ps and +10.1 ps in 1.2), and the port budgets' least
margins are +200.9 ps of setup and +11.0 ps of hold (+190.5 ps and +15.6 ps).

Targets of the release
----------------------

===================================================  ==================  ===========================
Target                                               Limit               Release 1.3
===================================================  ==================  ===========================
Cluster power, TT workload                           183 mW              170.3 mW (estimate)
Hold buffers at the top                              1,300               899
Cell area, tile and top                              3,541.0, 4,172.8    3,477.2, 3,663.0 um2
Setup at SS, each level and flat                     +25 ps              +37.2, +54.6, +37.2 ps
Hold at FF, each level and flat                      +5 ps               +8.6, +6.4, +6.4 ps
Placed tile utilization                              53% to 55%          53.5%
Spare groups, tile and top                           22, 26              22, 26
Scan chains                                          450 flops           413 and 342 at most
BIST cycles, tensor latency, GEMM cycles             as in 1.2           2,571, 14, 2,311
===================================================  ==================  ===========================

What was not checked
--------------------

The DRC deck ran on a sample of windows (36 of the tile's 104, 104 of the
top's 520) with the SRAM macros as black boxes, and LVS traces metal to the
cells' pins. Power, IR drop and the SRAM paths rest on the macros'
typical-only views and planned power. The gated clocks' edges are counted on
the RTL, and the directed checks run on the RTL only.
