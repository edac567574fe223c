Release 1.6
===========

Release 1.6 adds the six-row derivative, the same RTL at ``ROWS`` = 6 laid
out on its own outlines (``doc/plan.rst``, "Six-row derivative"), and signs
it off at 1.0 GHz as ``mxe_tile_r6`` and ``mxe_cluster_r6``. For the full
part it times the tile's scan inputs for setup in ``shift`` alone and reads
the tile ECO's constraints over the extracted wires
(``runs/mxe_tile/11_scan_port_modes.rst``). Those two changes moved the full
part's layouts, which are signed off again at both grades.

Release run
-----------

The release run was ``make signoff SIGNOFF_ARGS=--release THREADS=8`` on a
fresh clone of commit 40f262d beside the lock, with an empty build folder and
an empty home folder. It built both levels of the full part, signed them off
at both grades, ran the full part's checks, and then did the same for the
derivative in a make of its own. It took 101 minutes 59 seconds on 15 cores
and ended with exit 0. No committed file changed in the clone.

.. code-block:: text

   SIGNOFF PASS mxe_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS mxe_tile_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS mxe_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS mxe_cluster_1100: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS power_cap mxe_cluster: 124.25 mW, within its cap of 135 mW by 10.75 mW
   PASS power_cap mxe_cluster_1100: 135.98 mW, within its cap of 148 mW by 12.02 mW
   SIGNOFF PASS mxe_tile_r6: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS mxe_cluster_r6: 31 passed; not applicable: frozen, antenna, rebuilt
   release run exit 0 after 6119 s

The project's checks of each part, from the same log (the derivative's
second):

.. code-block:: text

   PASS part_settings: 2 descriptions follow part full
   PASS utilization: 54.4% placed, 3459 um2 of cells on 6363 um2, window 53% to 55%
   PASS sram_slack mxe_tile: every SRAM path keeps 238.2 ps or more (margin 60 ps), 0 untimed pins, each with its reason
   PASS sram_hooks rtl: 3 unchanged runs pass, and each of 9 faults draws its hook's line
   PASS sram_hooks netlist: 3 unchanged runs pass, and each of 6 faults draws its hook's line
   PASS flat_timing func SS 1.0 GHz: setup +98.6 ps (bar +25 ps), hold +19.3 ps (bar +0 ps), setup total 0.0 ps
   PASS flat_timing func FF 1.0 GHz: setup +201.5 ps (bar +0 ps), hold +6.8 ps (bar +5 ps), setup total 0.0 ps
   PASS flat_timing func SS 1.1 GHz: setup +20.5 ps (bar +10 ps), hold +19.3 ps (bar +0 ps), setup total 0.0 ps
   port_budgets: every budget met at 1.0 GHz and 1.1 GHz
   PASS bench-stop-mutants: +test=regs +stop_on_error catches all 13 faults
   check_views: 23 passed, 0 failed

   PASS part_settings: 2 descriptions follow part r6
   PASS utilization: 54.9% placed, 2813 um2 of cells on 5124 um2, window 53% to 55%
   PASS stations: 13 station groups on their data flow within 10.0 um
   PASS sram_slack mxe_tile: every SRAM path keeps 171.1 ps or more (margin 60 ps), 0 untimed pins, each with its reason
   PASS scan_shift mxe_tile: 11 chains, 3809 flops, the longest 347, every pattern intact
   PASS flat_timing func SS 1.0 GHz: setup +88.6 ps (bar +25 ps), hold +20.6 ps (bar +0 ps), setup total 0.0 ps
   PASS flat_timing func FF 1.0 GHz: setup +200.4 ps (bar +0 ps), hold +6.9 ps (bar +5 ps), setup total 0.0 ps
   port_budgets: every budget met at 1.0 GHz
   PASS power_breakdown: the rows of mxe_tile_r6, mxe_cluster_r6 add up to sign-off's figures
   check_views: 17 passed, 0 failed
   signoff: mxe_tile_r6 SIGNOFF PASS
   signoff: mxe_cluster_r6 SIGNOFF PASS

Every other check of both parts passed too, and each failing case failed as
it must. ``make leakage`` was run in the recorded build, not in the release
build. The directed check that catches the derivative tile's survivor 32
(``doc/plan.rst``, "Directed checks") landed after this run, in 6b4f0d9,
and was run on the same RTL at both parts outside it.

Layouts
-------

The final files of the release run equal those of the recorded sign-off
runs (``runs/signoff.csv``) by SHA-256:

===============================  ================================================================
File                             SHA-256
===============================  ================================================================
``mxe_tile/final.def``           0e1651887477878193d2284ce5a6ff226d6b999150af6f49ef9d82a9f52fcade
``mxe_tile/final.gds``           4e17c7ff52fecb1207eb3369e2ce995f67c39eeff7ae1594dddbcbec432f0b20
``mxe_cluster/final.def``        0cc5a14147b32d7d37d5cd18690fa4ac210737dfe5228f81e7af6bc42427285f
``mxe_cluster/final.gds``        893a38c37cb4280c19f86bfc8befb293bc06f9f1e6332b942a4842e7f13c69af
``r6/mxe_tile/final.def``        5adebf5d32d1fcbcaf073a726176a5b660ba3e3f2bb2aa88ff8f55b8b6354185
``r6/mxe_tile/final.gds``        1699b8f22a15c9ec3011c379ef72cbc107764ec1b465f1f1063eee2c971cc770
``r6/mxe_cluster/final.def``     cb984ae445f4a5a369f9cd9c138dd776f7a7580946c9f91739236348a393d497
``r6/mxe_cluster/final.gds``     1f5ff68784bc614fc4a589d4b065f2122e2c4d9df5e0b86006416ddbca43d87d
===============================  ================================================================

