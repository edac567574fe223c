Rows per tile
=============

``ROWS`` may lie between 6 and 8, and is set to bring the tile nearest the
planned 26,000 cells. The tile RTL was synthesized at each size against a
1000 ps clock at the slow corner, with the LVT and RVT libraries, before the
flow's own synthesis script existed. Each netlist met the clock by the
synthesis tool's own layout estimate.

=====  ===============  =============================================
ROWS   Cells            Note
=====  ===============  =============================================
8      18,984           4,279 registers
7      17,167
6      15,277
=====  ===============  =============================================

Every size lies below 26,000 before layout, so ``ROWS`` is 8, the largest.
The flow's synthesis, which keeps every register for the sign-off's RTL
check, then gave 20,119 cells with 4,527 registers
(``runs/mxe_tile/01_rebuild.rst``), and the final layout holds 25,907 cells,
taps and fill aside (``runs/mxe_tile/04_signoff_pass.rst``).
