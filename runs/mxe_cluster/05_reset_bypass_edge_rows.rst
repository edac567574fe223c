Reset bypass and edge rows
==========================

The layout of run 04 passed every timing and layout check it was given, and
the logic checks were run next. Two faults came out of them and of the flow's
own drop analysis.

Reset bypass
------------

Sign-off's crossing check failed on the core reset:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed
         fail reset/core_rst_n: core_rst_n reaches u_bist_gate.u_icg.ENA, which is no flip-flop,
         core_rst_n to g_return[0].u_up1_ctrl.q[1]: stage 1 of 2 (g_return[0].u_up1_ctrl.q[1])
         must feed one flip-flop of its own clock and nothing else ... and 233 more

Synthesis writes the ``test_mode`` bypass of ``u_core_reset`` as one
``OA222`` with a consensus term, ``(rst_n_in | second_q)``, beside the two
select terms, so the raw reset keeps an arc to every reset load whatever
``test_mode`` is. The same happened with ``OA222`` barred from synthesis
(an ``AO222`` with the same term came instead) and with the wrapper built
once for both instances. ``u_reg_reset`` came out as an ``AO21`` and a
``NOR2``, which case analysis closes, and passed.

For one run the floorplan step rebuilt the bypass of both synchronizers as
``AO21(rst_n_in & test_mode, NOR(test_mode, second_q_n))``. ``crossings``
then passed all 10 items, and ``equiv`` and ``rtl`` passed on that netlist.
Held ``dont_touch`` from the floorplan on, the two new cells kept the port
buffer off both reset inputs, and ``electrical`` failed on ``port_buffers:
core_rst_n, reg_rst_n``. The RTL's ``mxe_reset_sync`` now builds the bypass
from kit cells itself (an ``AO22`` and an inverter), so the rebuild was taken
out of the floorplan step again. The placement step holds the RTL's bypass
cells ``dont_touch`` once the ports are buffered.

Edge rows
---------

With the tiles at 45.6 mW each, as the tile's own sign-off run gives, the
flow's analysis read 36.8 mV on VSS (5.85%), all on the cells of the north
edge row of the spine. The rails of the rows along the north and south edges
lie on the die's edge, where pdngen places no via from M2 up to M5, and the
M5 straps also stopped 0.4 to 0.5 um short of both edges. The north edge row
was joined to the grid at one via stack near x = 80 um, 35 um from the port
buffers that draw from it. Running M5 to the edges alone did not help (40.6
mV), since the via stack still cannot sit on the die's edge.

The floorplan step now takes out the rows along the north and south edges.
M5 runs out to both edges, and the DSP and NoC pins keep clear of the M5
straps as they already did of M6 and M7.

=========================  ==========  ==========
Flow's drop (slow corner)  VDD         VSS
=========================  ==========  ==========
Edge rows kept             1.32%       5.85%
M5 to the edges            1.32%       6.44%
Edge rows taken out        1.32%       1.57%
=========================  ==========  ==========

Results
-------

The last RTL (the bypass in kit cells and the new control-port handshake)
was synthesized again, 19,181 cells and 6,608 registers, and taken to GDS.
Sign-off's hold check in ``shift`` had failed once at the fast corner by
3.1 ps, on ``u_bist.bist_en_q`` to the scan input of ``u_queue.b_low_q[7]``:
the functional constraints hold the BIST select and ``scan_en``, and a scan
flop asks more hold of its scan input with ``scan_en`` at 1. The ECO step now
frees both before it times the routed layout. It then added 963 hold buffers
(+0.2% area) and rerouted 2,010 nets with no router violation. The final
layout reached +13.2 ps of setup and +13.4 ps of hold in the flow, and ``make
check-floorplan-cluster`` passed every check.

.. image:: final.png
   :width: 400

Sign-off ran in two parts. The layout with the bypass cells held from the
floorplan on was run with every layout, timing and logic check and with
``drc`` and ``lvs``. It failed only ``structure`` and ``electrical``:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1]
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: core_rst_n, reg_rst_n
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 104 of the die's 520 windows; --seed draws others
         note: 153118 markers lie in 14 rules that stock blocks break too, and are not judged

The final layout was run with ``slack``, ``electrical``, ``rtl``,
``crossings`` and ``routing``, which all passed:

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  rtl          6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  routing      6 of 6 items passed
   figures: wire_length_um=2.816e+05 period_ns=1 setup_slack_ns=0.009788 hold_slack_ns=0.013153

=====================  ==========  ==========  ==========
Sign-off slack (ps)    SS          TT          FF
=====================  ==========  ==========  ==========
func and bist setup    +9.8        +106.3      +157.4
func and bist hold     +36.5       +22.2       +13.2
shift setup            +719.1      +815.0      +866.9
shift hold             +36.5       +22.2       +13.2
=====================  ==========  ==========  ==========

The layout before the last RTL and ECO change passed ``clocks`` (port
register skew 6.7 ps, clock skew 15.4 ps, latency 468 ps at SS), ``sdc``,
``constrained``, ``exceptions``, ``power`` (197.7 mW), ``ir`` (0.93% VDD,
0.96% VSS), ``grid``, ``macros``, ``placement``, ``equiv`` and ``lvs``.
These were not run again on the final layout.

``reg_addr[1:0]`` are unread by the specification (the register port is word
addressed), and need an ``[[allow]]`` entry with that reason. ``drc`` was not
run again on the final layout, which differs from the checked one by the
resynthesized netlist, the reset input buffers and the 963 hold buffers. ``levels`` and
the bench checks were not run: the tile's own whole run has not passed yet.
