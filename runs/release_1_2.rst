Release 1.2
===========

Release 1.2 adds stop on error (``CTRL`` bit 1) to the top of release 1.1 as a
metal-only change on the top's spare cells (``doc/releases.rst``,
``doc/plan.rst``, "Stop on error"). The tile and the 1.1 top are rebuilt from
the same RTL and scripts as in release 1.1, and the changed top
``mxe_cluster_eco1`` is made by a scripted stage on the 1.1 top's final
database.

Release run
-----------

The release run was ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone
of commit e421f2f, with an empty build folder and an empty home folder. It
built the tile and the 1.1 top from RTL to GDS and views, applied the patch of
release 1.2 to a copy of the sources, synthesized the patched RTL, made the
change on the 1.1 top's final database, and ran the whole sign-off of each of
the three levels with the release bars, then the project's own checks of all
three. It took 59 minutes 4 seconds on 15 cores and ended with exit 0. The
commits after e421f2f change only records and documents.

.. code-block:: text

   signoff run signoff/mxe_tile.toml -j 8 --release
   PASS  faults       7 of 7 items passed, 4 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mxe_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff run signoff/mxe_cluster.toml -j 8 --release
   PASS  faults       4 of 4 items passed, 150 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mxe_cluster: 31 passed; not applicable: frozen, antenna, rebuilt

   signoff run signoff/mxe_cluster_eco1.toml -j 8 --release
   PASS  frozen       11 of 11 items passed, 80 s
           note: layer/M1: frozen.except allows 22 changes
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  bench        16 of 16 items passed, 321 s
   PASS  mutants      2 of 2 items passed, 966 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 147 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mxe_cluster_eco1: 32 passed; not applicable: antenna, rebuilt

   release run exit 0 after 3544 s

The project's checks of the run, with the changed top's own:

