Power breakdown of release 1.3
==============================

The tables come from the whole sign-off runs of release 1.3 that wrote
``runs/signoff.csv`` (``make signoff SIGNOFF_ARGS=--record`` on the layouts
that the release run rebuilt to the same SHA-256, ``runs/release_1_3.rst``),
read by ``make power-breakdown``. Each figure is sign-off's own, from its
``power`` check at TT on the bench run ``test=workload`` in the functional
mode. The SRAM rows of the tile and the tile macros of the top rest on the
macros' planned power and are estimates. Release 1.2's tables are in
``runs/power_breakdown_1_2.rst``.

Tile
----

=========================  =====  =====  ==========  =========  ======================
Group                      Cells  Flops  Power (mW)  Share (%)  Internal per flop (uW)
=========================  =====  =====  ==========  =========  ======================
Clock network                212              1.536        3.7
Clock gates                   16              0.018        0.0
Registers, u_array          2824   2824       2.826        6.8                   0.821
Registers, u_staging         328    328       0.424        1.0                   1.089
Registers, g_bank            734    734       0.423        1.0                   0.480
Registers, mxe_tile ports    454    454       0.379        0.9                   0.806
Registers, u_sequencer       193    193       0.247        0.6                   1.257
Combinational logic        15052              2.649        6.4
Repeaters                   1304              0.122        0.3
Hold buffers                 924              0.032        0.1
Spare cells                  242     22       0.028        0.1                   1.253
SRAM macros, Liberty           6             16.152       38.8
SRAM macros, planned                         16.000       38.4
Leakage, every cell                           0.791        1.9
Total                      22289   4555      41.627      100.0
=========================  =====  =====  ==========  =========  ======================

Top
---

===============================  =====  =====  ==========  =========  ======================
Group                            Cells  Flops  Power (mW)  Share (%)  Internal per flop (uW)
===============================  =====  =====  ==========  =========  ======================
Clock network                      305              0.850        0.5
Clock gates                         37              0.021        0.0
Registers, g_return                833    833       0.235        0.1                   0.264
Registers, u_store                2344   2344       0.229        0.1                   0.094
Registers, u_noc_ld                270    270       0.194        0.1                   0.660
Registers, g_side                  680    680       0.173        0.1                   0.224
Registers, u_dispatch              110    110       0.136        0.1                   1.232
Registers, u_down1_lanes           256    256       0.132        0.1                   0.458
Registers, u_ctrl_core              79     79       0.098        0.1                   1.243
Registers, u_noc_st                193    193       0.069        0.0                   0.323
Registers, u_gemm                  431    431       0.064        0.0                   0.149
Registers, u_dsp_in                143    143       0.056        0.0                   0.391
Registers, u_regs                   35     35       0.043        0.0                   1.241
Registers, u_ctrl_port             127    127       0.032        0.0                   0.251
Registers, u_queue                 718    718       0.026        0.0                   0.035
Registers, u_down1_ctrl             13     13       0.016        0.0                   1.246
Registers, u_load                    5      5       0.006        0.0                   1.255
Registers, u_down1_data            202    202       0.006        0.0                   0.026
Registers, u_dsp_out                97     97       0.003        0.0                   0.028
Registers, u_core_reset              2      2       0.003        0.0                   1.250
Registers, u_down1_reset             1      1       0.001        0.0                   1.250
Registers, u_bist                   71     71       0.001        0.0                   0.016
Registers, u_reg_reset               2      2       0.000        0.0                   0.250
Combinational logic               8225              0.142        0.1
Repeaters                         4594              1.039        0.6
Hold buffers                       899              0.158        0.1
Spare cells                        286     26       0.033        0.0                   1.251
mxe_tile macros (their own run)      4            166.506       97.8
Leakage, every cell                                 0.023        0.0
Total                            20962   6638     170.295      100.0
===============================  =====  =====  ==========  =========  ======================

Changes and their figures
-------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Tile (mW)
     - Cluster (mW)
     - Run
   * - Release 1.2
     - 43.873
     - 190.769
     - release run of 1.2
   * - Tile gates: drain, bank wrappers, port outputs (15 gates)
     - 41.599
     -
     - tile sign-off of the first gated layout
   * - Tile setup repaired 15 ps past the period
     - 41.627
     -
     - tile sign-off
   * - Top gates: stations, ports, FIFO, queue, results (36 gates); hold
       repaired on the ECO's extracted wires alone
     - 41.627
     - 170.400
     - cluster sign-off, 1,304 hold buffers at the top
   * - Hold margin of 7 ps, 26 spare groups again
     - 41.627
     - 170.295
     - both sign-off runs of 1.3
   * - Downsizing (``repair_timing -recover_power``), trial
     - no change
     -
     - flow estimate, not kept

The cluster's figure is the four tiles at their own run's figure plus the
top's own cells, so each milliwatt saved in the tile counts four times. The
tile gates took the tile's logic from 10.95 to 8.70 mW, which is 9.0 mW of the
cluster's 20.5 mW. The top's own cells fell from 15.28 to 3.79 mW: their
registers from 9.14 to 1.55 mW, the clock network from 3.27 to 0.85 mW, the
repeaters from 1.97 to 1.04 mW (the spine's data no longer toggles when its
stream is idle) and the hold buffers from 0.40 to 0.16 mW. The run at 1,304
hold buffers read its DRC and LVS on a GDS older than its DEF, so only its
power and timing figures stand. ``runs/mxe_tile/07_clock_gating.rst`` and
``runs/mxe_cluster/11_clock_gating.rst`` give the layouts behind each row.

The target, at most 183 mW for the cluster, is met by 12.7 mW, so clock tree
sizing was not taken further than the gating, which cut the tile's clock
network from 1.99 to 1.54 mW and the top's from 3.27 to 0.85 mW.

Left as it is
-------------

The SRAM macros now draw 33 of the tile's 41.6 mW. Their Liberty views give
each macro 2.69 mW of internal power on its clock pin whether it is accessed
or not, and sign-off adds the planned 2 or 3 mW on top. Gating a macro's clock
with its chip enable would save most of the 2.69 mW of every idle macro, but
the locked macro models count core edges at the clock pin for their test
hooks (the March order check and the end of accesses after a core reset), so
that change needs a bench change and was not made.
