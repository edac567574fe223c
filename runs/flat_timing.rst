Flat timing across both levels
==============================

``make flat-timing`` read the final netlists and the extracted parasitics of
the two whole sign-off runs (``runs/mxe_tile/04_signoff_pass.rst`` and
``runs/mxe_cluster/06_signoff_pass.rst``), linked the four tiles into the top,
annotated each tile instance with ``read_spef -path``, and timed every mode at
the slow and the fast corner with the top's constraints. Every loaded net
carried parasitics.

.. code-block:: text

   PASS flat_timing func SS: setup 13.9 ps, hold 25.2 ps, setup total 0.0 ps
   PASS flat_timing bist SS: setup 13.9 ps, hold 25.2 ps, setup total 0.0 ps
   PASS flat_timing shift SS: setup 719.1 ps, hold 29.7 ps, setup total 0.0 ps
   PASS flat_timing func FF: setup 166.8 ps, hold 5.2 ps, setup total 0.0 ps
   PASS flat_timing bist FF: setup 166.8 ps, hold 5.2 ps, setup total 0.0 ps
   PASS flat_timing shift FF: setup 866.9 ps, hold 10.6 ps, setup total 0.0 ps

=====================================  =========  =========  =========
Worst slack (ps)                       Tile run   Top run    Flat
=====================================  =========  =========  =========
Setup, ``func``, SS                    +34.5      +9.8       +13.9
Hold, ``func``, FF                     +11.2      +13.2      +5.2
Hold, ``shift``, FF                    +11.2      +13.2      +10.6
=====================================  =========  =========  =========

Flat setup lies between the two levels' own figures, since the top's run
times the tiles by their views, which carry the slowest arc of each port.
Flat hold at the fast corner is 6 to 8 ps worse than either level alone,
because the paths that cross the tile edge meet both trees' variation at once.
It stays positive in every mode.
