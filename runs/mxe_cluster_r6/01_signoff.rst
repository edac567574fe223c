Six-row cluster signed off
==========================

The top around four six-row tiles, 184.896 x 233.28 um, was signed off at
1.0 GHz with ``signoff run signoff/mxe_cluster_r6.toml --record`` and again
in the release run of 40f262d on the same layout (``runs/release_1_6.rst``).

.. image:: final.png
   :alt: The routed six-row cluster

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS mxe_cluster_r6: 30 passed; not applicable: frozen, antenna, rebuilt, record

The first route left five DSP pins shorted to the top's last M6 strap pair,
which lay against the north edge of the shorter die. The M6 straps now
start at 2.673 um, on the north tiles' own (``flow/mxe_cluster/setup_r6.tcl``),
and the top routes clean. Setup at SS is +90.7 ps on the top's own
``scan_in[37]`` into a tile's scan input, +110.9 ps on the worst functional
path (``dsp_out_ready``), and hold at FF +6.9 ps. The static drop is 0.56%
on VDD and 0.77% on VSS, whose bumps are 12 on this die against 20, and the
cluster takes 119.25 mW at TT (estimate). The top holds 959 hold buffers.
