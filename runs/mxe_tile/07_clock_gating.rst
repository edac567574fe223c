Clock gating of the tile
========================

Release 1.2's power table showed most of the tile's logic power in registers
clocked while they hold: the cells' drain registers, the bank wrappers' access
and read registers and the port output registers drew their clock on every
edge of the workload. Release 1.3 puts them behind 15 more clock gates
(``doc/plan.rst``, "Clock gates"), 16 in all with the array's. Every run
below is a whole tile sign-off on the workload's activity at TT, with the
flow's layout of its commit.

First layout
------------

The gated RTL went through the unchanged flow. Power and area fell as
planned, but setup at SS fell to +18.8 ps, under the +25 ps that the tile
must keep:

.. code-block:: text

   u_array.negate_row[1]$_DFFE_PP_/CLK   clock network delay   208.000
   ...
   u_array.g_col[1].g_row[0].u_pe.product[14]$_DFF_P_/D      1129.092
   clock network delay (capture)        175.499
   clock reconvergence pessimism         22.942
   slack (MET)                           16.512   (flow, SS)

The multiplier paths of the array start at the array gate's registers that
lie farthest down its branch and end at product registers near its top. The
array gate's branch had been balanced against the drain registers, which now
hang on their own gate, and the launch clock came 32 ps after the capture
clock, 10 ps more than the common path gives back.

Fix
---

The tree and route steps now repair setup 15 ps past the period
(``setup_margin`` in ``flow/mxe_tile/setup.tcl``), which sizes the
multiplier paths for the skew. Every hold repair also pads only the checks
that miss the margin (``tools/hold_repair.tcl``). The gated tile's first flow
run, without that option, had 1,381 hold buffers against 920 in 1.2, and with
it 926, the figure in the table.

=================================  ==========  ============  ==============
Figure                             1.2         Gated, first  Gated, margin
=================================  ==========  ============  ==============
Setup, func SS (ps)                +29.7       +18.8         +37.2
Hold, FF (ps)                      +7.4        +7.3          +8.6
Power, TT workload (mW)            43.873      41.599        41.627
Cell area (um2)                    3,541.0     3,467.6       3,477.2
Hold buffers                       920         926           924
Clock gates                        1           16            16
=================================  ==========  ============  ==============

The flow read the margin's layout at +33.5 ps, against +16.5 ps before. The
SRAM macros' power (32.93 mW) is the same in every run, so the logic's
share fell from 10.95 to 8.70 mW. The gated groups draw 0.42 mW for the bank
wrappers (1.01 in 1.2) and 0.38 mW for the port registers (0.85), and the
clock network 1.54 mW (1.99), as ``make power-breakdown`` reads the runs.

Downsizing
----------

A trial run of the route step added ``repair_timing -recover_power 100
-setup_margin 25`` after the setup repair. It removed 3.3 um2 of cell area,
and the power of the final layout, estimated in OpenROAD with the sign-off
run's activity and the flow's parasitics, was unchanged within 0.01 mW
(25.6 mW without the macros' planned power). It was not kept.

Not checked here: the gated clocks' edges are counted by ``make
check-clock-gating`` on the RTL, not on the netlist. The figures rest on the
SRAM macros' typical-only views and planned power, and are estimates.
