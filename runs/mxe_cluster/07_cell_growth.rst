Cell growth of the top
======================

The top of ``56f143a`` (195.26 x 250.56 um, the four tiles as blocks) was
synthesized to 19,181 cells and grew to 28,050 placed cells and 32,310 final
cells, fill and tiles left out. The previous outline's top
grew alike, to 28,200 and 31,354. The cells were
sorted by the names that the flow gives them, and the hold buffers by the worst
hold path through the first buffer of each tree, on the final layout with
extracted wires and ``scan_en`` free, as the ECO times it.

Growth by kind
--------------

==========================================  ==========  ===========  ==========
Final layout (cells)                        Previous    ``56f143a``  After
                                            outline                  the fix
==========================================  ==========  ===========  ==========
Synthesized cells kept                      19,067      19,043       19,023
Port buffers (``inputN``, ``outputN``)      898         907          971
Repeaters of placement and setup repair     4,449       4,304        5,648
Slew and fan-out repair                     19          23           11
Hold buffers                                4,184       5,366        1,662
Clock tree                                  250         260          263
Taps and end caps                           2,487       2,407        2,407
Total, fill and tiles left out              31,354      32,310       29,985
Fill and decap                              46,439      45,234       47,038
==========================================  ==========  ===========  ==========

The repeaters (``rebufferN``) come from the placement step: some 1,840 from
the repair for slew and long wires before the constraints are read (about 750
long wires), the rest from the repair inside timing-driven placement (14% more
area). At ``56f143a`` the setup repair after the clock tree took 1,294 of them
out again while it mended 22 failing ends, and after the fix nothing failed
setup there, so all 5,646 stayed. Traced back to the cell or port that drives
them, 3,318 of the final repeaters serve the spine buses (2,539 before): the
second data stations towards the tile pins (901), the tiles' ``tout_data`` towards
the return stations (677), the ``noc_ld_data`` ports (377) and the return
stations' second stage (340). The ``scan_en`` tree holds 630, the scan chains
259, and 1,436 serve the queue, store, GEMM and control logic.

Hold buffers
------------

====================================  ================  ================  ================
Group (buffers, um2)                  Previous outline  ``56f143a``       After the fix
====================================  ================  ================  ================
Tile outputs to return stations       2,027 / 172.6     2,953 / 242.2     705 / 57.9
Scan links, Q to SI                   1,157 / 86.4      1,176 / 89.0      193 / 14.2
Input ports                           818 / 74.4        929 / 82.6        637 / 57.1
Flop to flop, D pins                  158 / 12.2        286 / 22.5        115 / 8.6
``scan_in`` ports                     24 / 2.1          22 / 1.9          12 / 1.0
Total                                 4,184 / 347.6     5,366 / 438.2     1,662 / 138.9
====================================  ================  ================  ================

The largest group sat between the tiles' ``tout_data`` and ``st_data`` pins
and the first return stations (``g_return[*].u_up1_data``). The top's tree is
balanced against the tile's insertion delay as its timing view gives it, so
the tile's deep tree (382 to 428 ps at SS, ``runs/mxe_tile/05_hold_buffers.rst``)
made the top's tree deep as well, and the return stations captured late
against the launch inside the tiles, with 5% on-chip variation on both long
clock paths:

.. code-block:: text

   before  [INFO CTS-0901]  Latency 128.1 - 534.7 ps, skew 406.6 ps
   after   [INFO CTS-0901]  Latency 128.0 - 309.9 ps, skew 181.9 ps

The scan links missed hold for the same reason as in the tile: the chains are
stitched by bands before the tree, and 1,778 of 6,588 links ran between two
clock leaves. The input ports keep their budget of 0 ps minimum delay, since
the DSP and the NoC launch them from outside the cluster.

The fix is that of the tile, whose tree is now 184 to 198 ps, and the same
stitching along the clock leaves in ``flow/mxe_cluster/cts.tcl`` for the top's
own chains (421 links between leaves after it). Chains into a tile have no
flop of the top and are left as they are. Hold repair then added 483 buffers
at the tree, 974 on the routes and 205 in the ECO, against 1,643, 2,773 and
950 before. The top's synthesis ran again on the new tile view and gave
19,131 cells.

=====================================  ==============  ==============
Final layout                           ``56f143a``     After the fix
=====================================  ==============  ==============
Flow setup WNS, SS (ps)                +3.2            +38.4
Flow hold, worst corner (ps)           +11.9           +13.8
Sign-off setup / hold (ps)                             +49.6 / +12.8
Flat setup / hold, func (ps)                           +46.6 / +12.8
=====================================  ==============  ==============

``signoff run signoff/mxe_cluster.toml --only slack,clocks,sdc`` passed (54,
24 and 33 items) on the tile's views. ``scripts/flat_timing`` passed in every
mode at SS and FF on the netlists and parasitics of that run and of the tile's
own sign-off timing run. Its worst hold path is on the control port
(``reg_wdata[5]`` at FF). The sign-off figures of ``56f143a`` were not
measured again.

The stations and the data flow
------------------------------

The DSP pins lie on the north edge (x 78 to 117 um), the NoC pins on the south
edge, and each tile's load, command and tensor inputs on the upper half of
its spine edge, its store and tensor outputs on the lower half. Mean places of
the station cells in the final layout of ``56f143a`` (the fix moves none of
them by more than 6 um):

==================================  =====  ===========  ================
Station                             Cells  Mean y (um)  Its pins, y (um)
==================================  =====  ===========  ================
``u_dsp_in``                        143    213          250 (DSP in)
``u_down1_data``                    202    188
``g_side[0].u_down2_data``, north   202    197          191 to 250
``g_side[1].u_down2_data``, south   202    180          62 to 120
``u_noc_ld``                        270    96           0 (NoC load)
``u_down1_lanes``                   256    109
``g_side[0].u_down2_lanes``, north  128    142          191 to 250
``g_side[1].u_down2_lanes``, south  128    103          62 to 120
``g_return[0,1].u_up1_data``        300    160, 167     131 to 189
``g_return[2,3].u_up1_data``        300    123, 117     1 to 59
``u_dsp_out``                       97     206          250 (DSP out)
``u_store``, ``u_noc_st``           2,537  54, 43       0 (NoC store)
==================================  =====  ===========  ================

The 128-bit DSP path follows its data flow down to the north tiles, and the
store path ends at the south edge. Three groups do not follow it. The south
tiles' second data station stays 60 to 120 um north of the pins it drives,
next to the north side's, so its 202 wires cross half the die after the last
station and carry 901 repeaters with the north side's. The first NoC load
station sits 96 um from its pins on average, so the 256-bit load data uses
its inside share of 550 ps to cross that distance. The south tiles' first
return stations spread over the whole spine height, because one station
carries both ``st_data``, which goes south to the store, and ``tout_data``,
which goes north to the DSP port. Keeping these groups near their pins would
need placement regions for the stations, which was not tried.

An intermediate build, with the tile's clock and stitching changes but
without its station minimum and with the top's chains as before, took 2,241
hold buffers at the top, with the top's tree at 126 to 295 ps.

Not run: the whole sign-off run, the layout checks and the electrical check of
the top.
