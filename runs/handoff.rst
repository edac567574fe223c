Hand-off views
==============

``make handoff`` collects the views that chip integration takes for both
levels in ``build/handoff/mxe_tile`` and ``build/handoff/mxe_cluster``, and
writes ``build/handoff/manifest.txt`` with a SHA-256 of each file. Every view
comes from the level's final database. The run recorded here read the final
layouts of commit 5a9a01d, the ones of the sign-off records
``runs/mxe_tile/06_outline_signoff.rst`` and
``runs/mxe_cluster/08_outline_signoff.rst`` (tile ``final.def`` SHA-256
starting ``fcb407b8``, cluster ``final.def`` starting ``2702e0f8``). It took
five minutes.

Views
-----

===========================  ============  ============  ==========================================
View                         Tile (bytes)  Top (bytes)   Source
===========================  ============  ============  ==========================================
``LEVEL.gds``                30,353,718    67,133,544    ``final.gds``, the tile's merged into the top's
``LEVEL.lef``                82,716        171,594       abstract of the views step
``LEVEL_slow.lib``           1,352,177     2,656,507     timing view of the views step
``LEVEL_typical.lib``        1,376,153     2,709,258     timing view of the views step
``LEVEL_fast.lib``           1,380,011     2,712,628     timing view of the views step
``LEVEL.v``                  2,780,310     3,162,777     ``final.v``
``LEVEL.spef``               35,240,155    43,661,441    extracted from ``final.def`` as sign-off does
``LEVEL_func.sdc``           228,890       415,771       mode's SDC as read on the final netlist
``LEVEL_shift.sdc``          580,270       894,434       mode's SDC as read on the final netlist
``LEVEL_bist.sdc``           228,932       415,771       mode's SDC as read on the final netlist
===========================  ============  ============  ==========================================

The SPEF is extracted from the final DEF with the kit's rules and the kit's
via resistances on the cut layers, which is how the sign-off command extracts.
For the tile it equals the sign-off command's own SPEF byte for byte, apart
from the date. The ASAP7 rules hold a single RC corner, and the sign-off
command's SS, TT and FF files are identical, so one SPEF serves all three
corners. The flow's own ``final.spef`` differs (25.9 pF of wire capacitance on
the tile against 23.7 pF here, and lower via resistance), so the views step
times the layout on this SPEF.
The cluster keeps its reset synchronizers as modules, whose flattened cell
names hold a slash, so its SPEF declares ``|`` as the divider.

Each SDC is written by the timer after it has read the committed mode SDC on
the final netlist and the SPEF above, with the clock tree built. The common
file and the port-budget helper are resolved, so the SDC stands alone. Each
budget names the register nearest the mean clock arrival as its reference
pin. The written reasons for exceptions stay in the committed SDCs.

Checks
------

``make check-views`` reads the views back from ``build/handoff`` and prints a
PASS or FAIL line for each item. ``make check-views-bad`` spoils one view for
each part (``tests/cases/views_*``) and expects the failure.

* ``views_pins`` and ``views_grid`` read the tile LEF into the cluster's final
  DEF. Every signal pin of each of the four tiles must lie on a track of its
  layer (every track pattern of the layer, at the north tiles as at the south
  tiles) and on the tile edge that faces the spine. Every M6 supply strap
  must be crossed by an M7 strap of its own net and joined by a via, with no
  via of the other net on it.
* ``views_ports`` times the tile's netlist on its SPEF under
  ``constraints/mxe_tile_views.sdc``, and the tile's Liberty alone in a
  wrapper with the same clock, the same 10 fF load and the cluster's 5%
  derate on cell delays. The Liberty carries its setup and hold times already
  derated, and its delays without a derate. The setup and hold time of every
  input and the earliest and latest output change of every output must agree
  within 5 ps or 2%, whichever is larger.
* ``views_modes`` links the cluster netlist over the tile Liberty, reads the
  SPEF and one hand-off SDC, and requires ``check_setup`` to find no
  unconstrained endpoint, no unclocked register and every clock propagated.

Results on the final layouts (``make check-views``, two and a half minutes):

.. code-block:: text

   PASS views_pins: u_tile_ne at MY has all 499 signal pin shapes on the cluster's tracks, at the spine edge
   PASS views_pins: u_tile_nw at R0 has all 499 signal pin shapes on the cluster's tracks, at the spine edge
   PASS views_grid: u_tile_ne at MY has all 46 M6 supply straps crossed by M7 straps of their own net and joined by vias
   PASS views_grid: u_tile_nw at R0 has all 46 M6 supply straps crossed by M7 straps of their own net and joined by vias
   PASS views_ports slow: 970 port times of the Liberty within 5 ps or 2% of the netlist's, largest gap 0.58 ps (st_data[37] clock_to_output_max)
   PASS views_ports typical: 970 port times of the Liberty within 5 ps or 2% of the netlist's, largest gap 0.38 ps (tout_data[85] clock_to_output_max)
   PASS views_ports fast: 970 port times of the Liberty within 5 ps or 2% of the netlist's, largest gap 0.35 ps (tout_data[51] clock_to_output_max)
   PASS views_modes func slow: all 15031 endpoints constrained, every register clocked, 2 clocks propagated
   PASS views_modes shift slow: all 15359 endpoints constrained, every register clocked, 2 clocks propagated
   PASS views_modes bist fast: all 15031 endpoints constrained, every register clocked, 2 clocks propagated
   check_views: 17 passed, 0 failed

The south tiles' lines equal the north tiles'. An earlier run, on the layouts
before commit 9f82dd8, failed two parts. The tile's Liberty missed its own
port times by up to 14 ps at SS (27 of 970 over the margin), because the
views step timed the layout on the flow's own SPEF; it now reads this one.
The shift mode left 114 BIST registers without a clock, because the shift SDC
held ``scan_en`` at 1, and an ICG whose test enable is held at 1 passes no
edge in an OpenSTA-based timer. The shift SDCs now hold the scan flops'
enables instead and leave the gates' test enable free (commit 2b83222).

Spoiled views
-------------

===============================  ======================================  ==============================================
Case                             Spoiled view                            Verdict
===============================  ======================================  ==============================================
``views_pin_off_track.awk``      ``op_valid`` moved 20 nm in the LEF     ``FAIL views_pins`` on all four tiles
``views_arc_slower.awk``         20 ps on ``op_valid`` setup, slow       ``FAIL views_ports slow``, 1 port time over
``views_output_unbudgeted.sed``  no output delay on ``noc_st_valid``     ``FAIL views_modes func slow``, 1 endpoint
===============================  ======================================  ==============================================

.. code-block:: text

   FAIL views_pins: u_tile_se at MY has 1 pin shapes off the cluster's tracks, such as op_valid on M4 at 90.560 um
   FAIL views_ports slow: 1 of 970 port times outside 5 ps or 2%, the largest op_valid setup -48.8 ps in the Liberty, -68.8 ps in the netlist
   FAIL views_modes func slow: 1 of 15031 endpoints unconstrained, 0 registers unclocked, 2 of 2 clocks propagated, such as noc_st_valid
   check_views failed each spoiled view, as it must

Not checked
-----------

The cluster's own Liberty and LEF are read only by the sign-off command. No
check here compares them with the cluster's netlist timing. The GDS files
are copied and not read back, since the sign-off command's ``drc`` and
``lvs`` judge them.
