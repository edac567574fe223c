Scan shift simulation
=====================

``make scan-shift`` simulates each level's final netlist, as written by the
layout flow after the ECO stage, in four states with the kit's cell models and
no timing. The runs recorded here are on the netlists of commit 6b03c7b, whose
chains were stitched by location after placement and stitched again by clock
leaf after the clock tree.

The bench holds ``scan_en`` at 1 and the resets inactive, flushes every chain
with 0s for 600 cycles, then shifts a 64-bit pattern into each chain (a 1
followed by 63 bits of a 16-bit LFSR seeded per chain) and watches every
``scan_out`` for 664 cycles. A chain passes when the whole pattern leaves it,
in order, after as many cycles as it has flops. A chain that ends on an odd
number of inverting scan outputs returns the pattern inverted, which the
bench accepts and reports.

===============  ======  ======  ==========================================  ======
Level            Chains  Flops   Lengths                                     Result
===============  ======  ======  ==========================================  ======
``mxe_tile``     11      4,527   ten of 412, one of 407                      PASS
``mxe_cluster``  64      24,716  44 through the tiles, 19 of 341 and one     PASS
                                 of 129 in the top
===============  ======  ======  ==========================================  ======

.. code-block:: text

   scan_shift: 11 chains, flushing for 600 cycles
   scan_shift: shifting 64-bit patterns, watching for 664 cycles
   PASS scan_shift mxe_tile: 11 chains, 4527 flops, the longest 412, every pattern intact
   scan_shift: 64 chains, flushing for 600 cycles
   scan_shift: chain 63: PASS, 129 flops, pattern intact, inverted
   PASS scan_shift mxe_cluster: 64 chains, 24716 flops, the longest 412, every pattern intact

The top's scan inputs 0 to 43 pass straight to the tiles' chains, eleven to a
tile, and leave through the matching scan outputs, so each tile chain is
simulated inside the top as well. The 129-flop chain is the ``reg_clk``
domain's own.

Failing case
------------

``make scan-shift-bad`` cuts one link of the tile's netlist with
``tests/cases/scan_chain_cut.sed`` and runs the same simulation, which must
fail:

.. code-block:: text

   scan_shift: chain 10: PASS, 407 flops, pattern intact, inverted
   scan_shift: 1 of 11 chains failed
   FAIL scan_shift mxe_tile: 1 of 11 chains failed, see build/scan/bad/run.log
   expect_failure: scripts/scan_shift failed on the bad input, as it must

Not covered
-----------

The simulation has no delays, so it shows connectivity and order, not shift
timing; the shift mode's timing at 200 MHz is signed off by the ``shift``
mode of each level's sign-off run. Capture is not simulated, and no test
patterns are generated.
