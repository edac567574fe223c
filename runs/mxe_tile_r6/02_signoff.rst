Six-row tile signed off
=======================

The tile of the band ``three_columns`` (``01_band_trials.rst``), on the
constraints of release 1.6, was signed off at 1.0 GHz with ``signoff run
signoff/mxe_tile_r6.toml --record`` on commit fee38a4's layout, and again in
the release run of 40f262d on the same layout (``runs/release_1_6.rst``).

.. image:: final.png
   :alt: The routed six-row tile

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       7 of 7 items passed
   SIGNOFF PASS mxe_tile_r6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup at SS is +132.3 ps on ``u_array.g_col[3].g_row[1].u_pe.b_south[1]``
into ``product[14]``, a functional path, and hold at FF +11.3 ps. The static
drop is 0.27%, and the tile takes 28.93 mW at TT on the workload
(estimate). A first run, before the reset edge became a setting of the
part, failed ``bench``, ``gatesim``, ``coverage`` and ``mutants`` on
``test=reset_core +reset_at=220`` alone, and ``structure`` on 32 unread
bits of ``tin_data``, bytes 6 and 7 of each 64-bit half, which six rows
leave without a row. The configuration lists those bits with their reason.
