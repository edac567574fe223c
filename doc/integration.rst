Sounder-MXE integration notes
=============================

``mxe_cluster`` is one INT8 matrix-engine cluster of 195.264 x 250.56 um in
ASAP7 for 1.0 GHz. Four hardened ``mxe_tile`` partitions of 77.76 x 120.96 um,
each with six SRAM macros, sit around a 39.744 um spine that holds the port
units, the command queue, the engines, the memory BIST controller and the
control port. You place 32 copies in the SoC. Each copy needs two clocks, two
resets, a power mesh fed from the bumps above it, and the three interfaces that
``doc/interface.rst`` specifies. The design itself, its floorplan, its budgets
and the measured results are in ``doc/plan.rst``.

The measured figures below are those of the layouts of release 1.3, which the
whole sign-off runs passed, unless the text names another run. The runs are
recorded in ``runs/release_1_3.rst``, and the releases in
``doc/releases.rst``.

Outline and placement
---------------------

=================================  ==============================================
Item                               Value
=================================  ==============================================
Outline                            195.264 x 250.56 um, origin at the south-west
                                   corner
Tiles                              four of 77.76 x 120.96 um, west ones R0 and
                                   east ones MY, touching the west and east edges
Spine                              39.744 um wide, from x = 77.76 to 117.504 um
Channel between the tile rows      8.64 um, from y = 120.96 to 129.6 um
Signal layers                      M2 to M7 (M2 to M6 inside the tiles)
Power layers                       M8 and M9, power only
Orientation                        R0 only, the one that was timed and checked
=================================  ==============================================

The figures are those of ``make floorplan-cluster``
(``reports/floorplan.rpt``). Place each copy at an x that is a multiple of
1.728 um and a y that is a multiple of 8.64 um from the SoC's origin. The
cluster's outline follows the same grids as the tiles inside it. A step of
1.728 um is a whole number of sites and of M5 and M7 tracks, and a step of
8.64 um is a whole number of rows and of M4 and M6 tracks. On those points the
cluster's pins lie on the SoC's tracks and its rows on the SoC's rows.

Keep-outs and halos
~~~~~~~~~~~~~~~~~~~

The abstract (``mxe_cluster.lef``) obstructs M1 to M9 over the whole outline,
so nothing of the SoC may be placed or routed over the cluster. Its signal
pins are on M4 to M7 at the edges, and its supply pins are the M9 straps.

Inside the outline the keep-outs are the cluster's own:

=============================================  ===========================================
Keep-out                                       Size
=============================================  ===========================================
Halo around each tile in the top               0.54 um
Hard halo around each SRAM macro               1.08 um
Mouths of each tile's SRAM channel             2.94 um (north) and 4.32 um (south) deep,
                                               6.5 um wide, kept free of cells
Rows along the cluster's north and south edge  removed, since their outer rail would lie
                                               on the die edge
Core margin of each tile                       0.54 um
=============================================  ===========================================

The cluster's own cells keep at least one row (0.27 um) from its north and
south edges and 0.54 um from its west and east edges, so the SoC needs no
further halo for them. What the SoC must leave is room in front of each pin
edge for the wires that reach the pins, which come dense: 260 pins in 38.6 um
on the north edge, 516 in 38.6 um on the south edge and 209 in 8.04 um on the
west edge.

Pins
----

The pins are placed by the floorplan scripts and checked by
``make check-floorplan-cluster``. The table gives them as the final layout of
the cluster has them (``make final-cluster``, ``final.def``). A span runs
along the edge, in x from the west edge for the north and south pins and in y
from the south edge for the west pins, between the centres of the first and
the last pin.

=======  ==================================================  =====  ================  ====  ====  ====  ====
Edge     Pins                                                Count  Span (um)         M4    M5    M6    M7
=======  ==================================================  =====  ================  ====  ====  ====  ====
north    ``dsp_in_data[127:0]``, ``dsp_in_valid``,            130    78.348-97.020           80          50
         ``dsp_in_ready``
north    ``dsp_out_data[127:0]``, ``dsp_out_valid``,          130    97.164-116.940          85          45
         ``dsp_out_ready``