The paths are relative to the build folder. The full part's files differ
from release 1.5's, because the tile's flow now closes on constraints
without the scan inputs' setup and its ECO reads them over the wires.

The derivative beside the full part
-----------------------------------

Both at 1.0 GHz, from the release run. Power is sign-off's at TT on
``test=workload`` with the macros at their planned power, so it is an
estimate. The macros' Liberty power and the cell counts are those of ``make
power-breakdown``. Leakage at SS is that of ``make leakage``. Placed cells
leave out taps, fillers and decaps. Utilization is this specification's,
placed (``make check-floorplan``), and sign-off's ``utilisation_pct``.

=====================================  ============  ============  ============  ============
Figure                                 Tile, 6 rows  Tile, 8 rows  Top, 6 rows   Top, 8 rows
=====================================  ============  ============  ============  ============
Setup, func and bist, SS (ps)          +132.3        +118.1        +90.7         +99.1
Setup, func and bist, FF (ps)          +264.3        +255.6        +203.8        +201.5
Setup, shift, SS (ps)                  +399.5        +397.8        +720.0        +713.7
Setup, shift, FF (ps)                  +924.0        +937.3        +866.8        +865.4
Hold, every mode, SS (ps)              +23.6         +19.8         +20.6         +19.3
Hold, every mode, FF (ps)              +11.3         +11.1         +6.9          +6.8
Worst functional path, SS (ps)         +132.3,       +118.1,       +110.9,       +111.7,
                                       ``b_south``   ``negate_``   ``dsp_out_``  ``dsp_out_``
                                       into          ``row`` into  ``ready``     ``ready``
                                       ``product``   ``product``
SRAM paths at 909 ps (ps)              171.1         238.2
Power, TT workload (mW)                28.93         30.13         119.25        124.25
Power a MAC (mW)                       1.205         0.942         1.242         0.971
Macros' Liberty power (mW)             4.778         4.592
Leakage at TT (mW)                     0.789         0.792         0.024         0.024
Leakage at SS (mW)                     0.915         0.947         0.211         0.210
Cell area (um2)                        2,896.2       3,547.5       3,720.4       3,680.4
Placed cells                           18,639        22,867        21,398        21,242
Die (um2)                              8,151.7       9,405.8       43,132.5      48,925.3
Utilization, placed / sign-off         54.9% / 72.6% 54.4% / 70.0%     / 84.6%       / 84.7%
Clock gates                            22            22            37            37
Hold buffers                           784           1,012         959           1,245
Repeaters                              1,345         1,351         4,957         4,535
Static IR drop                         0.27%         0.26%         0.77%         0.59%
Routed wire (um)                       129,567       157,516       265,005       271,438
=====================================  ============  ============  ============  ============

The top's worst path at SS is its own scan input into a tile's scan input in
both parts (``scan_in[37]`` at six rows, ``scan_in[34]`` at eight), which the
locked limits time in ``func``. Its worst functional path is on
``dsp_out_ready``. The tile's worst paths are functional.

Power and the plan
------------------

The plan predicted 28.5 mW for a six-row tile and 117.5 mW for the cluster.
The tile took 28.93 mW, 0.43 mW above, within the 1 mW that would need an
explanation, and the cluster 119.25 mW. The macros' Liberty power came to
4.778 mW against the 4.77 mW predicted from their accesses. The rest of the
gap lies in the registers and the clock tree, which the plan scaled by
their flops. A MAC costs 1.24 mW in the derivative's cluster against
0.97 mW in the full part's, since the macros do not shrink with the rows.

Mutants
-------

The derivative's sign-off runs left five survivors at the tile and three at
the top, within the bars (27 of 30 and 18 of 20 caught in the tile, 29 of 30
and 18 of 20 at the top). Seven are the full part's survivors under other
numbers (tile 14, 17, 90 and 94; top 20, 96 and 106), which the full part's
own checks already catch. The eighth, tile survivor 32 (``bist_clear_q``
stuck at 0), is caught by the directed run ``bist_clear`` added after the
release.

What was not checked
--------------------

The DRC deck ran on a sample of windows, with the SRAM macros as black
boxes, and LVS traced metal to the cells' pins, since the kit has no LVS
deck. Power, IR drop, leakage and the SRAM paths rest on the macros'
typical-only views and planned power. ``make checks-bad`` runs in CI, not in
``make signoff``. The derivative was not signed off at 1.1 GHz, and
``make bench-stop-mutants`` and ``make rc-correlation`` were not run at six
rows.
