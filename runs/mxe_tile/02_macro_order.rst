Order of the macro banks along the band
=======================================

The drain leaves the array at row 0, the same end at which B enters, so the
result banks were expected to do better next to the B banks and the A banks
at the far end of the band. Three orders of the two macro columns, from north
to south, were taken through routing with the same netlist and settings. Only
``macro_masters`` in ``flow/mxe_tile/setup.tcl`` differed.

Results
-------

=====================  =========  =========  ===========  ========  ==========
Order (north to south)  Place WNS  Route WNS  Route hold   HPWL      Routed wire
                        (ps)       (ps)       (ps)         (um)      (um)
=====================  =========  =========  ===========  ========  ==========
B, A, R (kept)          +25.3      +27.2      +9.5         137,285   147,724
B, R, A                 -116.2     +35.2      +9.1         147,508   157,688
R, B, A                 +16.5      +13.7      +9.0         148,155   158,868
=====================  =========  =========  ===========  ========  ==========

Every order kept more than 530 ps of setup slack on every SRAM path
(``scripts/check_sram_slack`` on the routed layouts), far above the 60 ps
margin, so the macro paths did not decide. The -116 ps after placement of
B, R, A lay inside one multiplier of row 0 and was repaired by the clock tree
stage. It shows how much the placement of the array moved, not a macro path.

Diagnosis
---------

The placer does not put row 0 at the north end. It lays the array's rows as
stripes from north to south beside the band, row 0 next to the macros (x =
35 um) and row 7 next to the spine (x = 70 um), all centred at y = 65 to
69 um. Row 0 therefore faces the whole band, and B and the drain reach it
equally well from any place in the band. What the order does change is the
distance to the pins and to the rows: the A word feeds every row, so the A
banks serve best in the middle of the band, and the store and tensor outputs
(``st_``, ``tout_``) leave at the south half of the spine edge, next to the
result banks of the B, A, R order. With the result banks moved north the
store path runs 60 um south from the banks to its port flops, and the net
length of the ``tout_`` and ``st_`` ports and of the unnamed logic nets grew
by about 8,000 um in all.

Decision
--------

The order B, A, R stays, because it is 6.7% shorter in routed wire than the
orders with the result banks next to B, at equal SRAM slack. The pins stay on
the east edge in their groups, and the macro columns still face each other
across the channel (outer column MY, inner column R0). The B, R, A order would
pay off only with the ``st_`` pins moved north, which changes the tile's
interface to the spine.