.. code-block:: text

   PASS reset_unknowns: every valid, ready and ack known after reset            (RTL, then the changed top's netlist)
   PASS scan_shift mxe_cluster: 64 chains, 24716 flops, the longest 412, every pattern intact   (1.1 top, changed top)
   PASS flat_timing func SS: setup 29.7 ps, hold 31.7 ps, setup total 0.0 ps    (either top)
   PASS flat_timing func FF: setup 169.4 ps, hold 10.1 ps, setup total 0.0 ps   (changed top)
   port_budgets: every budget met                                               (either top)
   PASS base_layers: 20 layers up to M1 of mxe_cluster equal mxe_cluster by XOR and by label, 30 layers above M1 not compared (56 s)
   expect_failure: scripts/check_base_layers failed on the bad input, as it must
   expect_failure: scripts/reset_unknowns_netlist failed on the bad input, as it must
   check_views: 17 passed, 0 failed                                             (views of release 1.2)

Every check of ``signoff-checks`` passed: the floorplan checks of both levels
and their spoiled layouts, ``make checks CHECK_STAGE=final``, the scan shift
and its cut chain, flat timing, the port budgets and their failing cases, and
``make checks-eco1``.

Layouts
-------

The rebuilt layouts of the tile and of the 1.1 top have the SHA-256 recorded
for release 1.1 (``runs/release_1_1.rst``), and those of the changed top the
SHA-256 of the build of its recorded sign-off run (commit e421f2f).

=========================  ========  ========
Layout                     DEF       GDS
=========================  ========  ========
``mxe_tile``               c83bf79a  096af90b
``mxe_cluster`` (1.1)      7e69a189  b4d74d1c
``mxe_cluster_eco1``       b246b13e  9423ee4e
=========================  ========  ========

The change
----------

Ten spare cells of the groups ``spare_5_3`` (stop register and its next
state), ``spare_5_2`` (read data bit 1) and ``spare_6_5`` (the start rule),
8.4, 5.9 and 7.5 um on average from the cells that each part joins. The 24
rerouted nets carry 357.7 um of wire in all, the longest the stop register's
output (81.9 um). The record of each net and of the trials that led to the
held wires is ``runs/mxe_cluster_eco1/01_stop_on_error.rst``.

=====================================  ======  ==============================
Frozen figure (sign-off)               Value   Goal
=====================================  ======  ==============================
``cells_added``                        0       0
``cells_removed``                      0       0
``cells_resized``                      0       0
``cells_moved``                        0       0
``nets_rerouted``                      24      at most 24 (``doc/plan.rst``)
=====================================  ======  ==============================

The XOR of the changed top's GDS with the 1.1 top's is empty on all 20
layers up to and including M1 (``make check-base-layers``). V1 differs in 91
shapes, as it may.

Timing against release 1.1
--------------------------

Worst slack in ps of the whole sign-off runs, setup and hold, each mode at SS
and FF. The 1.1 figures are those of its recorded run, the 1.2 figures those
of the changed top's. The release run read the same worst slacks, power and
wire at all three levels.

=====  ======  =============  =============  ============  ============
Mode   Corner  Setup, 1.1     Setup, 1.2     Hold, 1.1     Hold, 1.2
=====  ======  =============  =============  ============  ============
func   SS      +37.9          +37.5          +38.2         +38.2
func   FF      +169.0         +168.9         +13.8         +13.8
bist   SS      +37.9          +37.5          +38.2         +38.2
bist   FF      +169.0         +168.9         +13.8         +13.8
shift  SS      +720.9         +720.4         +38.2         +38.2
shift  FF      +862.3         +862.2         +13.8         +13.8
=====  ======  =============  =============  ============  ============

The change costs 0.3 ps of setup at SS in ``func``, on the same path
(``dsp_out_ready`` to ``u_dsp_out.data_q[95]``). In the flow's final timing its
own paths keep 173.5 ps of setup and 43.9 ps of hold or more. The sign-off's extraction gives the
root net of ``core_clk`` 0.69 fF more where the new wires cross it, so the
tiles' clock arrives 1.4 ps later at SS, and the port budgets' reference times
move by as much (least margin +190.5 ps setup, +15.6 ps hold, against +15.7 ps
in 1.1).

Power at TT, from the sign-off's ``power`` check on its workload (estimate,
since the macros' power is planned): 190.77 mW for the 1.1 top and for the
changed top, 0.001 mW apart. The wire grows by 223 um (281,721 to
281,944 um), and the cell area is unchanged (4,172.8 um2).

Views
-----

``make handoff-eco1`` wrote the views of release 1.2 in
``build/handoff_eco1``: the tile's of 1.1 and the changed top's under the
module name ``mxe_cluster``. ``make check-views-eco1`` passed all 17 checks
on them: the tile's pins and grid in both orientations, its Liberty against
its own timing, and the changed top's constraints in every mode at slow and
fast.

Bench
-----

``make bench-eco1`` on the patched sources: the twelve runs of release 1.1
pass unchanged with the same figures (2,311 cycles for the GEMM workload, 14
cycles of tensor latency, 2,571 BIST cycles), and ``test=regs
+stop_on_error`` passes in 7.8 s. ``make bench-eco1-mutants`` planted 13
faults of the change, one copy each, and that run failed on every one. The
changed top's sign-off caught 29 of 30 of its random mutants and 19 of 20 in
control logic; the survivors are the clock-gate mutants of release 1.1, which
``make check-clock-gating`` catches, and none of the random draw fell in the
changed register file.

Not run or not checked
----------------------

- The bench does not cover a control-port reset or a core reset during a
  ``CTRL`` write of the stop, ``CTRL.stop`` after the test-mode resets, the
  stop runs at 6 or 7 rows, or clock ratios other than 5:1.
- The stop register is on no scan chain, so no scan pattern covers it.
- The DRC deck ran on a sample of windows, with the SRAM macros as black
  boxes, as in release 1.1.