south    ``noc_ld_data[255:0]``, ``noc_ld_valid``,            258    78.300-97.040           158         100
         ``noc_ld_ready``
south    ``noc_st_data[255:0]``, ``noc_st_valid``,            258    97.116-116.944          166         92
         ``noc_st_ready``
west     ``test_mode``                                       1      121.260           1
west     ``scan_out[63:0]``                                  64     121.296-123.600   36          28
west     ``scan_in[63:0]``, ``scan_en``                      65     123.660-126.416   43          22
west     ``reg_we``, ``reg_wdata[31:0]``, ``reg_rst_n``,     35     126.444-127.692   20          15
         ``reg_req``
west     ``reg_rdata[31:0]``, ``reg_clk``                    33     127.740-128.892   19          14
west     ``reg_addr[7:0]``, ``reg_ack``                      9      128.940-129.228   5           4
west     ``core_rst_n``, ``core_clk``                        2      129.276-129.296   1           1
east     none                                                0
=======  ==================================================  =====  ================  ====  ====  ====  ====

Every pin is a minimum-width shape on a track of its layer. The west pins fill
the mouth of the channel between the tiles, the only part of the west edge
that is not a tile. M7 runs north to south and M8 is for power only, so the west pins cannot
go higher than M6.

The tile's 499 signal pins are all on its spine-side edge, on M4 (312) and M6
(187). From the south end they run ``st_`` (1.26 to 17.15 um), ``tout_``,
``scan_``, ``bist_``, ``core_clk`` and ``core_rst_n`` at the middle (60.16 and
60.68 um), ``tin_``, ``op_`` and ``ld_`` (up to 119.77 um), as the tile's final
layout has them (``make final-tile``).

Clocks
------

=============  =========================  ===================================================
Port           Frequency                  Tree
=============  =========================  ===================================================
``core_clk``   1.0 GHz, 200 MHz in scan   root buffer (``BUFx24``) at (97.632, 125.28) um,
               shift                      where the channel crosses the spine; two leaf
                                          buffers feed the four tile clock pins
``reg_clk``    200 MHz, asynchronous to   seven buffers, the ``reg_clk`` side of the control
               ``core_clk``               port only, near the channel mouth
=============  =========================  ===================================================

Both clock pins are on the west edge at the mouth of the channel. The tree of
the top is balanced from the port to the top's registers and, through the
tiles' own trees, to the tiles' registers. Every stream budget below counts
from the mean clock arrival at the cluster's registers, so balance your
``core_clk`` tree to that arrival. The timing views carry the latency from
each clock pin as the cell's clock tree path, so your timer sees it.

=================================================  ============================
Figure, at the slow corner                         Value
=================================================  ============================
``core_clk``, mean arrival at the registers        292 ps
``core_clk``, skew                                 26.6 ps
``core_clk``, port registers from the mean         7.3 ps at most
``reg_clk``, mean arrival at the registers         85 ps
=================================================  ============================

The figures are those of the cluster's sign-off run of release 1.3. The mean arrival at each
tile's registers, seen from the cluster's ``core_clk`` pin, is in the tile
port budgets below.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may be driven
asynchronously. Each passes a two-flop synchronizer in its own domain, for
assertion and release alike, because every other flop has a synchronous reset
(no ASAP7 scan flop has an asynchronous one).

==============  ==========  ===================  ===============================================
Reset           Clock       Synchronizer         Resets
==============  ==========  ===================  ===============================================
``core_rst_n``  core_clk    ``u_core_reset``     queue, engines, BIST state, ``STATUS``, port
                                                 units, and the tiles three edges later through
                                                 the two stations and the tile input register
``reg_rst_n``   reg_clk     ``u_reg_reset``      the ``reg_clk`` side of the control port
==============  ==========  ===================  ===============================================

