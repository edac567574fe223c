Gated SRAM macro clocks in the tile
===================================

Release 1.5 gates each SRAM macro's clock by its own access
(``doc/plan.rst``, "SRAM macro clocks"). This record covers the first layout
of the tile on that RTL, built by the unchanged tile flow at 909 ps, and the
sign-off runs of it at both grades. The layout is the one that the release
run rebuilt (final DEF SHA-256 06a786f4, GDS 4cd6c365).

Clock tree
----------

The tree builder treated each ``u_macro_gate`` as a gate of the tree and
balanced the macro's ``clk`` pin against the flops, so the gate's clock pin
lies earlier in the tree and nothing else moved. Figures from a timing
session on the final database with the flow's extracted wires and the
1.1 GHz constraints:

==================================================  ===================  ===================
Figure                                              Release 1.4          Release 1.5
==================================================  ===================  ===================
Clock arrival at the macros' clk pins, SS           189.0 to 197.0 ps    196.0 to 207.5 ps
Clock arrival at the macros' clk pins, FF           112.7 to 116.9 ps    112.4 to 118.6 ps
Clock arrival at the gates' clock pins, SS                               127.0 to 143.3 ps
Gate enable setup slack at 909 ps, SS                                    +179.3 ps or more
Gate enable hold slack, FF                                               +122.9 ps or more
Macro input pins under 30 ps of hold, FF            372 of 378           375 of 378
Least hold at a macro input pin, FF                 +12.4 ps             +12.3 ps
Slew at a macro's clk pin, SS (limit 227 ps)        26.3 to 29.9 ps      26.3 to 28.9 ps
==================================================  ===================  ===================

The least hold in release 1.4 reads +12.4 ps here against the +12.2 ps that
the review quoted, because this session times the flow's wires. The least
pin is the same, ``g_bank[1].u_bank_r`` ``wd_in[40]`` in 1.4, and
``g_bank[1].u_bank_r`` ``addr_in[2]`` in 1.5.

Flow
----

================================  ===========  ===========
Figure                            1.4          1.5
================================  ===========  ===========
Placed utilization                54.2%        54.3%
Hold buffers                      987          908
Flow setup at the tree, 909 ps    +31.4 ps     +31.7 ps
Flow setup, final, 909 ps         +26.7 ps     +34.3 ps
Flow hold, final                  +12.0 ps     +12.2 ps
Functional SRAM paths, 909 ps     203.5 ps     215.8 ps
================================  ===========  ===========

The last row is ``make check-sram-slack CHECK_STAGE=final`` (margin 60 ps).

Sign-off
--------

Both sign-off runs of the layout passed every check and were recorded with
``--record``. The first whole run of ``mxe_tile`` failed only ``record``,
since its power was 28% under the recorded 41.8 mW.

===========================================  ===============  ===============  ===============  ===============
Figure                                       1.4, 1.0 GHz     1.5, 1.0 GHz     1.4, 1.1 GHz     1.5, 1.1 GHz
===========================================  ===============  ===============  ===============  ===============
Setup, SS                                    +101.8 ps        +83.1 ps         +29.5 ps         +39.4 ps
Hold, FF                                     +8.8 ps          +11.0 ps         +8.8 ps          +11.0 ps
Power, TT, workload (estimate)               41.81 mW         30.08 mW         45.84 mW         32.91 mW
Macros, Liberty and planned (estimate)       32.93 mW         21.37 mW         36.12 mW         23.39 mW
Clock tree power                             1.54 mW          1.41 mW          1.69 mW          1.54 mW
Cell area                                    3,571.5 um2      3,536.4 um2      the same         the same
Static IR drop                               0.42%            0.27%            0.46%            0.30%
===========================================  ===============  ===============  ===============  ===============

Each macro's internal power, nearly all of it at its clock pin, against the
plan's prediction (``power/instances.tsv`` of each run):

=============================  ===========  ===========  ===========  ===========
Macro                          Predicted,   Measured,    Predicted,   Measured,
                               1.0 GHz      1.0 GHz      1.1 GHz      1.1 GHz
=============================  ===========  ===========  ===========  ===========
``g_bank[0].u_bank_a``         1.751 mW     1.744 mW     1.926 mW     1.902 mW
``g_bank[1].u_bank_a``         0.042 mW     0.036 mW     0.046 mW     0.042 mW
``g_bank[0].u_bank_b``         0.991 mW     0.985 mW     1.090 mW     1.075 mW
``g_bank[1].u_bank_b``         0.991 mW     0.985 mW     1.090 mW     1.075 mW
``g_bank[0].u_bank_r``         0.422 mW     0.415 mW     0.464 mW     0.455 mW
``g_bank[1].u_bank_r``         0.422 mW     0.415 mW     0.464 mW     0.455 mW
Tile                           4.619 mW     4.580 mW     5.081 mW     5.004 mW
=============================  ===========  ===========  ===========  ===========

The gap is under 0.08 mW in the tile at both grades. It comes from the
reset: the prediction counts the bench's 57 reset cycles, while the tile's
own reset holds its gates open for about 48 (sign-off's activity run gives
``core_rst_n`` at the tile low for 46.5 of 3,628 ns), and at 1.1 GHz the
workload's window is 909 ps a cycle. Each macro also keeps 0.129 mW of
leakage and under 0.006 mW of switching at its other pins, as in 1.4. The six
gates draw 6.3 uW together at 1.0 GHz. The tile's power fell by 11.73 mW at
1.0 GHz against the predicted 11.52 mW, because the clock tree now drives a
gate's 2.2 fF clock pin in place of the macro's 25 fF (clock tree power
1.41 against 1.54 mW).

The sign-off's mutant check left one new survivor, mutant 94, which holds
R0's macro gate open with its reset term stuck at 1. ``make
check-clock-gating`` catches it (``doc/plan.rst``, "Directed checks").

Not checked here
----------------

The macro views are typical only, so the macro paths and their power are
estimates. The gates' test pins are exercised by the shift alone, as the
plan says.
