Cluster rebuild and first route
===============================

The cluster was rebuilt from the current RTL with ``make synth-cluster
place-cluster``, on the placed tile's views, and then taken on through
``cts-cluster`` and ``route-cluster``. Each stage ran with 8 threads.

Synthesis gave 19,239 cells, 6,605 of them registers, and 27,658 um2 of cell
area (the tiles are black boxes). Its own estimate missed 1 ns by 103 ps on
``u_core_reset`` to ``dsp_in_ready``, which placement repaired. The floorplan
script derived the outline of the plan again: 195.264 x 259.2 um, a spine of
39.744 um and a channel of 8.64 um. The 20 chains of the top were stitched by
location, 19 of 341 flops or fewer on ``core_clk`` and one of 127 on
``reg_clk``, and ``make check-floorplan-cluster`` passed every check.

Clock nets in the first repair
------------------------------

Placement buffers the ports and repairs fan-out once before the constraints
are read, so that ``scan_en`` gets its tree. That repair took ``core_clk`` and
``reg_clk`` for data and split each into a fan-out tree of ``BUFx2`` cells, and
the tree builder would have started below them. The two clock nets are now
``dont_touch`` during that first repair only, and the tree starts at the ports.

Tile pins off the M6 tracks
---------------------------

Detailed routing stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tile_nw/st_data[3] (mxe_tile). 174 pins have none
   ... 174 pins of blocks lie on no track of their layer (place_macro puts them on tracks),
   or fixed metal shuts them in.

All 174 are M6 pins of the two north tiles. The tile's M6 pins lie on its own
M6 tracks (0.016 + 0.064 k um), and the north tiles stand at y = 125.28 +
8.64 = 133.92 um, which is 0.032 um off the 0.064 um pitch. A tile origin
that suits the rows (0.27 um), M4 (0.048 um) and M6 (0.064 um) at once must be
a multiple of 8.64 um, and the tile is 14.5 times that high. A channel of
4.32 um leaves too few tracks for the 209 west pins, and one of 12.96 um
breaks the 10 um limit.

The floorplan step now adds a second M6 track pattern, 0.032 um above the
first, through the north tiles' pins. The router then found access to every
pin, and the first routed database had no router violation.

Routing lands on the tile's height: a tile height that is a multiple of
8.64 um would remove the second pattern.