``test_mode`` = 1 bypasses both synchronizers through an AND-OR of kit cells,
so the tester drives the resets directly in scan test. Keep ``test_mode`` at 0
otherwise. The constraints bound every path from each reset pin to one core
cycle (1.0 ns) without clock latency and drop its hold check, so the pins need
no timing relation to either clock.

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
reset, and a control access cut by a core reset completes once with
``reg_ack``. If the core had carried it out before the reset took hold, a read
returns the read data or 0, depending on the phase, and the reset undoes a
write. Otherwise the access either ends with zero data and no effect or is
carried out once after the reset.

Port budgets
------------

These are the delays outside the cluster that its sign-off assumes, counted
from the mean clock arrival at the cluster's registers. Your side of each path
must fit in the outside share.

==============================  ======  =========  ==========  ============  ===========
Ports                           Edge    Period     Outside     Cluster side  Modes
==============================  ======  =========  ==========  ============  ===========
``dsp_in_*``, ``dsp_out_*``     north   1.0 ns     650 ps      350 ps        func, bist
``noc_ld_*``, ``noc_st_*``      south   1.0 ns     450 ps      550 ps        func, bist
``reg_*``                       west    5.0 ns     2.5 ns      2.5 ns        every mode
``scan_in``, ``scan_out``       west    5.0 ns     2.5 ns      2.5 ns        shift
==============================  ======  =========  ==========  ============  ===========

The resets have no budget of this kind. Every path from ``core_rst_n`` and
``reg_rst_n`` is bounded to 1.0 ns without clock latency, with no hold check
(under Resets).

The minimum delay outside is 0 on every port. ``test_mode`` is held by case
analysis in every mode, and ``scan_en`` in ``func`` and ``bist``, so they are
static there. In ``shift`` the scan flops' enables are held instead of the
port, and ``scan_en`` is timed as the test enable of every clock gate.
Sign-off drives every input with a ``BUFx4_ASAP7_75t_R`` and loads every
output with 10 fF. Every input goes to one flop through at most a buffer,
except ``dsp_out_ready`` and ``noc_st_ready``, which fan out through a buffer
tree to the enables of the output stage (129 and 257 flops). Every output
comes from a flop, and the handshake outputs pass the reset gate after it. The
scan ports of the ``reg_clk`` chain (chain 63) are timed against ``reg_clk``,
all others against ``core_clk``. The least setup slack of these paths at the
slow corner is +49.5 ps, from ``dsp_out_ready`` into the enables of the DSP
output register, and the least slack of an output in ``func`` is +57.4 ps
(``dsp_out_data[10]``), timed in the layout tool on the sign-off run's
netlist and SS parasitics.

Tile port budgets
-----------------

Each tile is built to a budget of its own. Every station port of a tile is a
flop-to-flop path through a spine station, and the tile's constraints give the
spine 60% of the period outside it, from its station flop to the tile pin and
back. A station input changes no earlier than 25 ps after the tile's edge, and
the tile holds its station outputs until 30 ps after it. The scan inputs,
which come from the cluster's ports, give the spine 70% of the shift period,
and the scan ports keep a minimum of 0. The top's ECO times every station pin
against these budgets through a budget model of the tile, whose arcs are the
tile's insertion delay plus its budget share, with the clock path that the
tile pins share with the stations credited, and the top's sign-off times the
same pins through the tile's timing view. So a tile that keeps its budgets
fits the top whatever its own timing. The derivation
is in ``doc/plan.rst`` ("Tile ports"), with the steps to re-budget a tile
placed elsewhere. The tables below compare each budget with what flat timing
across both levels measures at each instance's pins. ``make port-budgets``
writes them and fails on a negative margin.

.. include:: port_budgets.rst

Power grid and bumps
--------------------

The cluster uses VDD and VSS only, and its supply pins are the M9 straps.

=======  =========================================================================
Layer    Use
=======  =========================================================================
M1, M2   standard-cell rails
M5       vertical straps in the tiles and the spine, 0.12 um on a 5.4 um pitch, and
         over the macros on a 2.7 um pitch to their M4 supply pins
M6       horizontal straps, 0.288 um on a 5.4 um pitch; the tile's supply pins
M7       vertical straps of the top, 0.544 um on a 5.4 um pitch, down to the
         tiles' M6
