Sign-off from a clean checkout
==============================

``make signoff`` was run on a fresh clone of commit 8e2830b with an empty
build folder, 8 threads for the flow and ``-j 8`` for the sign-off command.
The commits pulled into the clone while it ran (16e5c6d and 0b61314) changed
only records, documents and the recipe of the flat timing.
It rebuilt the tile from RTL to GDS and its views, ran the tile's whole
sign-off, rebuilt the top to GDS, and ran the top's whole sign-off. It took 49
minutes to that point.

.. code-block:: text

   SIGNOFF PASS mxe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL mxe_cluster (not signed off): 28 passed; failed: drc, lvs
         fail gds/cells: 1 cells differ between the GDS and the database: mxe_tile is not drawn as in its library

The tile's ``record`` check found every figure within 2% of
``runs/signoff.csv``, so the clean rebuild gave the layout that was signed off
before. The top failed because its GDS held the four tiles as empty cells.
The Makefile took the tile's GDS by a wildcard, which is expanded when make
reads its files, before the tile's GDS exists in a clean build. The cluster's
GDS rule now names the tile's GDS as a plain prerequisite (commit 94f613d).
The cluster's GDS was then streamed again in the same clone, and the top's
whole sign-off run repeated on it (32 minutes), with the project's own checks
beside it.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1738 s
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mxe_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. code-block:: text

   PASS check_floorplan mxe_tile, PASS check_floorplan mxe_cluster
   PASS slvt_share mxe_tile: 0 of 25907 cells SLVT, 0.0% (limit 28%)
   PASS slvt_share mxe_cluster: 0 of 28867 cells SLVT, 0.0% (limit 28%)
   PASS sram_slack mxe_tile: every SRAM path keeps 584.0 ps or more (margin 60 ps)
   PASS reset_unknowns: every valid, ready and ack known after reset
   PASS scan_shift mxe_tile: 11 chains, 4527 flops, the longest 412, every pattern intact
   PASS scan_shift mxe_cluster: 64 chains, 24716 flops, the longest 412, every pattern intact
   PASS flat_timing func SS: setup 13.9 ps, hold 25.2 ps, setup total 0.0 ps
   PASS flat_timing func FF: setup 166.8 ps, hold 5.2 ps, setup total 0.0 ps

The broken scan chain of ``make scan-shift-bad`` failed as it must. The SRAM
slack rests on the typical-only macro views and is an estimate.
