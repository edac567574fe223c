Route on the routed tile's views
================================

The cluster was rebuilt from synthesis to GDS with ``make final-cluster
gds-cluster`` on the views of the routed tile (``mxe_tile.lef`` and the slow,
fast and typical Liberty written from the tile's final database), and the GDS
took the tiles from the tile's own GDS. The SRAM macros inside the tiles are
empty cells. Each stage ran with 8 threads.

Clock tree
----------

The tile's views give 307 to 350 ps of internal insertion delay at the slow
corner (rising edge, by input slew) and 170 to 204 ps at the fast one. The
tree builder balanced against it: the four tile pins see the clock at 74 to
78 ps from the port and the top's registers at up to 507 ps, so that tile and
top registers meet. The top's tree is 129 to 484 ps deep by the tree builder's
count. ``reg_clk`` has a tree of six buffers.

Results
-------

Slacks of the flow are at the slow corner for setup and at both corners for
hold, on estimated wires up to global routing and on extracted wires after it.

======  ========  ========  =========  =================================
Stage   WNS (ps)  TNS (ps)  Hold (ps)  Notes
======  ========  ========  =========  =================================
synth   -108      n/a       n/a        19,295 cells, 6,605 registers
place   -41.3     -81.7     +16.2      ideal clocks against the tile's delay
cts     +3.7      0         +10.0
route   +15.6     0         +9.9       0 router violations
eco     +27.2     0         +8.8       nothing to repair
final   +27.2     0         +8.8
======  ========  ========  =========  =================================

Sign-off (``--only slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics``
and then ``--only placement,macros,grid,routing,antenna,power,ir``) passed
every check it ran:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      14 of 14 items passed
   PASS  slack        54 of 54 items passed
         note: timed by the project's Liberty views as given, not flat: mxe_tile
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          33 of 33 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
         note: each mxe_tile counts with the 45.57 mW of its own run
   PASS  ir           2 of 2 items passed
   ir drop/VDD pass 0.92971 % (at most 2.5), 6.51 mV at u_tile_ne (156.384, 194.757)
   ir drop/VSS pass 0.95743 % (at most 2.5), 6.7 mV at u_tile_se (160.779, 61.846)

==========================  ==========  ==========  ==========
Sign-off slack (ps)         SS          TT          FF
==========================  ==========  ==========  ==========
func setup                  +27.6       +115.3      +160.8
func hold                   +20.8       +15.4       +8.7
bist setup                  +27.6       +115.3      +160.8
bist hold                   +20.8       +15.4       +8.7
shift setup                 +724.7      +818.8      +870.4
shift hold                  +20.8       +12.0       +3.6
==========================  ==========  ==========  ==========

======================================  =========================
Figure                                  Value
======================================  =========================
Placed cells (no fill, tap or tile)     27,824
Cell area                               4,272 um2
Utilisation, tiles counted              85.6%
Wire length                             280,542 um, 265,236 vias
Clock latency, skew (core_clk, SS)      463 ps, 18.5 ps
Port register skew                      5.6 ps
Clock slew at registers                 27 ps
Power (workload, TT)                    197.7 mW, 182.3 mW in tiles
Static drop, VDD and VSS                0.93%, 0.96%
======================================  =========================

The worst hold at the fast corner in ``shift`` runs from ``dsp_out_ready``
to a DSP output register, 3.6 ps inside the limit. The flow's own drop
analysis, with each tile at 65 mW, read 1.87% and 2.41%. Sign-off's 0.96%
rests on the tile's own workload power of 45.57 mW.

Not run here: the logic checks, ``drc``, ``lvs``, ``levels`` and the bench
checks. ``levels`` needs a whole run of the tile that passes on this GDS and
RTL.