M8, M9   the top's mesh, 1.6 um straps in VDD and VSS pairs on a 6 um pitch,
         widened to 2 um over the 44 um macro bands along the west and east edges
=======  =========================================================================

The cluster's sign-off assumes flip-chip bumps over M9:

=============================  =========================================
Item                           Value
=============================  =========================================
Pad                            16 um
Pitch of each rail             50 um in x and y
First VDD bump                 (10, 17) um from the south-west corner
VSS bumps                      offset from VDD by (25, 25) um
Bumps on one cluster           20 VDD and 20 VSS
Feed points on the M9 straps   165 VDD and 150 VSS
=============================  =========================================

Each bump feeds every M9 strap of its rail under its pad, at the pad's centre
and 6 um to either side. The power grid step lists these feed points in its
bumps report (``make pdn-cluster``, ``reports/bumps.rpt``), and they are the
sources of the cluster's static drop analysis. A different bump plan must be
given back to the cluster's sign-off. The drop limit of 3% per rail is shared
as 0.5% in each tile and 2.5% in the top, because the drops of the two levels
add.

The macros are taken at 3 mW for each 256 x 64 or 128 x 64 bank and 2 mW for
each 256 x 32 bank, 64 mW for the 24 macros of one cluster. Their power rests
on their Liberty files and these planned figures, so every figure below is an
estimate. The power is that of the bench's ``test=workload`` at TT in each
level's sign-off run, and the cluster takes each tile at the tile's own
figure.

==================================  ================================
Figure                              Value
==================================  ================================
Power, cluster, workload at TT      170.3 mW, 166.5 mW in the tiles
Power, one tile                     41.6 mW, 32.9 mW in the macros
Static drop, top                    0.82% VDD, 0.81% VSS
Static drop, tile                   0.42% VDD, 0.40% VSS
==================================  ================================

Timing views
------------

``make handoff`` collects the views of both levels in ``build/handoff``, one
folder a level, with the SHA-256 of each file in ``manifest.txt``. The SPEF
carries a fixed ``*DATE``, the epoch, so that the same layout extracts to the
same file, and no other view holds a date or a host name.
The views of release 1.2, with the changed top ``mxe_cluster_eco1``, are
rebuilt from that release's commit (``doc/releases.rst``).
Sign-off times setup at SS and hold at SS, TT and FF, all with
5% OCV, 30 ps of setup and 8 ps of hold uncertainty.

=============================  =============================================================
View                           Contents
=============================  =============================================================
``mxe_cluster_slow.lib``       timing view at SS, 0.63 V, 100 C, the corner for setup
``mxe_cluster_typical.lib``    timing view at TT, 0.70 V, 25 C, for power and typical timing
``mxe_cluster_fast.lib``       timing view at FF, 0.77 V, 0 C, the corner for hold
LEF abstract                   outline, pins and obstructions
Netlist                        final netlist, scan chains stitched, without fill and taps
SPEF                           extracted parasitics of the final layout, one RC corner that
                               serves all three timing corners
SDC                            the constraints of each mode (``func``, ``shift``, ``bist``) at
                               each speed grade: ``LEVEL_MODE.sdc`` at 1.0 GHz and
                               ``LEVEL_1100_MODE.sdc`` at 1.1 GHz
GDS                            the merged layout with the tiles' layout inside. The SRAM
                               macros are empty cells, since the kit has no drawn view.
=============================  =============================================================

The Liberty views are written from the final layout with the functional
constraints and ideal input drivers (``constraints/views/mxe_cluster.sdc``).
Each holds the setup and hold arcs of every port against its clock and the
clock tree path from each clock pin. They model ``func`` only, so time
``shift`` and ``bist`` with the netlist, the SPEF and the SDC of the mode. The
macros have a typical view only, so their arcs carry a 10% derate at every
corner, and timing through them is an estimate. The views hold no period, so
both speed grades use the same views, and only the SDC differs: at 1.1 GHz
the core clock is 909 ps, and the DSP and NoC ports keep their 650 ps and
450 ps outside the cluster (``doc/plan.rst``, "Speed grades"). The same views exist for the
tile (``mxe_tile_*``), which the top's own flow uses.

