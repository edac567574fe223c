Hold buffers of the tile
========================

The tile of ``56f143a`` (77.76 x 120.96 um) grew from 20,121 synthesized
cells to 27,844 cells in its final layout, fill and macros left out. Hold
repair added 3,392 of them: 2,427 at the clock tree stage, 450 on the global
routes and 515 in the ECO. The flow names each ``holdN``. Every tree of hold
buffers was traced to the cells it feeds, and the worst hold path through its
first buffer, on the final layout with extracted wires, gave it a group by
its start and end point.

Groups
------

================================  =============  ===========  =============  ===========
Group                             Before         Before       After          After
                                  (buffers)      (um2)        (buffers)      (um2)
================================  =============  ===========  =============  ===========
Scan links, Q to SI               1,302          103.6        98             7.3
Station inputs                    934            83.9         287            24.1
``scan_in`` ports                 37             3.3          29             2.6
SRAM macro inputs                 811            68.1         552            44.5
Flop to flop, D pins              308            24.6         12             0.9
Total                             3,392          283.5        978            79.4
================================  =============  ===========  =============  ===========

The scan links were mostly in the array (``drain``, ``sum`` and ``product``
of neighbouring cells) and between the B banks' read registers and the
staging registers. The station inputs (every input but ``scan_en`` and
``scan_in``) were led by ``tin_data`` (531 buffers), ``ld_data`` (190) and
``op_cmd`` (177). The macro inputs were the write data and address pins
of all six banks. The flop-to-flop paths were the drain chain and the
accumulators into ``tout_data``. The previous outline's final tile
had 3,597 hold buffers in the same proportions.

Cause
-----

Before the constraints are read, the placement step runs ``buffer_ports`` and
``repair_design`` to build the ``scan_en`` tree. With no clock defined, the
repair took ``core_clk`` and the net behind the array's clock gate for data,
and buffered them for slew and load like any other net. The tree was then
built on top of these buffers:

.. code-block:: text

   before  [INFO CTS-0017]     Max level of the clock tree: 15.
           [INFO CTS-0901]  Latency 382.2 - 427.8 ps, skew 45.6 ps
           [WARNING CTS-0928] By the timer the registers of core_clk lie 106.1 ps apart, over all ways and edges, derates included.
   after   [INFO CTS-0017]     Max level of the clock tree: 5.
           [INFO CTS-0901]  Latency 183.7 - 197.9 ps, skew 14.2 ps

With 5% on-chip variation on about 400 ps of clock path, most of it not shared
between two leaves, every hold check across leaves was charged some 40 ps at
SS, and the worst hold checks fell at the slow corner. The budget of the
station inputs, 0 ps against the mean clock arrival, was charged the same
10% of the latency, since the reference register and the port register are
timed on their early and late clock paths. Worst hold paths after the tree and
before hold repair (slow corner):

.. code-block:: text

   -45.5  tin_data[19] -> tin_data_q[19]/D
   -38.6  g_bank[1].u_bank_b.wd_q[10]/QN -> u_array.g_col[0].g_row[0].u_pe.product[1]/SI
   -20.5  g_bank[1].u_bank_b.wd_q[3]/QN -> g_bank[1].u_bank_b.g_256x32.u_macro/wd_in[3]
   -11.7  u_array.g_col[0].g_row[0].u_pe.drain[1]/QN -> u_array.hold0[1]/D

1,232 ends stood under the 10 ps hold margin. Of the scan links, every one
that missed ran between two leaf buffers, because the chains are stitched by
horizontal bands before the tree exists. On the new tree 1,426 of the 4,516
links still crossed leaves. The macro inputs need 50 ps of hold by the
typical-only SRAM view, against about 30 ps of clock-to-output of the access
registers, so they stay an estimate and would need padding with any tree.

Fix
---

- ``flow/mxe_tile/place.tcl`` reads the constraints before the early repair,
  frees ``scan_en`` of case analysis for it and holds it at 0 again after.
  The repair then leaves the clock nets alone, and the tree starts at the
  port.
- ``flow/mxe_tile/cts.tcl`` stitches each chain again after the tree
  (``restitch_by_clock_leaf`` in ``flow/common/scan.tcl``). A chain keeps its
  flops and both ends. Its flops are grouped by clock leaf, and the groups
  follow one another in the order of their mean place on the old chain.
  Links between leaves fell from 1,426 to 261.
- ``constraints/mxe_tile_common.sdc`` gives the inputs that a spine station
  drives a minimum delay of 25 ps, and ``signoff/mxe_tile.toml`` allows it
  (``input_pct = [2.5, 60.0]``). The scan inputs keep 0. In the routed
  cluster the least delay from a station's clock pin to a tile pin is 39.7 ps
  at FF (``g_side[1].u_down2_lanes.q[50]`` to ``u_tile_sw/ld_data[50]``), and
  with the new tile views the cluster still has at least 44.3 ps of hold
  slack on every tile input pin at FF, with no hold buffer of its own there.

After the three changes, 396 ends stood under the margin after the tree, the
worst being a ``scan_in`` port (-21.7 ps), then a macro input (-4.0 ps).
The changes were taken through routing one after another: the clock nets
alone gave 1,990 hold buffers, the new stitching then 1,178, and the station
minimum 978.

Results
-------

=====================================  ==============  ==============
Final layout                           Before          After
=====================================  ==============  ==============
Hold buffers (tree, routes, ECO)       2,427/450/515   589/173/216
Clock tree buffers                     580             133
Cells, fill and macros left out        27,844          24,684
Cell area, placed (um2)                3,463.1         3,451.8
Cell area, final (um2)                 3,865.6         3,582.2
Flow setup WNS, SS (ps)                +33.0           +39.5
Flow hold, worst corner (ps)           +12.0           +13.3
Sign-off setup / hold (ps)             +37.1 / +11.4   +46.6 / +13.2
=====================================  ==============  ==============

Cell area counts standard cells and taps from the layout's DEF. The sign-off
figures are from ``signoff run signoff/mxe_tile.toml --only slack`` on a copy
of ``56f143a`` and ``--only slack,clocks,sdc`` after the change, which passed
(54, 15 and 32 items), with the macro paths as estimates. ``--only
electrical,constrained`` passed as well (19 and 26 items). Flat timing across
both levels (``scripts/flat_timing`` on the netlists and parasitics of these
runs and of the cluster's) passed in every mode at SS and FF, with hold at
+12.8 ps at FF. The earlier sign-off runs of ``runs/flat_timing.rst`` gave
+5.2 ps. In the flow's own timing on extracted wires, the shift and BIST modes
met hold at FF by +13.3 ps, as the functional mode did. The scan shift
simulation passed on every chain at both levels, and the placed netlist was
proved equal to the RTL.

Clocking the macros 20 ps early (``set_clock_latency`` on their clock pins
with ``-latency_as_skew``) was tried as well. It took 51 more hold buffers
off the macro inputs, but made the tree two levels deeper and cost 8 ps of
setup, so it was dropped.

Not run: the whole sign-off run, DRC, LVS and IR drop. The floorplan check of
``56f143a`` fails utilization at 54.2% placed, above its ceiling of 54%, as
the layout before this change did at 54.4%.
