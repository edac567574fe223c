Power breakdown of release 1.5
==============================

The tables come from the release run of 1.5 (``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of e8ef6c1,
``runs/release_1_5.rst``), whose sign-off runs rebuilt the recorded layouts to
the same SHA-256, read by ``make power-breakdown`` (``scripts/power_breakdown``)
at the 1.0 GHz grade. Each figure is sign-off's own, from its ``power`` check
at TT on the bench run ``test=workload`` in the functional mode. The SRAM rows
of the tile and the tile macros of the top rest on the macros' planned power
and are estimates. Release 1.3's tables are in ``runs/power_breakdown_1_3.rst``.

Against release 1.4 (171.08 mW for the cluster), the tile's SRAM macros
draw 4.592 mW of Liberty power in place of 16.152 mW, since each macro's
clock pin now sees an edge only at the macro's accesses and in reset. The six
new gates add 6 uW, and sign-off's clock power of the tile fell from 1.54 to
1.41 mW, as the tree drives a gate's clock pin in place of each macro's. Each
tile takes 30.08 mW, and the cluster 124.16 mW. The top's own rows are those
of its new layout, whose ECO added 111 hold buffers on the DSP input ports
(``runs/mxe_cluster/13_port_reference.rst``).

Tile
----

Sign-off run ``mxe_tile``, verdict PASS: 30.08 mW on the run test=workload, mode func, corner TT. Each row holds internal and switching power, and the leakage of every cell is one row of its own.

=========================  =====  =====  ==========  =========  ======================
Group                      Cells  Flops  Power (mW)  Share (%)  Internal per flop (uW)
=========================  =====  =====  ==========  =========  ======================
Clock network                206              1.386        4.6
Clock gates                   22              0.023        0.1
Registers, u_array          2824   2824       2.829        9.4                   0.821
Registers, u_staging         328    328       0.424        1.4                   1.088
Registers, g_bank            734    734       0.420        1.4                   0.480
Registers, mxe_tile ports    454    454       0.377        1.3                   0.807
Registers, u_sequencer       193    193       0.247        0.8                   1.259
Combinational logic        15566              2.789        9.3
Repeaters                   1326              0.140        0.5
Hold buffers                 908              0.032        0.1
Spare cells                  242     22       0.028        0.1                   1.253
SRAM macros, Liberty           6              4.592       15.3
SRAM macros, planned                         16.000       53.2
Leakage, every cell                           0.791        2.6
Total                      22809   4555      30.078      100.0
=========================  =====  =====  ==========  =========  ======================

27226 tap, filler and decap cells draw no power and are left out. Sign-off adds 16.000 mW of planned power to the SRAM macros' Liberty figures, so both SRAM rows are estimates. Spare cells are placed for metal-only changes. Their flops are clocked, so they draw clock power whether a change uses them or not.

Top
---

Sign-off run ``mxe_cluster``, verdict PASS: 124.2 mW on the run test=workload, mode func, corner TT. Each row holds internal and switching power, and the leakage of every cell is one row of its own.

===============================  =====  =====  ==========  =========  ======================
Group                            Cells  Flops  Power (mW)  Share (%)  Internal per flop (uW)
===============================  =====  =====  ==========  =========  ======================
Clock network                      352              0.971        0.8
Clock gates                         37              0.021        0.0
Registers, g_return                833    833       0.234        0.2                   0.264
Registers, u_store                2344   2344       0.228        0.2                   0.094
Registers, u_noc_ld                270    270       0.193        0.2                   0.659
Registers, g_side                  680    680       0.169        0.1                   0.224
Registers, u_dispatch              110    110       0.135        0.1                   1.231
Registers, u_down1_lanes           256    256       0.132        0.1                   0.456
Registers, u_ctrl_core              79     79       0.098        0.1                   1.241
Registers, u_noc_st                193    193       0.069        0.1                   0.323
Registers, u_gemm                  431    431       0.064        0.1                   0.149
Registers, u_dsp_in                143    143       0.056        0.0                   0.391
Registers, u_regs                   35     35       0.043        0.0                   1.240
Registers, u_ctrl_port             127    127       0.032        0.0                   0.251
Registers, u_queue                 718    718       0.025        0.0                   0.035
Registers, u_down1_ctrl             13     13       0.016        0.0                   1.246
Registers, u_load                    5      5       0.006        0.0                   1.254
Registers, u_down1_data            202    202       0.006        0.0                   0.026
Registers, u_dsp_out                97     97       0.003        0.0                   0.028
Registers, u_core_reset              2      2       0.002        0.0                   1.249
Registers, u_down1_reset             1      1       0.001        0.0                   1.248
Registers, u_bist                   71     71       0.001        0.0                   0.016
Registers, u_reg_reset               2      2       0.000        0.0                   0.250
Combinational logic               8191              0.145        0.1
Repeaters                         5052              0.972        0.8
Hold buffers                      1124              0.170        0.1
Spare cells                        286     26       0.033        0.0                   1.251
mxe_tile macros (their own run)      4            120.312       96.9
Leakage, every cell                                 0.025        0.0
Total                            21658   6638     124.164      100.0
===============================  =====  =====  ==========  =========  ======================

45375 tap, filler and decap cells draw no power and are left out. Each mxe_tile instance carries the 30.078 mW of its own sign-off run, leakage and its SRAM macros' planned power included, so that row is an estimate. Spare cells are placed for metal-only changes. Their flops are clocked, so they draw clock power whether a change uses them or not.