Test
----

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
``[62:44]``, top       19        ``core_clk``      341
``[63]``, top          1         ``reg_clk``       129
=====================  ========  ================  ==========================

Tile t is numbered as in ``doc/interface.rst`` (0 ``u_tile_nw``, 1
``u_tile_ne``, 2 ``u_tile_sw``, 3 ``u_tile_se``). Shift runs at 200 MHz on
``core_clk`` and ``reg_clk``, with ``scan_en`` = 1, ``test_mode`` = 1 and both
resets held high. Each chain stays in one clock domain, so no chain needs a
lockup latch, and a tile's chains enter and leave it only through its
spine-side ports. The chains are stitched by location after placement, and the
layout step writes the order of each chain to its scan report. The counts
above are those of ``make check-floorplan`` and
``make check-floorplan-cluster`` on the placed layouts of the 120.96 um high
tile and its top (``reports/scan_chains.rpt`` of each level).

Memory BIST
-----------

The BIST controller in the spine runs March C- on all 24 macros at once, one
operation a cycle, and is started and read from the control port:

1. Write 1 to ``BIST_CTRL`` (0x10). The run starts once every running command
   has retired, and no command starts until it ends.
2. Poll ``BIST_CTRL`` until bit 1 (done) reads 1.
3. Bit 2 (pass) is 1 when every macro passed. ``BIST_FAIL`` (0x14) bit 6t + m
   names macro m of tile t that failed, and ``BIST_CYCLES`` (0x18) gives the
   run's length in ``core_clk`` cycles.

The macros are numbered A0, A1, B0, B1, R0, R1 (0 to 5) in each tile. A run
takes 2,571 cycles against the limit of 16,000 (the bench's ``test=bist`` in
the sign-off runs of both levels).
It leaves every scratchpad word at 0, so load the scratchpads after it.

Metal-only changes
------------------

Both levels carry spare cells in their base layers, so that a late fix can be
made in metal and vias alone. Each group has one cell of each kind below, all
of the same row, and a tie cell that holds every input low. The plan derives
the mix, count and spacing (``doc/plan.rst``, "Spare cells").

==============  =======================  ==============================================================================
Instance        Cell                     Pins as delivered
==============  =======================  ==============================================================================
``_0``          ``SDFHx1_ASAP7_75t_L``   ``CLK`` on the level's ``core_clk`` tree; ``D``, ``SI``, ``SE`` on the tie net
``_1``          ``AO22x1_ASAP7_75t_R``   inputs on the tie net
``_2``, ``_3``  ``NAND2x1_ASAP7_75t_R``  inputs on the tie net
``_4``, ``_5``  ``NOR2x1_ASAP7_75t_R``   inputs on the tie net
``_6``, ``_7``  ``INVx2_ASAP7_75t_R``    input on the tie net
``_8``          ``BUFx4_ASAP7_75t_R``    input on the tie net
``_9``          ``TIEHIx1_ASAP7_75t_R``  output open, a constant 1
``_tie``        ``TIELOx1_ASAP7_75t_R``  output on the tie net ``spare_L_C_lo``
==============  =======================  ==============================================================================

A group's instances are ``spare_L_C_N``, L and C being its row and column on
the grid, counted from the south-west corner. Every output but the tie cell's
is open. The tile has 22 groups on a 4 x 6 grid. The top has 26 groups on a
10 x 11 grid, two columns in the spine and the middle row in the west
channel; the grid points with no logic within their pitch, over the tiles and
in the east channel, have none. No logic cell lies more than 25 um from a
group (``make check-floorplan``, ``make check-floorplan-cluster``). The
gates, tie cells and tie nets are ``dont_touch`` in the databases. The spare
flops are on no scan chain, and their clock pins are leaves of the level's
tree like any other register's.

A change is made on the final database of the level that it touches
(``build/LEVEL/final.odb`` and ``final.def`` after ``make final-tile`` or
``make final-cluster``), with the constraints, parasitics and sign-off of that
level. It gets a design name of its own, such as ``mxe_cluster_eco2``, and
its files stay in ``build/NAME``:

