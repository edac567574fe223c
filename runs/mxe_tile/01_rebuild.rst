Tile rebuild with eleven scan chains
====================================

The tile was rebuilt from the current RTL, in which ``TILE_CHAINS`` is 11, with
``make synth-tile floorplan-tile pdn-tile scan-tile place-tile`` and then
``make cts-tile route-tile``, on the flow as it stood (macro columns B, A, R
from north to south). Each stage ran with 8 threads; synthesis to routing took
about a minute.

Synthesis gave 20,119 cells, 4,527 of them registers, and 2,964 um2 of cell
area. The floorplan script derived the same outline as before, 77.76 x
125.28 um, with the core at 0.54 um from each edge.

Scan
----

All 4,527 flip-flops were swapped to scan flip-flops and stitched by location
into 11 chains, ten of 412 flops and one of 407, under the limit of 450. Each
chain covers one horizontal band of the tile, runs out from the spine edge and
back, and so starts and ends at a flop next to the east edge (x between 73 and
76 um of 77.76). The ports themselves sit between y = 51 and 56 um, so the
wire from a port to its chain end is 5 to 72 um long. That is no concern at
the 200 MHz of shift.

``make check-floorplan`` passed every check:

.. code-block:: text

   PASS utilization: 51.8% placed, plan 54% after growth, least 41.0%
   PASS macros: 6 macros;
   PASS pins: 499 signal pins on the east edge on M4 M6;
   PASS scan: 11 chains of 412 407 412 412 412 412 412 412 412 412 412 flops, limit 450, 0 of 4527 scan flops off the chains;
   check_floorplan: all checks passed

Results
-------

Slacks are those of the flow at the slow corner, on estimated wires after
placement and the clock tree, and on extracted wires after routing.

============  ========  ========  ==========  ===============  ==========
Stage         WNS (ps)  TNS (ps)  Hold (ps)   Wire (um)        Router DRC
============  ========  ========  ==========  ===============  ==========
place         +25.3     0         +18.7       131,561 (HPWL)
cts           +29.2     0         +10.0
route         +27.2     0         +9.5        147,724          0
============  ========  ========  ==========  ===============  ==========

Cell area grew from 3,406 um2 after placement to 3,762 um2 after routing,
mostly by hold buffers. Global routing left no overflow: 7 gcell edges went
over the 25% reduced capacity by one track each, with free tracks left.

The tree had 364 to 381 ps of insertion delay and 17 ps of skew by the tree
builder's own count. On the routed wires the registers at the tile's ports lay
between 10 ps before and 14 ps after the mean clock arrival of all registers,
at both corners, well within the 30 ps that sign-off allows. The 47 ps
reported for the earlier ten-chain build was not seen again.
