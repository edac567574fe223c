Clock gating of the top
=======================

Release 1.3 gates the top's data stations, port registers, store FIFO entries,
GEMM result buffers and command queue, 36 gates beside the BIST's
(``doc/plan.rst``, "Clock gates"). Release 1.2's power table had 9.1 of the
top's 15.3 mW in registers, most of them clocked while they held. The runs
below are flow runs of the top on the gated tile, hold buffers counted by
``scripts/spine_figures.py`` on the final DEF, and the sign-off runs named
where they were made.

Gated clock nets buffered as data
---------------------------------

The first layout had 6,918 hold buffers against 2,006 in 1.2: 2,476 on data
pins between the top's own registers (84 in 1.2) and 1,988 on scan links
(234). At the tree step the registers' clock arrivals spread from 341 to
375 ps at SS, against 309 to 316 ps in 1.2, and the gated branches began with
chains of data buffers:

.. code-block:: text

   117.4 ^ g_return[2].u_up1_data_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
   132.3 ^ load_slew1226/Y (BUFx2_ASAP7_75t_R)
   143.6 ^ clkbuf_0_net1206/Y (BUFx12f_ASAP7_75t_L)

The placement step builds the ``scan_en`` tree with a repair that runs before
the constraints are read, so it cannot tell clock nets from data. It kept the
clock ports' nets out, but not the nets behind the clock gates, and buffered
those by fanout (392 ``load_slew`` buffers, 12 in 1.2 behind the BIST gate).
``flow/mxe_cluster/place.tcl`` now keeps every gate's output net out of that
repair too. The arrivals then spread from 308 to 328 ps, and the hold buffers
fell to 3,984.

Hold repair
-----------

The neighbouring stations of one stream now hang on different gates, whose
branches part near the root, so the common path credit between them is small
and a register-to-register station path needs hold padding that it did not
need in 1.2. Tighter skew limits did not help the tree builder: at the tree
step, with the hold repair then used, ``-max_skew`` of 30 ps gave 857 hold
buffers, 20 ps 952 and 45 ps 927. What did help was padding less:

===================================================================  ============
Change (flow runs, in order)                                         Hold buffers
===================================================================  ============
Gated nets out of the early repair                                   3,984
Every repair pads only the checks that miss (``tools/hold_repair``)  1,625
Tree and route steps pad only misses with no margin, ECO to 8 ps     1,445
Tree and route steps leave hold to the ECO, on extracted wires       1,304
ECO margin 7 ps                                                      1,200
26 spare groups again (below)                                        899
===================================================================  ============

The run at 1,304 went through sign-off: setup +32.2 ps at SS, hold +7.4 ps at
FF, 170.4 mW. Each picosecond of margin cost some 100 hold buffers, and the
sign-off reads the top's hold about 0.6 ps below the flow, so the ECO pads to
7 ps. The last step changed only which grid points carry spare groups, and
the new placement put the stations of each stream closer to one another: the
hold buffers that the same settings need moved by 300. The count depends on
the placement more than on any setting above.

Spare groups
------------

With the gated RTL the placement let the first return stations of
``u_tile_ne`` spill 3 um into the mouth of the channel east of the spine, within
a pitch of grid point 5_6, so the spare step put a 27th group there. The plan
puts the middle row of the grid in the west channel only, so the top's setup
now names the four grid points of the east channel, and the step leaves them
out (``spare_skip``). The top has its 26 groups again, and ``make
check-floorplan-cluster`` passes with 0.83% of the logic cell area.