1. Work out the change as gates and registers, from the RTL change
   synthesized alone, and pick a group near the nets that it touches. Put
   the RTL and bench change in a patch, ``eco/NAME.patch``, against the
   committed sources. ``make metal-eco-sources`` applies it to a copy in
   ``build/NAME/src``, ``make metal-eco-synth`` synthesizes that copy as the
   reference for equivalence, and ``make metal-eco-bench`` runs the bench on
   it.
2. Write the change's own layout script. It runs in a layout session on the
   base database (``ECO_BASE``). It disconnects each spare input that the
   change uses from its tie net and connects it to its new net, connects the
   spare outputs, and disconnects the old driver or load where the change
   replaces one. Place, size or move no cell: ``detailed_placement``, repair
   and fill are not run, so every cell stays where it is.
3. In the same script, start an incremental route
   (``global_route -start_incremental``), destroy the wires of every net whose
   pins changed (``odb::dbWire_destroy``) and end it
   (``global_route -end_incremental``). Turn the wire of every other net into
   special wire, which the router keeps as fixed metal, and run
   ``detailed_route`` between the level's routing layers only, with the vias
   kept inside the cells' M1 pins (``-via_in_pin_bottom_layer M1
   -via_in_pin_top_layer M1``). Without the special wire the router moves
   neighbours to make room (14 nets on the change of release 1.2). The script
   then writes ``change_routed.def`` and the list of changed nets
   ``changed_nets.txt`` into its results folder and starts the record of the
   change, ``change.rpt``, in its reports folder.
