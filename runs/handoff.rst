Hand-off views
==============

``make handoff`` collects the views that chip integration takes for both
levels in ``build/handoff/mxe_tile`` and ``build/handoff/mxe_cluster``, and
writes ``build/handoff/manifest.txt`` with a SHA-256 of each file. Every view
comes from the level's final database. The run recorded here read the final
layouts of the 77.76 x 120.96 um tile and of the cluster built on it (tile
``final.odb`` SHA-256 starting ``dca14eab``, cluster ``final.odb``
starting ``562a7cb3``).

Views
-----

===========================  ============  ============  ==========================================
View                         Tile (bytes)  Top (bytes)   Source
===========================  ============  ============  ==========================================
``LEVEL.gds``                31,102,528    69,137,668    ``final.gds``, the tile's merged into the top's
``LEVEL.lef``                82,716        171,441       abstract of the views step
``LEVEL_slow.lib``           1,388,321     2,657,361     timing view of the views step
``LEVEL_typical.lib``        1,403,949     2,673,600     timing view of the views step
``LEVEL_fast.lib``           1,404,169     2,648,306     timing view of the views step
``LEVEL.v``                  3,080,121     3,531,542     ``final.v``
``LEVEL.spef``               37,441,696    44,883,126    extracted from ``final.def`` as sign-off does
``LEVEL_func.sdc``           204,712       435,813       mode's SDC as read on the final netlist
``LEVEL_shift.sdc``          217,162       438,875       mode's SDC as read on the final netlist
``LEVEL_bist.sdc``           204,754       435,813       mode's SDC as read on the final netlist
===========================  ============  ============  ==========================================

The SPEF is extracted from the final DEF with the kit's rules and the kit's
via resistances on the cut layers, which is how the sign-off command extracts.
For the tile it equals the sign-off command's own SPEF byte for byte, apart
from the date. The ASAP7 rules hold a single RC corner, and the sign-off
command's SS, TT and FF files are identical, so one SPEF serves all three
corners. Note that the flow's own ``final.spef`` differs. It carries 25.9 pF
of wire capacitance on the tile against 23.7 pF here, and lower via resistance.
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
  layer (all track patterns, including the second M6 pattern for the north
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

Results on the current layouts:

.. code-block:: text

   PASS views_pins: u_tile_ne at MY has all 499 signal pin shapes on the cluster's tracks, at the spine edge
   PASS views_pins: u_tile_nw at R0 has all 499 signal pin shapes on the cluster's tracks, at the spine edge
   PASS views_grid: u_tile_ne at MY has all 46 M6 supply straps crossed by M7 straps of their own net and joined by vias
   FAIL views_ports slow: 27 of 970 port times outside 5 ps or 2%, the largest st_data[49] clock_to_output_max 593.0 ps in the Liberty, 579.0 ps in the netlist; ...
   FAIL views_ports typical: 8 of 970 port times outside 5 ps or 2%, the largest st_data[49] clock_to_output_max 412.3 ps in the Liberty, 403.4 ps in the netlist; ...
   PASS views_ports fast: 970 port times of the Liberty within 5 ps or 2% of the netlist's, largest gap 5.88 ps (st_data[49] clock_to_output_max)
   PASS views_modes func slow: all 15031 endpoints constrained, every register clocked, 2 clocks propagated
   FAIL views_modes shift slow: 114 of 15028 endpoints unconstrained, 0 registers unclocked, 2 of 2 clocks propagated, such as g_return[0].u_up1_data.q[114]$_DFF_P_/SI, ...
   PASS views_modes bist slow: all 15031 endpoints constrained, every register clocked, 2 clocks propagated
   check_views: 13 passed, 4 failed

================  ======================  ======================
Check             Slow                    Fast
================  ======================  ======================
pins and grid     PASS, 8 of 8            (no corner)
ports             FAIL, 27 over, 14.0 ps  PASS, 5.9 ps largest
modes func, bist  PASS                    PASS
modes shift       FAIL, 114 endpoints     FAIL, 114 endpoints
================  ======================  ======================

The typical corner of ``views_ports`` fails with 8 port times over, 8.9 ps the
largest.

The port times fail because the views step times the tile on the flow's own
SPEF, not on the sign-off extraction that the hand-off carries. With the
netlist timed on the flow's SPEF instead, the slow corner passes with a
largest gap of 0.86 ps. The views step was run again, outside the build, on
the hand-off SPEF, and the check then passed at every corner:

.. code-block:: text

   PASS views_ports slow: 970 port times of the Liberty within 5 ps or 2% of the netlist's, largest gap 0.77 ps (st_data[15] clock_to_output_max)
   PASS views_ports typical: 970 port times of the Liberty within 5 ps or 2% of the netlist's, largest gap 0.59 ps (tout_data[7] clock_to_output_max)
   PASS views_ports fast: 970 port times of the Liberty within 5 ps or 2% of the netlist's, largest gap 0.53 ps (tout_data[85] clock_to_output_max)

The shift mode fails because of the BIST controller's clock gate
(``u_bist_gate.u_icg``). Its SE pin follows ``scan_en``, which the shift SDC
holds at 1, and an ASAP7 ICG with SE held at 1 passes no rising edge in an
OpenSTA-based timer. The BIST registers behind the gate then launch nothing,
and the scan inputs and BIST data inputs that they feed are left without a
constrained path. The committed shift SDC gives the same 114 endpoints on
the same views, so the flattening is not the cause. The sign-off command
times such registers itself, which is why its own run does not show this.
An integrator's timer will, so the shift SDC needs a clock on the gate's
output (for example, a generated clock on ``u_bist_gate.u_icg/GCLK``) before
the hand-off is complete. That fix has not been tried.

Spoiled views
-------------

===============================  ======================================  ==============================================
Case                             Spoiled view                            Verdict
===============================  ======================================  ==============================================
``views_pin_off_track.awk``      ``op_valid`` moved 20 nm in the LEF     ``FAIL views_pins`` on all four tiles
``views_arc_slower.awk``         20 ps on ``op_valid`` setup, slow       ``op_valid setup`` the largest gap, 17.7 ps
``views_output_unbudgeted.sed``  no output delay on ``noc_st_valid``     ``FAIL views_modes func slow``, 1 endpoint
===============================  ======================================  ==============================================

.. code-block:: text

   FAIL views_pins: u_tile_se at MY has 1 pin shapes off the cluster's tracks, such as op_valid on M4 at 90.560 um
   FAIL views_ports slow: 28 of 970 port times outside 5 ps or 2%, the largest op_valid setup -91.0 ps in the Liberty, -108.7 ps in the netlist; ...
   FAIL views_modes func slow: 1 of 15031 endpoints unconstrained, 0 registers unclocked, 2 of 2 clocks propagated, such as noc_st_valid
   check_views failed each spoiled view, as it must

Not checked
-----------

The cluster's own Liberty and LEF are read only by the sign-off command. No
check here compares them with the cluster's netlist timing. The GDS files
are copied and not read back, since the sign-off command's ``drc`` and
``lvs`` judge them. The runs above used a copy of the final databases taken
while the tile was being rebuilt. They are not the layouts that the next
``make handoff`` will read.
