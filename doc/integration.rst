Sounder-MXE integration notes
=============================

``mxe_cluster`` is one INT8 matrix-engine cluster of 195.264 x 259.2 um in
ASAP7, with four hardened ``mxe_tile`` partitions and 24 SRAM macros inside.
You place 32 copies in the SoC. Each copy needs two clocks, two resets, a power
mesh fed from the bumps above it, and the three interfaces that
``doc/interface.rst`` specifies. The design itself, its floorplan, its budgets
and the measured results are in ``doc/plan.rst``.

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
north and south tiles. The cluster's clock tree has one buffer at the port and
its root where that channel crosses the spine. Every stream budget below counts
from the mean clock arrival at the cluster's registers, so balance your
``core_clk`` tree to that arrival. In the latest routed cluster it was 463 ps
at the slow corner, with 18.5 ps of skew
(``runs/mxe_cluster/04_routed_tile_views.rst``). The cluster has no timing
view of its own yet (see Hand-off views).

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
and zero data or completes once after the reset. Keep ``test_mode`` at 0
outside scan test, or the synchronizers are bypassed.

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
tree to the enables of the output stage (129 and 257 flops). Every output
comes from a flop, and the handshake outputs pass the reset gate after it.
The scan ports of the ``reg_clk`` chain are timed against ``reg_clk``, all
others against ``core_clk``. The cluster's sign-off slack check passed in
every mode with these budgets, on the routed tile's views
(``runs/mxe_cluster/04_routed_tile_views.rst``).

Memory BIST
-----------

1. Write ``BIST_CTRL`` = 1. The run starts once every running command has
   retired, and no command starts until it ends.
2. Poll ``BIST_CTRL`` until bit 1 (done) reads 1.
3. Bit 2 (pass) is 1 when every macro passed. ``BIST_FAIL`` bit 6t + m names
   macro m of tile t that failed, and ``BIST_CYCLES`` gives the run's length
   (2,571 ``core_clk`` cycles, against the limit of 16,000).

A run leaves every scratchpad word at 0. The macros are numbered A0, A1, B0,
B1, R0, R1 (0 to 5) in each tile.

Test pins
---------

=====================  =========================================================
Pin                    Use
=====================  =========================================================
``scan_en``            1 to shift, and the test enable of every clock gate
``test_mode``          1 in scan test: bypasses both reset synchronizers
``scan_in[63:0]``      chain inputs: ``[11t+10:11t]`` through tile t, ``[63:44]``
                       in the top
``scan_out[63:0]``     chain outputs, numbered as the inputs
=====================  =========================================================

=====================  ========  ================  ==========================
Chains                 Count     Clock             Flops in each
=====================  ========  ================  ==========================
``[43:0]``, tiles      44        ``core_clk``      412, one in each tile 407
``[62:44]``, top       19        ``core_clk``      341 at most
``[63]``, top          1         ``reg_clk``       127
=====================  ========  ================  ==========================

Shift runs at 200 MHz on ``core_clk`` and ``reg_clk``, with ``scan_en`` = 1,
``test_mode`` = 1 and both resets held high. The chains are stitched by
location after placement, and the layout step writes the order of each chain
to its scan report (``reports/scan_chains.rpt`` of each level). The figures
above are those of ``runs/mxe_tile/01_rebuild.rst`` and
``runs/mxe_cluster/01_first_route.rst``.

Power pins and bumps
--------------------

The cluster uses VDD and VSS only. Signals route on M2 to M7, and M8 and M9
carry the power mesh, whose straps are widened over the macro bands along the
cluster's west and east edges. The cluster's sign-off assumes flip-chip bumps
over M9 with 16 um pads: VDD at x = 10 + 50i um and y = 17 + 50j um from the
cluster's south-west corner, and VSS offset from them by 25 um in both
directions, 20 bumps of each rail on one cluster. Those bump sites are the
sources of the cluster's static drop analysis, which allows 2.5% at the top
and 0.5% in each tile. A different bump plan must be given back to the
cluster's sign-off.

The macros are taken at 3 mW for each 256 x 64 or 128 x 64 bank and 2 mW for
each 256 x 32 bank, 64 mW for the 24 macros of one cluster. The figures below
are from ``runs/mxe_cluster/04_routed_tile_views.rst`` and
``runs/mxe_tile/03_final_signoff.rst``. The macros' power in them is what
their Liberty files and the planned figures give, so they are estimates.

==================================  ================================
Figure                              Value
==================================  ================================
Power, cluster, workload at TT      197.7 mW, 182.3 mW in the tiles
Power, one tile                     45.6 mW, 32.9 mW in the macros
Static drop, top                    0.93% VDD, 0.96% VSS
Static drop, tile                   0.42% VDD, 0.40% VSS
==================================  ================================

Hand-off views
--------------

Each view is built by make under ``build/``, never in the checkout. The
``handoff`` target copies the final netlists, SPEF and GDS of both levels, the
tile's LEF and Liberty and the SDC files into ``build/handoff``, one folder a
level. Nothing builds the cluster's own LEF and Liberty yet.

==============  =============================================  ===================================
View            Contents                                       make target
==============  =============================================  ===================================
Netlist         synthesized netlist of each level              ``synth-tile``, ``synth-cluster``
Netlist         final netlist of each level, chains stitched,  ``final-tile``, ``final-cluster``
                without fill and taps (``final.v``)
SPEF            extracted parasitics of the final layout       ``final-tile``, ``final-cluster``
                (``final.spef``)
GDS             merged layout of each level. The cluster's     ``gds-tile``, ``gds-cluster``
                takes the tiles from the tile's GDS. The SRAM
                macros are empty cells, since the kit has no
                drawn view of them.
LEF, Liberty    the tile's abstract and its slow, fast and     ``abstract-tile``
                typical timing views
SDC             constraints by level and mode                  ``constraints/`` (no build)
                (``func``, ``shift``, ``bist``)
Pictures        the placed and the routed layout               ``picture-tile``, ``picture-cluster``
==============  =============================================  ===================================

The runs that judge these views have targets of their own.

==============================  ===============================================================
make target                     Run
==============================  ===============================================================
``signoff-tile``                tile to GDS and views, then its whole sign-off run
``signoff-cluster``             the same for the cluster, after the tile
``signoff``                     both levels, then the project's own checks (``signoff-checks``)
``check-floorplan``,            floorplan, pin and scan checks of the placed tile and top
``check-floorplan-cluster``
``bench``, ``rows-sweep``       bench runs at ``ROWS`` = 8, and GEMM runs at 6, 7 and 8
``scan-shift``                  shift simulation of the stitched netlists
``checks``, ``flat-timing``     SLVT share, SRAM slack, reset unknowns, flat timing of both
                                levels
``ci``                          bench, placed tile with its equivalence and floorplan checks,
                                early sign-off of both levels and own checks
==============================  ===============================================================