4. ``make metal-eco`` runs that script, splices the changed nets' new wires
   into the base DEF so that every other net keeps its wire exactly
   (``flow/metal_eco/splice_nets.py``, which refuses a routed DEF whose cells
   differ from the base's), then checks the wiring and placement and writes
   the final database, netlist and SPEF (``flow/metal_eco/final.tcl``).
   ``make metal-eco-timing`` times every mode at SS and FF
   (``flow/metal_eco/timing.tcl``), ``make metal-eco-gds`` streams the GDS and
   ``make metal-eco-picture`` draws the changed nets alone
   (``flow/metal_eco/picture.tcl``). Give the change a sign-off configuration
   of its own, with the level's limits, a ``[frozen]`` table on the base DEF
   and its own goals, and run it whole. A tile change needs the top's
   sign-off again too, on the new tile views, since the top times the tile
   pins against the views as well as the budgets.
5. Compare the new GDS with the old one: an XOR of every layer up to and
   including M1 must be empty (``make check-base-layers``). Where the change
   makes a register of a spare flop, which no output shows, run the
   four-state reset check on the changed netlist with that register's pin
   named (``make check-reset-unknowns-netlist``).

The make targets take the change from these variables:

=========================  ====================================================  ===============================
Variable                   Meaning                                               Default
=========================  ====================================================  ===============================
``METAL_ECO``              design name of the changed level                      none, required
``METAL_ECO_LEVEL``        level that the change touches                         ``mxe_cluster``
``METAL_ECO_BASE``         base database, the stem of its ``.odb`` and ``.def``  ``build/LEVEL/final``
``METAL_ECO_SCRIPT``       the change's layout script                            none, required by ``metal-eco``
``METAL_ECO_PATCH``        the change's RTL and bench patch                      none, the sources as committed
``METAL_ECO_BENCH_RUNS``   the change's own bench runs, after the level's        none
``BASE_LAYERS_REF``        GDS of the released level                             ``build/LEVEL/final.gds``
``BASE_LAYERS_NEW``        GDS of the changed level                              ``build/NAME/final.gds``
``RESET_CLUSTER_NETLIST``  cluster netlist of the reset check                    ``build/mxe_cluster/final.v``
``RESET_TILE_NETLIST``     tile netlist of the reset check                       ``build/mxe_tile/final.v``
``RESET_REGISTER``         pin of a register that the reset check also judges    none
=========================  ====================================================  ===============================

For example, a change of the top is made with ``make metal-eco
METAL_ECO=mxe_cluster_eco2 METAL_ECO_SCRIPT=flow/mxe_cluster_eco2/change.tcl
METAL_ECO_PATCH=eco/mxe_cluster_eco2.patch``, and its base layers are checked
with ``make check-base-layers METAL_ECO=mxe_cluster_eco2``. For a tile change
add ``METAL_ECO_LEVEL=mxe_tile``, and check its reset with
``RESET_TILE_NETLIST=build/NAME/final.v``.

Release 1.2 made the first such change, stop on error on the top
(``doc/plan.rst``, "Stop on error"). Its layout script,
``flow/mxe_cluster_eco1/eco.tcl`` at commit e421f2f, shows how a change finds
its nets from the registers' names and picks the nearest spare groups. Run by
``make metal-eco`` on the final database of the 1.1 top, with its three output
files named as in step 3, it gives the changed top of release 1.2 byte for
byte (final DEF ``b246b13e``, GDS ``9423ee4e``). Release 1.3 carries stop on
error in the RTL, so that script and the changed top are no longer built.

======================  ================================  ================================
Layer                   Tile                              Top
======================  ================================  ================================
May change              V1, M2 to M6 and the vias         V1, M2 to M7 and the vias
                        between them                      between them
Must not change         M1 and every layer below it, the  M1 and every layer below it, the
                        M5 and M6 supply straps           M7 straps, M8 and M9
======================  ================================  ================================

M1 holds the cells' own pins and rails and carries no routing, so a change
reaches a spare's pins through V1 from M2. The router keeps to the level's
signal layers, M2 to M6 in the tile and M2 to M7 at the top, the same as
the first route. A change that needs more than a few groups, a new clock
branch or a changed macro connection is a base-layer change: lay the level
out again from the new RTL.

Six-row derivative
------------------

The derivative ``mxe_cluster_r6`` is the same RTL at ``ROWS`` = 6, for a
SoC that takes 96 MACs a cycle in each cluster. Its ports, clocks, resets,
modes, interfaces and budgets are those of the full part, so everything
above holds for it except the outline, the bumps and the figures.

=================================  ==============================================
Item                               Value
=================================  ==============================================
Outline                            184.896 x 233.28 um, origin at the south-west
                                   corner
Tiles                              four of 72.576 x 112.32 um, west ones R0 and
                                   east ones MY
Spine                              39.744 um wide, from x = 72.576 to 112.32 um
Channel between the tile rows      8.64 um, from y = 112.32 to 120.96 um
DSP and NoC pins                   in the spine's north and south ends
Control and test pins              at the west channel's mouth
=================================  ==============================================

The bump plan is the SoC's, at the same pitch and origin as far as it falls
on the smaller die: 20 VDD bumps (180 feed points on the M9 straps) and 12
VSS bumps (108 feed points), since the VSS rows at y = 242 um and the column
at x = 185 um lie off the die. The list is in
``signoff/mxe_cluster_r6.toml``.

You build the derivative's views with ``make PART=r6 handoff`` into
``build/r6/handoff``, with the same files and names as the full part's and
an SDC set for the 1.0 GHz grade alone, since the derivative is signed off at
1.0 GHz only. ``make PART=r6 check-views`` reads them back. The figures of
its release run are in ``runs/release_1_6.rst``.

Runs behind the views
---------------------

==============================  ===============================================================
make target                     Run
==============================  ===============================================================
``signoff-tile``                tile to GDS and views, then its whole sign-off run
``signoff-cluster``             the same for the cluster, after the tile
``signoff``                     every level, then the project's own checks (``signoff-checks``)
``handoff``                     the views of both levels, in ``build/handoff``
``check-floorplan``             floorplan, pin and scan checks of the placed tile
``check-floorplan-cluster``     the same for the placed top
``flat-timing``                 timing of both levels flat, every mode at SS and FF
``port-budgets``                the tile port budget tables above, from flat timing
``scan-shift``                  shift simulation of the stitched netlists
==============================  ===============================================================
