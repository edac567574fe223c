Routed tile, ECO, GDS and sign-off
==================================

The tile was taken from the placed database through the clock tree, routing
on M2 to M6 and an ECO stage to the final database, streamed to GDS, and its
abstract and timing views were written from that database. The targets were
``make final-tile gds-tile abstract-tile`` (about two minutes from synthesis
on 8 threads), then ``signoff run signoff/mxe_tile.toml --only
slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics`` and
the whole ``signoff run signoff/mxe_tile.toml -j 8`` (15 minutes).

Flow
----

The tree is built from LVT buffers (BUFx4, BUFx8, BUFx12f) with clock wires
estimated on M5 and a skew limit of 30 ps. The constraints are read again
behind the tree, so the port budgets count from the mean clock arrival, and
setup and hold are repaired at the slow and the fast corner with a hold margin
of 10 ps. The tree builder gave each macro clock pin a branch of its own, and
on the final wires the six macros are clocked within 11 ps of the mean arrival
of the registers at both corners. Disconnecting the macro clock pins for the
tree was therefore not needed. No ODB-0445 was seen, so the tree keeps its
default non-default rules.

``flow/mxe_tile/eco.tcl`` reads the routed database, times it on extracted
wires, and runs the router's repair loop on extracted parasitics, which
reroutes only what it changed. It then fills the rows, checks the wiring and
the router's rules (it stops on a fault), and writes ``final.odb``,
``final.def``, ``final.v`` and ``final.spef``. ``flow/common/stream.py`` reads
``final.def`` with the platform's layer map and every LEF by its full path,
merges the cells' GDS, and leaves the three SRAM macros as empty cells, since
the platform has no drawn view of them. It stops on any other master without
a drawn view. The views are written one corner a session from
``constraints/mxe_tile_views.sdc``, behind the built tree and with the final
parasitics.

First sign-off of timing
------------------------

The first partial run failed one item:

.. code-block:: text

   FAIL  slack        53 of 54 items passed, 116 s
         fail hold/shift/FF: -0.000161 ns (at least 0), bist_en to bist_en_q$_DFF_P_/D; 1 of 9433 endpoints miss, by 0.000161 ns in all

The flow repaired with the functional constraints, which hold ``bist_en`` at
0, so the path from the port to its flop was never timed there. The shift
mode leaves ``bist_en`` free. The clock tree, routing, ECO and view steps now
free the BIST select of its case analysis after reading the constraints
(``free_case_objects`` in ``flow/mxe_tile/setup.tcl``), so repair covers the
bist and shift modes as well. The views then also keep the arcs of
``bist_en``, which the top needs in its shift mode. Hold at FF in shift went
from -0.16 ps to +11.2 ps, and the partial run passed all eight checks.

Results
-------

=========================================  ===========================
Figure                                     Value
=========================================  ===========================
Die                                        77.76 x 125.28 um
Cells, no fill or taps (``placed_cells``)  25,907
Cell area                                  3,802 um2
Utilization as the plan defines it         57.7% (51.8% after placement)
``utilisation_pct``                        70.3%
Hold buffers                               3,597 (1,389 on scan inputs)
Setup WNS, func and bist, SS / TT / FF     +34.5 / +177.5 / +235.8 ps
Setup WNS, shift, SS                       +1,665 ps
Hold, every mode, SS / TT / FF             +25.2 / +17.3 / +11.2 ps
TNS, every mode and corner                 0
Clock latency (SS), skew, slew             352 ps, 30.2 ps, 29.1 ps
Port registers from the mean arrival       15.9 ps at most (limit 30)
SRAM path slack, func, SS                  560.8 ps at least (margin 60)
SLVT share                                 0%
Routed wire, router violations             149,745 um, 0
DRC                                        pass, 13,702 stock markers not judged
LVS                                        pass, macros as black boxes
Static IR drop                             0.42% VDD, 0.40% VSS (limit 0.5%)
Power (workload, TT)                       45.6 mW, 32.9 mW of it macros
=========================================  ===========================

Figures that pass through the SRAM macros rest on their typical-only views and
are estimates, and so are power and IR drop, which take the macros at the
planned 3 mW and 2 mW.

The flow's own figures after each stage, slow corner:

============  ========  ========  =========  ===========  ===============
Stage         WNS (ps)  TNS (ps)  Hold (ps)  Wire (um)    Cell area (um2)
============  ========  ========  =========  ===========  ===============
place         +25.3     0         +18.7                   3,406
cts           +28.3     0         +10.0                   3,723
route         +28.0     0         +9.8       149,019      3,763
final (ECO)   +28.0     0         +11.5      149,744      3,802
============  ========  ========  =========  ===========  ===============

Global routing left no overflow. With the capacity of every layer reduced by
25%, 13 gcell edges went over it by one track each, all with free tracks left,
and the router finished with no violation in both routing passes.

The ECO added 503 hold buffers to restore the 10 ps margin on the routed
wires and kept setup.

Whole sign-off
--------------

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 54 s
         fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": op_cmd[10], op_cmd[11], op_cmd[18], op_cmd[19], op_cmd[20] and 7 more
   PASS  routing      6 of 6 items passed, 481 s
   PASS  slack        54 of 54 items passed, 588 s
   PASS  ir           2 of 2 items passed, 711 s
   FAIL  gatesim      21 of 24 items passed, 794 s
   PASS  clocks       15 of 15 items passed, 836 s
   PASS  drc          3 of 3 items passed, 881 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for mxe_tile: run once with --record, and commit it
   SIGNOFF FAIL mxe_tile (not signed off): 25 passed; failed: gatesim, structure, record

The unread inputs are ``op_cmd[9:6]``, ``op_cmd[11:10]`` and
``op_cmd[23:18]``. The tile takes the whole command word, but bits [9:6] hold
only the LOAD and STORE count, which the spine keeps, and the others belong to
no field. They are listed under ``[[allow]]`` in ``signoff/mxe_tile.toml``
with that reason, and ``--only structure`` then passed (7 of 7).

Two gatesim runs fail, and they belong to the testbench:

- ``test=bist_fault`` fails on the synthesized and the final netlist, from
  every start. The expected fail bit of the faulty macro never rises, which
  points at the fault being planted by a path that exists only in the RTL.
- ``test=regs`` fails on the final netlist alone, at the lockstep assertion in
  ``mxe_store_engine.sv`` line 91, during the 64-cycle scan shift of that test.
  Only the final netlist has stitched chains, so its ``st_valid`` flops shift
  chain data while ``scan_en`` is 1, and the four tiles' ``st_valid`` differ.
  The assertion is disabled only by the reset, not by ``scan_en``.

``record`` needs a row of this run in ``runs/signoff.csv``, which needs a
whole run with ``--record``. That run was not made.

Picture
-------

``final.png`` beside this record is the routed tile, drawn from
``build/mxe_tile/final.def`` by ``make build/mxe_tile/final.png`` (OpenROAD's
``save_image`` at 0.16 um a pixel). North is up and the spine edge is on the
right.
