Route on the placed tile's views
================================

The cluster was taken to a final database and GDS with ``make final-cluster
gds-cluster`` on the placed tile's views, whose clock pin has no insertion
delay. The run settled three points of the flow.

Clock root and tree
-------------------

The root buffer of ``core_clk`` (``BUFx24``) is placed by the clock tree step
where the west channel crosses the spine, at (97.632, 129.6) um, and held
there. The tree builder then adds one buffer at the port and builds the rest
below the root, with the clock gate of the BIST controller balanced in. A
first try gave the tree builder the nets below the root and the gate as its
own list, which leaves the gated branch unbalanced:

=========================  ===================================  ===========================
Tree                       Latency (ps)                         Registers apart (ps, timer)
=========================  ===================================  ===========================
Listed nets                149 to 159, 111 to 212 behind gate   290.7
Whole clock from the port  206 to 220                           44.3
=========================  ===================================  ===========================

The four tile clock pins are driven by two leaf buffers in the spine, one
level with each pair of pins, and arrived within 1.5 ps of each other.

Parasitics of both corners
--------------------------

The final step first extracted in memory, in a session that holds the slow
and the fast corner. It then read +98.5 ps of setup and -6.7 ps of hold,
where the ECO step, from the same layout written to SPEF and read back, read
+54.3 ps and +8.8 ps. Both steps now write the SPEF and read it into each
corner, as sign-off does. The ECO step also reads the SPEF back before it
repairs, because the incremental router drops the parasitics of
``extract_parasitics``, and repair had fallen back on placement estimates.

Power grid
----------

The flow's own drop analysis (slow corner, 0.63 V, default activity, each
tile at an estimated 65 mW) gave 15.1 mV on VDD and 18.0 mV on VSS, 2.39% and
2.86%, against the top's share of 2.5%. The M8 and M9 straps were moved from
8 um to 6 um pairs, 1.6 um wide and 2 um over the macro bands, which puts
three straps of a rail under most pads. The next run read 11.8 mV (1.87%) and
15.2 mV (2.41%).

The worst VSS nodes of both runs lay on the rail of the south edge row of the
spine (y = 0). Run 05 found why such a rail drops most and removed the cause.
