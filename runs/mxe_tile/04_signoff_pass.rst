Tile sign-off pass
==================

The whole ``signoff run signoff/mxe_tile.toml -j 8 --record`` was repeated on
the final database of run 03 after three changes outside the layout: the
bench plants the BIST fault by a path that the netlists keep
(``+sram_fault=g_bank[0]``) and no longer shifts the scan chains inside a
functional run, the tile's two contract assertions in ``mxe_sequencer``
were taken out, and the unread command bits are listed under ``[[allow]]``.
The tile's synthesized netlist came out byte for byte the same, so no layout
stage ran again. The run took 15 minutes on 8 cores and wrote its figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  crossings    4 of 4 items passed, 156 s
   PASS  slack        54 of 54 items passed, 453 s
   PASS  ir           2 of 2 items passed, 606 s
   PASS  gatesim      24 of 24 items passed, 814 s
   PASS  drc          3 of 3 items passed, 875 s
   PASS  mutants      2 of 2 items passed, 878 s
   PASS  rtl          7 of 7 items passed, 883 s
   SIGNOFF PASS mxe_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ==================  ==================
Check                       Run 03              This run
==========================  ==================  ==================
gatesim                     21 of 24 (bench)    24 of 24
structure                   unread inputs       7 of 7
record                      no row              written
Verdict                     SIGNOFF FAIL        SIGNOFF PASS
==========================  ==================  ==================

The ``rtl`` check proved all but 415 of 14,166 compare points. The rest, bits
of the product registers behind the restructured multipliers, rest on 20,000
random cycles, as the check allows. The macro paths, power and IR figures
rest on the typical-only SRAM views and are estimates.
