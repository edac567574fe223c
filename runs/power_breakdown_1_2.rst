Power breakdown of release 1.2
==============================

The tables come from the sign-off folders of the release 1.2 release run,
``make signoff SIGNOFF_ARGS=--release`` of commit e421f2f
(``runs/release_1_2.rst``). ``make power-breakdown`` read them with
``POWER_SIGNOFF`` set to that run's ``build/signoff`` and
``POWER_LEVELS="mxe_tile mxe_cluster mxe_cluster_eco1"``. The SRAM rows of
the tile and the tile macros of the top are estimates, because they rest on
the planned macro power.

Each figure is sign-off's own, from its ``power`` check at TT on the bench
run ``test=workload`` in the functional mode. A row holds the internal and
switching power of its cells, and the leakage of every cell is one row of
its own. The rows add up to sign-off's ``power_mw`` and to its clock,
sequential, combinational, macro and leakage figures at every level.

Tile
----

=========================  =====  =====  ==========  =========  ======================
Group                      Cells  Flops  Power (mW)  Share (%)  Internal per flop (uW)
=========================  =====  =====  ==========  =========  ======================
Clock network                147              1.986        4.5
Clock gates                    1              0.002        0.0
Registers, u_array          2824   2824       3.278        7.5                   0.978
Registers, g_bank            728    728       1.012        2.3                   1.295
Registers, mxe_tile ports    454    454       0.851        1.9                   1.516
Registers, u_staging         328    328       0.419        1.0                   1.082
Registers, u_sequencer       193    193       0.246        0.6                   1.255
Combinational logic        15509              2.737        6.2
Repeaters                   1345              0.310        0.7
Hold buffers                 920              0.060        0.1
Spare cells                  242     22       0.028        0.1                   1.251
SRAM macros, Liberty           6             16.153       36.8
SRAM macros, planned                         16.000       36.5
Leakage, every cell                           0.790        1.8
Total                      22697   4549      43.873      100.0
=========================  =====  =====  ==========  =========  ======================

The SRAM macros take 73% of the tile's 43.87 mW. Their Liberty part is
2.690 mW of internal power for every macro, whatever its size and whether the
workload reads it, and sign-off adds the planned 3 mW (256x64 and 128x64) or
2 mW (256x32) to it. The leakage row is mostly the macros' own, 0.129 mW
each.

Top
---

===============================  =====  =====  ==========  =========  ======================
Group                            Cells  Flops  Power (mW)  Share (%)  Internal per flop (uW)
===============================  =====  =====  ==========  =========  ======================
Clock network                      275              3.268        1.7
Clock gates                          1              0.000        0.0
Registers, u_store                2344   2344       2.791        1.5                   1.186
Registers, g_side                  680    680       1.323        0.7                   1.716
Registers, g_return                830    830       1.068        0.6                   1.270
Registers, u_queue                 718    718       0.890        0.5                   1.239
Registers, u_noc_ld                270    270       0.567        0.3                   1.834
Registers, u_down1_lanes           256    256       0.548        0.3                   1.864
Registers, u_gemm                  431    431       0.542        0.3                   1.257
Registers, u_down1_data            202    202       0.361        0.2                   1.647
Registers, u_dsp_in                143    143       0.286        0.2                   1.817
Registers, u_noc_st                193    193       0.254        0.1                   1.284
Registers, u_dispatch              110    110       0.136        0.1                   1.237
Registers, u_dsp_out                97     97       0.122        0.1                   1.259
Registers, u_ctrl_core              79     79       0.098        0.1                   1.245
Registers, u_regs                   34     34       0.042        0.0                   1.247
Registers, u_ctrl_port             127    127       0.032        0.0                   0.251
Registers, u_down1_ctrl             13     13       0.016        0.0                   1.252
Registers, u_load                    5      5       0.006        0.0                   1.263
Registers, u_core_reset              2      2       0.003        0.0                   1.251
Registers, u_down1_reset             1      1       0.001        0.0                   1.253
Registers, u_bist                   71     71       0.001        0.0                   0.016
Registers, u_reg_reset               2      2       0.000        0.0                   0.250
Combinational logic              12578              0.504        0.3
Repeaters                         5103              1.966        1.0
Hold buffers                      2006              0.396        0.2
Spare cells                        286     26       0.033        0.0                   1.258
mxe_tile macros (their own run)      4            175.494       92.0
Leakage, every cell                                 0.021        0.0
Total                            26861   6634     190.769      100.0
===============================  =====  =====  ==========  =========  ======================

The four tiles are 92% of the top's 190.77 mW, and each carries the 43.873 mW
of the tile's run. Of the top's own 15.28 mW, its repeaters (1.97 mW) draw
far more than its logic (0.50 mW). The changed top
``mxe_cluster_eco1`` differs in three figures, each by 0.001 mW: clock
network 3.269 mW, ``u_ctrl_core`` 0.099 mW and total 190.770 mW.

Registers that hold their value
-------------------------------

The table cannot tell the power a register spends holding its value, but
internal power per flop shows it. An ``SDFHx1`` whose D input seldom changes
draws about 1.25 uW at TT from its clock alone on ``core_clk`` at 1 GHz, and
0.25 uW on ``reg_clk`` at 200 MHz. A flop whose data toggles draws up to
1.9 uW. The groups at 1.15 to 1.30 uW a flop on ``core_clk`` are therefore
clocked while they hold, for most of the workload.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups clocked while they hold
     - Flops
     - Power (mW)
   * - ``mxe_tile``
     - ``g_bank``, ``u_sequencer``
     - 921
     - 1.258
   * - ``mxe_cluster``
     - ``u_store``, ``g_return``, ``u_queue``, ``u_gemm``, ``u_noc_st``,
       ``u_dispatch``, ``u_dsp_out`` and six smaller units
     - 4,857
     - 5.969

At the top that is 5.97 of the 9.14 mW of register power, and 2,344 of the
flops are ``u_store``'s. ``u_ctrl_port`` and ``u_reg_reset`` sit at the
clock-only figure of ``reg_clk``. ``u_array`` and ``u_staging`` run on the
gated ``array_clk`` and draw less than clock-only (0.98 and 1.08 uW), and
``u_bist`` draws 0.016 uW a flop, because its clock gate keeps the clock off
in a workload without BIST.

Not run or not checked
----------------------

- No step of the design or sign-off was rerun. The tables read the release
  run's own files.
- Combinational logic is not split by unit, because synthesis numbers its
  cells without the unit's name.
- The activity is that of one workload, without glitches.
