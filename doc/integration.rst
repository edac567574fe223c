Sounder-MXE integration notes
=============================

``mxe_cluster`` is one INT8 matrix-engine cluster of about 194 x 254 um
(estimate) in ASAP7, with four hardened ``mxe_tile`` partitions and 24 SRAM
macros inside. You place 32 copies in the SoC. Each copy needs two clocks, two
resets, a power mesh fed from the bumps above it, and the three interfaces
that ``doc/interface.rst`` specifies. The design itself, its floorplan and its
budgets are in ``doc/plan.rst``.

Clocks
------

=============  =========================  =====================================
Port           Frequency                  Notes
=============  =========================  =====================================
``core_clk``   1.0 GHz, 200 MHz in scan   every stream port is timed to it
               shift
``reg_clk``    200 MHz                    asynchronous to ``core_clk``, control
                                          port only
=============  =========================  =====================================

Both clock pins are on the west edge at the mouth of the channel between the
north and south tiles. The cluster's clock tree starts at the crossing of that
channel and the spine. Every stream budget below counts from the mean clock
arrival at the cluster's registers, so balance your ``core_clk`` tree to that
arrival, which the cluster's timing view will give.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may be driven
asynchronously. Each is synchronized inside, for assertion and release.

1. Start both clocks.
2. Assert both resets, and hold each for at least four cycles of its own
   clock with the clock running.
3. Release them in either order.
4. Two ``core_clk`` edges after release the core is idle. An access on the
   control port may start at the first ``reg_clk`` edge after ``reg_rst_n``
   is released, and it completes once the core has left reset.
5. Read ``ID`` to check the identifier 0x4D5845 and ``ROWS``.

Either reset may also be applied alone at any time. What the ports do then is
in ``doc/interface.rst`` ("Resets"). In short, no stream port takes or offers a
beat while the logic behind it is in reset, scratchpad contents survive a core
reset, and a control access cut by a core reset either ends with ``reg_ack``
and zero data or completes once after the reset. Keep ``test_mode`` at 0 outside scan test, or the synchronizers are
bypassed.

Port budgets
------------

These are the delays outside the cluster that its sign-off assumes. Your side
of each path must fit in the outside share.

=============================  ======  =========  ==========  ===================
Ports                          Edge    Period     Outside     Cluster side
=============================  ======  =========  ==========  ===================
``dsp_in_*``, ``dsp_out_*``    north   1.0 ns     650 ps      350 ps
``noc_ld_*``, ``noc_st_*``     south   1.0 ns     450 ps      550 ps
``reg_*``                      west    5.0 ns     2.5 ns      2.5 ns
``scan_*`` (shift only)        west    5.0 ns     2.5 ns      2.5 ns
=============================  ======  =========  ==========  ===================

Sign-off drives every input with a ``BUFx4_ASAP7_75t_R`` and loads every
output with 10 fF. Every input goes to one flop through at most a buffer,
except ``dsp_out_ready`` and ``noc_st_ready``, which fan out through a buffer
tree to the enables of the output stage (129 and 257 flops). Every
output comes from a flop, and the handshake outputs pass the reset gate
after it.

Memory BIST
-----------

1. Write ``BIST_CTRL`` = 1. The run starts once every running command has
   retired, and no command starts until it ends.
2. Poll ``BIST_CTRL`` until bit 1 (done) reads 1.
3. Bit 2 (pass) is 1 when every macro passed. ``BIST_FAIL`` bit 6t + m names
   macro m of tile t that failed, and ``BIST_CYCLES`` gives the run's length
   (2,571 ``core_clk`` cycles by the RTL's count, against the limit of
   16,000).

A run leaves every scratchpad word at 0. The macros are numbered A0, A1, B0,
B1, R0, R1 (0 to 5) in each tile.

Test pins
---------

===================  =========================================================
Pin                  Use
===================  =========================================================
``scan_en``          1 to shift, and the test enable of every clock gate
``test_mode``        1 in scan test: bypasses both reset synchronizers
``scan_in[53:0]``    chain inputs, 40 through the tiles and 14 in the top
``scan_out[53:0]``   chain outputs
===================  =========================================================

Each chain holds at most 450 flops, all in one clock domain. Shift runs at
200 MHz on ``core_clk`` and ``reg_clk``, with ``scan_en`` = 1,
``test_mode`` = 1 and both resets held high. The chain order is fixed only
after placement, so the chain lengths and the domain of each chain are
delivered with the netlist.

Power pins and bumps
--------------------

The cluster uses VDD and VSS only. Signals route on M1 to M7, and M8 and M9
carry the power mesh, whose straps are widened over the macro bands along
the cluster's west and east edges. Feed the mesh from flip-chip bumps over M9,
VDD and VSS each on a 50 um pitch with 16 um pads (estimate). Those bump
sites are the sources of the cluster's static drop analysis, which allows
2.5% at the top and 0.5% in each tile. A different bump plan must be given
back to the cluster's sign-off.

The macros are taken at 3 mW for each 256 x 64 or 128 x 64 bank and 2 mW for
each 256 x 32 bank, 64 mW for the 24 macros of one cluster.

Hand-off views
--------------

Each view is built by make under ``build/``, never in the checkout. The
Makefile at present builds the views up to placement. Routing, extraction and
the GDS merge are not yet in it, and neither is one target for the whole set.

==============  ====================================  ================================
View            Contents                              make target
==============  ====================================  ================================
Netlist         synthesized netlist of each level     ``synth-tile``,
                                                      ``synth-cluster``
LEF             the tile's abstract                   ``abstract-tile``
Liberty         the tile's timing at the slow, fast   ``abstract-tile``
                and typical corners
SDC             constraints by level and mode         ``constraints/`` (no build)
                (``func``, ``shift``, ``bist``)
GDS             the merged layout of both levels      not yet in the Makefile
SPEF            extracted parasitics of each level    not yet in the Makefile
LEF, Liberty    the cluster's own abstract and        not yet in the Makefile
                timing views
==============  ====================================  ================================
