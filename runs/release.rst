Release 1.0
===========

The release run was ``make signoff SIGNOFF_ARGS=--release THREADS=8`` on a
fresh clone of commit 5a9a01d, with an empty build folder and an empty home
folder. It synthesized and laid out the tile from RTL to GDS and views, ran
the tile's whole sign-off with the release bars, did the same for the top,
and then ran the project's own checks and flat timing. It took 57 minutes 49
seconds on 15 cores. The commits after 5a9a01d change only records,
pictures, documents and ``tools/README.rst``.

.. code-block:: text

   signoff run signoff/mxe_tile.toml -j 8 --release
   PASS  faults       6 of 6 items passed, 105 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mxe_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff run signoff/mxe_cluster.toml -j 8 --release
   PASS  drc          3 of 3 items passed, 1656 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 274 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mxe_cluster: 31 passed; not applicable: frozen, antenna, rebuilt

No check of either run was left out, and ``signoff/pending`` holds no row.
The checks that do not apply are ``frozen`` (no ECO freezes anything),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view is
listed) and, at the tile, ``levels`` (the tile holds no hardened block).

The clean rebuild gave the same layouts as the recorded sign-off runs of
``runs/mxe_tile/06_outline_signoff.rst`` and
``runs/mxe_cluster/08_outline_signoff.rst``: the final DEFs have the same
SHA-256 (tile ``fcb407b8``, top ``2702e0f8``), and so does the tile's GDS
(``be691c6a``). Every figure of both runs is the recorded one.

==========================================  ===================  ===================
Figure                                      ``mxe_tile``         ``mxe_cluster``
==========================================  ===================  ===================
Setup WNS, SS, every mode                   +49.4 ps             +65.2 ps
Hold, worst corner (FF)                     +11.2 ps             +9.1 ps
Static IR drop, VDD (estimate)              0.42%                0.87%
Die area (goal)                             9,405.8 um2 (9,550)  48,925 um2 (49,800)
Placed cells                                22,362               25,337, tiles aside
Power, ``test=workload`` at TT (estimate)   43.6 mW              189.6 mW
Mutants caught, all and control             28/30, 19/20         29/30, 19/20
==========================================  ===================  ===================

The project's own checks that ``make signoff`` runs after the two sign-off
runs all passed:

.. code-block:: text

   check_floorplan: all checks passed                                  (tile, then top)
   PASS slvt_share mxe_tile: 0 of 22362 cells SLVT, 0.0% (limit 28%)
   PASS slvt_share mxe_cluster: 0 of 25337 cells SLVT, 0.0% (limit 28%)
   PASS sram_slack mxe_tile: every SRAM path keeps 274.9 ps or more (margin 60 ps), 0 untimed pins, each with its reason
   PASS reset_unknowns: every valid, ready and ack known after reset
   PASS clock_gating: every gated clock runs exactly in its windows
   PASS scan_shift mxe_tile: 11 chains, 4527 flops, the longest 412, every pattern intact
   PASS scan_shift mxe_cluster: 64 chains, 24716 flops, the longest 412, every pattern intact
   expect_failure: scripts/scan_shift failed on the bad input, as it must
   PASS flat_timing func SS: setup 49.4 ps, hold 29.7 ps, setup total 0.0 ps
   PASS flat_timing func FF: setup 171.1 ps, hold 9.1 ps, setup total 0.0 ps

The SRAM slack of 274.9 ps is timed on the flow's own parasitics, without a
SPEF argument. It rests on the macros' typical-only views and is an
estimate, as are power and IR drop. ``make handoff`` and ``make check-views``
are not part of ``make signoff``; they were run on the same layouts in the
working build (``runs/handoff.rst``).
