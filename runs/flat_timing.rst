Flat timing across both levels
==============================

``make flat-timing`` read the final netlists and the extracted parasitics of
the two whole sign-off runs at the 54% outline
(``runs/mxe_tile/06_outline_signoff.rst`` and
``runs/mxe_cluster/08_outline_signoff.rst``), linked the four tiles into the
top, annotated each tile instance with ``read_spef -path``, and timed every
mode at the slow and the fast corner with the top's constraints. Every loaded
net carried parasitics. The six runs took 4 minutes 49 seconds, three at a
time.

.. code-block:: text

   PASS flat_timing bist FF: setup 171.1 ps, hold 9.1 ps, setup total 0.0 ps
   PASS flat_timing bist SS: setup 49.4 ps, hold 29.7 ps, setup total 0.0 ps
   PASS flat_timing func FF: setup 171.1 ps, hold 9.1 ps, setup total 0.0 ps
   PASS flat_timing func SS: setup 49.4 ps, hold 29.7 ps, setup total 0.0 ps
   PASS flat_timing shift FF: setup 861.4 ps, hold 9.1 ps, setup total 0.0 ps
   PASS flat_timing shift SS: setup 712.5 ps, hold 29.7 ps, setup total 0.0 ps

=====================================  =========  =========  =========
Worst slack (ps)                       Tile run   Top run    Flat
=====================================  =========  =========  =========
Setup, ``func``, SS                    +49.4      +65.2      +49.4
Hold, ``func``, FF                     +11.2      +9.1       +9.1
Hold inside a tile, ``func``, FF       +11.2                 +11.2
=====================================  =========  =========  =========

The worst flat setup path is the tile's own, the negate flag of
``u_tile_ne/u_array.negate_row[10]`` into a multiplier product register, at
the same +49.4 ps as in the tile's run. The worst flat hold path is the top's
own, the scan link from ``u_noc_st.data_q[30]`` to ``u_noc_ld.data_q[194]``
(+9.1 ps), and the worst inside a tile is the drain chain of
``u_tile_ne/u_array`` at +11.2 ps, as in the tile's run.

On the previous outline, flat hold at FF was 6 to 8 ps worse than either
level alone (+5.2 ps against +11.2 and +13.2), because paths across the tile
edge met the variation of both deep trees at once. With the tile's tree at 5
levels and 178 ps instead of 15 levels and 352 ps
(``runs/mxe_tile/05_hold_buffers.rst``), the flat figures equal the levels'
own.

The tile's macros have typical views only, so the paths through them are
estimates. The flat runs time the same three modes as sign-off but not the
typical corner.
