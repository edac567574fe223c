Stop on error in metal
======================

The change of release 1.2 (``doc/plan.rst``, "Stop on error") was made three
times on the final database of the 1.1 top before the flow kept its present
form. Each trial used the same ten spare cells in the groups ``spare_5_3``,
``spare_5_2`` and ``spare_6_5``, and was judged by the sign-off's ``frozen``
check against the 1.1 final DEF and by a count of the nets whose wire differs
between the two DEFs.

Trials
------

==========================================  ===========  =============  ==============  ===========
Trial                                       Cells added  Nets with      Of them,        Route
                                            (sign-off)   changed wire   untouched       violations
==========================================  ===========  =============  ==============  ===========
Changed nets routed among the others        1            39             14              0
The same, the other nets routed first       0            40             16              0
(``-first_nets``)
Every other net held as special wire,       0            24             0               0
changed nets spliced into the 1.1 DEF
==========================================  ===========  =============  ==============  ===========

In the first trial the read term took a constant from the group's ``TIEHIx1``,
whose output was open in release 1.1. The sign-off's netlist takes a cell
with no connected pin for no cell at all, so ``cells_added`` read 1. The term
now ties both inputs of the AND-OR gate's first pair to the old next state,
and no constant is needed.

The router kept its own rules in every trial, but to clear the spacing faults
of the new wires it moved 14 nets that the change does not touch, among them
the access strobe's repeater net ``net3782``, whose M1 via moved. Routing the
other nets first made it 16. In the third trial the ECO script turns the wire
of every other net (27,912 nets) into special wire, which the router keeps as
fixed metal, and routes the 24 changed nets around it. The splice then takes
their entries from the routed DEF into the 1.1 final DEF. The spliced layout
passes the router's wiring and rule check, and sign-off reads::

   PASS  frozen       11 of 11 items passed
           note: layer/M1: frozen.except allows 22 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24

The 22 changes on M1 are the new and removed V1 vias of the changed nets on
the spare cells' pins, which ``frozen`` counts as M1 shapes. The vias stay
inside the M1 pins (``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``),
and the XOR of the two GDS files is empty on M1 and on every layer below it::

   PASS base_layers: 20 layers up to M1 of mxe_cluster equal mxe_cluster by XOR and by label, 30 layers above M1 not compared (54 s)

V1 itself differs in 91 shapes, as it may.

The change
----------

.. image:: change.png
   :width: 600
   :alt: The wires of the 24 changed nets over the cells of the west channel and the spine

The picture shows the wires of the changed nets alone, over the cells of the
area that they span (``make picture-eco1``): the west channel with the groups
``spare_5_2`` and ``spare_5_3`` at the left, and the spine with
``spare_6_5`` at the top right.

=================  ========================  ============================  =========================
Cell               Kind                      Output                        Inputs
=================  ========================  ============================  =========================
``spare_5_3_0``    ``SDFHx1_ASAP7_75t_L``    ``eco1_stop_n`` (QN)          D ``eco1_stop_next``
``spare_5_3_1``    ``AO22x1_ASAP7_75t_R``    ``eco1_stop_next_n``          write, NOT wdata[1],
                                                                           NOT write, ``eco1_stop_n``
``spare_5_3_6``    ``INVx2_ASAP7_75t_R``     ``eco1_reset``                reset_n
``spare_5_3_4``    ``NOR2x1_ASAP7_75t_R``    ``eco1_stop_next``            ``eco1_stop_next_n``,
                                                                           ``eco1_reset``
``spare_5_2_2``    ``NAND2x1_ASAP7_75t_R``   ``eco1_read_upper_n``         upper, addr[0]
``spare_5_2_3``    ``NAND2x1_ASAP7_75t_R``   ``eco1_read_lower_n``         addr[1], access
``spare_5_2_4``    ``NOR2x1_ASAP7_75t_R``    ``eco1_read_ctrl``            the two above
``spare_5_2_6``    ``INVx2_ASAP7_75t_R``     ``eco1_stop``                 ``eco1_stop_n``
``spare_5_2_1``    ``AO22x1_ASAP7_75t_R``    ``eco1_rdata1_next``          old next (twice),
                                                                           ``eco1_read_ctrl``,
                                                                           ``eco1_stop``
``spare_6_5_1``    ``AO22x1_ASAP7_75t_R``    ``eco1_held_n``               NOT hold (twice),
                                                                           ``eco1_stop_n``, NOT error
=================  ========================  ============================  =========================

The 24 rerouted nets and their wire in the changed top, from the change
record of ``make final-eco1`` (``build/mxe_cluster_eco1/reports/eco1_change.rpt``):

=====================  ====  =========  ============================
Net                    Pins  Wire (um)  Signal
=====================  ====  =========  ============================
``_00374_``               4      18.30  NOT wdata[1]
``_06547_``               6      37.16  NOT error
``_08190_``               4      17.59  upper
``_08192_``               9      20.05  addr[0]
``_08193_``               9      18.95  addr[1]
``_08209_``               3       4.39  access
``_08221_``               3       4.91  old next of read data bit 1
``_19770_``               4       8.48  write
``_19771_``               3       3.94  NOT write
``eco1_held_n``           2       8.93  new
``eco1_rdata1_next``      2       4.01  new
``eco1_read_ctrl``        2       1.26  new
``eco1_read_lower_n``     2       0.29  new
``eco1_read_upper_n``     2       0.40  new
``eco1_reset``            2       0.59  new
``eco1_stop``             2       1.82  new
``eco1_stop_n``           4      81.90  new
``eco1_stop_next``        2       2.75  new
``eco1_stop_next_n``      2       1.40  new
``net7129``              20      42.72  reset_n
``net7744``               5      62.91  NOT hold, after its repeater
``spare_5_2_lo``          8       4.67  tie net
``spare_5_3_lo``         11       5.42  tie net
``spare_6_5_lo``         15       4.83  tie net
=====================  ====  =========  ============================

The groups lie 8.4, 5.9 and 7.5 um on average from the cells that each part
joins. The longest new wire is the stop register's output, 81.9 um, which
runs from ``spare_5_3`` in the west channel to the read gate in
``spare_5_2`` and to the start gate in the spine. The worst paths through the
change, from the flow's final timing of the changed top, setup at SS and hold
at FF:

=======================  ====================================  =========  ===================================  ========
Endpoint or net          Setup path from                       Setup      Hold path from                       Hold
=======================  ====================================  =========  ===================================  ========
Stop register            ``u_core_reset/second_q``             +289.0 ps  ``u_ctrl_core.wdata_q[1]``           +58.4 ps
Read data bit 1          ``u_ctrl_core.addr_q[5]``             +232.0 ps  read data bit 1 itself               +43.9 ps
``eco1_held_n``          ``u_regs.hold_q`` to                  +173.5 ps  ``u_regs.error_q`` to                +157.2 ps
                         ``u_gemm.pending_q[3]``                          ``u_noc_ld.remaining_q[9]``
=======================  ====================================  =========  ===================================  ========

The sign-off's extraction gives the root net of ``core_clk`` 0.69 fF more from
the new wires that cross it near the spine, so the tiles' clock arrives 1.4 ps
later than in release 1.1 at SS, and the port budget table's reference times
move by the same amount. Every budget is still met.

Not done: the change was not tried on other groups. Each part took the
nearest group with the cells that it needs, and each was within the 25 um
that the spare plan allows for.
