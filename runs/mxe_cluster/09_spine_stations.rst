Spine stations, before and after
================================

Release 1.0 placed the spine's stations freely, and
``07_cell_growth.rst`` found three groups away from their pins. This record
compares the 1.0 layout with layouts in which the floorplan holds station
groups in bands across the spine, and with the layout of release 1.1. Every
figure of a layout comes from ``scripts/spine_figures.py`` on its final DEF
(the cell and pin directions from the LEFs), except where a line names
sign-off. The 1.0 layout was rebuilt from commit 2eaa7bc and is byte for byte
the recorded one (final DEF ``2702e0f8``).

The derivation of where each station belongs is in ``doc/plan.rst`` ("Spine
stations"). Every layout of 1.1 below has spare cells, the calibrated wire
RC, a tile that holds its station outputs 30 ps and the top's budget ECO.
The first five share one tile, with its scan inputs at 60% of the period,
and differ from each other only in the bands and the spare grid. The release
layout has the release tile, whose scan inputs give the spine 70%
(``doc/plan.rst``, "Tile ports").

Layouts
-------

==========================================  ===========  =========  =========  =======  =========
Layout                                      Wire (um)    Repeaters  Hold       HPWL,    Flow setup
                                                                    buffers    placed   at final
==========================================  ===========  =========  =========  =======  =========
1.0, free placement                         281,656      4,308      823        257,675  +51.7 ps
Every group in a band at its derived place  331,585      4,594      2,832      306,389  +2.8 ps
Three groups in bands at their pins         296,403      5,547      2,585      267,402  +51.9 ps
South second stations alone, at their pins  284,033      4,079      2,254      259,618  +37.4 ps
Free placement, 30 spare groups             281,366      3,872      2,110      256,024  +77.6 ps
Free placement, 26 spare groups             279,811      4,054      2,204      256,024  +41.3 ps
Release 1.1: free placement, 26 groups      281,721      4,150      2,006      255,304  +30.7 ps
==========================================  ===========  =========  =========  =======  =========

HPWL is that of the placement step after legalization, and flow setup the
flow's own worst slack at SS on the final layout. The bands were set in
``station_groups`` of ``flow/mxe_cluster/setup.tcl``:

.. code-block:: tcl

   # every group
   dsp_port    {u_dsp_in. u_dsp_out.}                {edge north}
   noc_st      {u_noc_st.}                           {edge south}
   north_down2 {g_side[0].u_down2_}                  {drives {u_tile_nw u_tile_ne}}
   south_down2 {g_side[1].u_down2_}                  {drives {u_tile_sw u_tile_se}}
   down1_data  {u_down1_data. u_down1_ctrl.}         {between north north_down2}
   noc_ld      {u_noc_ld.}                           {at 0.33 {south south_down2}}
   down1_lanes {u_down1_lanes.}                      {at 0.67 {south south_down2}}
   north_up1   {g_return[0].u_up1_ g_return[1].u_up1_} {takes {u_tile_nw u_tile_ne}}
   south_up1_st   {store and BIST bits, q[149:102] and q[5:0]} {takes {u_tile_sw u_tile_se}}
   south_up1_tout {result bits, q[101:6]}            {between south_up1_st north_up1}
   north_up2   {g_return[0].u_up2_ g_return[1].u_up2_} {between north_up1 south_up1_st}
   south_up2   {g_return[2].u_up2_ g_return[3].u_up2_} {between south_up1_st south}

   # three groups: south_down2 and south_up1_st as above, and
   noc_ld      {u_noc_ld.}                           {at 0.33 {south south_down2}}

   # the south second stations alone: south_down2 as above

The three-group layout also took the inverter behind each station flop into
its band. The spare grid of the last two layouts leaves out the grid points
with no logic within their pitch, which drops the four groups of the east
channel.

Every band cost wire or buffers. The placer keeps each band free of all other
cells (``[INFO GPL-9040] Regions that hold cells are closed to all others``),
and the flat netlist's gates have no module name, so they cannot join a
band. The spine's other logic then sat in the gaps between the bands: with
every group held, the store engine spread over 38-129 um against 10-104 um in 1.0, the
unnamed gates' wire grew by 26,500 um, and the placement's HPWL by 19%. The
buses themselves gained little, since each station lay between its source
and its destinations already, where its place does not change how far its
bits run. Holding a port's first station at the port removed the wire that
had covered the port's minimum delay of 0: the NoC ports took 772 hold
buffers with the station at 29 um from them, against 173 at 96 um.

Release 1.1 therefore holds no group in a band. ``make
check-floorplan-cluster`` checks that each group's mean place lies between
its sources and its destinations; on the 1.1 layout every group does. The
repeater counts move by some hundreds between runs whose placement differs
only slightly, since the setup repair after the clock tree removes more or
fewer of the placement's repeaters (1,545 removed in the fifth layout, 1,312
in the release layout, none in the third); the wire and the HPWL move less.

Stations and their pins
-----------------------

Mean place along the spine (y, um) of each group's cells in the final layout,
with the outer 5% of its cells left out of the range:

===================  =====  ===============  ===============  =========================
Group                Cells  1.0              1.1              Data flow, um
===================  =====  ===============  ===============  =========================
``u_dsp_in``,        240    209.3 (187-227)  208.3 (186-226)  DSP pins (250.6), GEMM
``u_dsp_out``                                                 engine (177)
``u_noc_ld``         270    94.7 (48-123)    94.7 (51-125)    NoC pins (0) to
                                                              ``u_down1_lanes`` (108)
``u_noc_st``         193    42.6 (4-85)      39.7 (4-79)      store (53) to NoC pins
``u_down1_data``,    215    185.7 (125-224)  186.4 (120-223)  GEMM engine (177) to the
``u_down1_ctrl``                                              second stations
``u_down1_lanes``    256    106.0 (71-126)   107.1 (71-127)   ``u_noc_ld`` to the
                                                              second stations
north second         340    174.8 (123-214)  176.9 (121-214)  first stations to the
stations                                                      north tiles' inputs (218)
south second         340    150.1 (94-214)   150.7 (101-213)  first stations to the
stations                                                      south tiles' inputs (89)
north first          305    162.9 (118-195)  161.6 (115-193)  north tiles' outputs to
return stations                                               the GEMM engine and
                                                              north second returns
south first          110    35.3 (5-123)     34.6 (6-122)     south tiles' outputs
return, store bits                                            (27) to their second
                                                              returns
south first          194    168.0 (134-191)  165.0 (129-184)  south tiles' outputs to
return, result bits                                           the GEMM engine (177)
north second         111    126.8 (96-188)   129.2 (99-189)   north first returns to
returns                                                       the store (53)
south second         110    37.9 (6-126)     37.6 (8-125)     south first returns to
returns                                                       the store
store engine         2,344  54.3 (10-104)    54.3 (10-103)    second returns to
                                                              ``u_noc_st``
===================  =====  ===============  ===============  =========================

The 1.1 column is the release layout. Counted by bits, the south tiles'
first return stations were split by
destination in 1.0 already: the store and BIST bits at 35 um next to their
pins, the result bits at 168 um next to the GEMM engine. Their mean of 120 um
was the mean of the two. ``make check-floorplan-cluster`` finds every group
of the release layout between its sources and its destinations.

Repeaters, hold buffers, wire
-----------------------------

Repeaters (``rebufferN``) by the bus that their first source drives, traced
back through buffers and inverters:

==================================================  =====  =====
Source                                              1.0    1.1
==================================================  =====  =====
Queue, control and other logic                      1,049  1,049
DSP and command path to the tiles                   754    683
NoC load path to the tiles                          711    645
Tile outputs to the first return stations, and on   528    514
``scan_en`` tree                                    467    486
Second return stations, store, NoC store            373    353
GEMM engine and DSP output                          232    221
Scan chains                                         194    199
Total                                               4,308  4,150
==================================================  =====  =====

Hold buffers (``holdN``) by the first pin that they feed, with their area:

===========================================  ===========  ============
Kind                                         1.0          1.1
===========================================  ===========  ============
Tile outputs to the first return stations    91, 7.6      818, 64.3
Input ports to their first flops             556, 50.6    646, 58.9
Tile inputs (the budgets' minimum delay)     0            195, 14.4
Flop to flop, other                          112, 9.1     92, 6.8
Scan links                                   64, 4.8      255, 19.1
Total (um2)                                  823, 72.2    2,006, 163.3
===========================================  ===========  ============

The top's repairs placed 626 of them at the tree and the route, against 823
in 1.0, and its ECO 1,380 more, where it times the tile pins against the
tiles' budgets (``doc/plan.rst``, "Tile ports"). Those budgets count from the
mean clock arrival, through a reference register, so the ECO meets each tile
output's 30 ps hold with the reference register's clock early and the
station's late by the 5% on-chip variation of 300 ps of tree, with no common
path to credit: on the routed release layout, before the ECO, the hold
check from ``u_tile_nw/tout_data[38]`` to ``g_return[0].u_up1_data.q[36]``
had the reference at 264.0 ps and the station at 311.2 ps at SS, and missed
by 25.1 ps. The spine pays that in hold buffers so
that any tile meeting its budgets fits the top, whatever its own clock to
output.

============================================  ==========  ==========
Figure                                        1.0         1.1
============================================  ==========  ==========
Routed signal wire                            281,656 um  281,721 um
Top's cell area, tiles aside (sign-off)       4,055.9     4,172.8
                                              um2         um2
Top's own power, ``test=workload`` at TT      15.1 mW     15.3 mW
(sign-off's total less four tiles, estimate)
============================================  ==========  ==========

The top's cell area grew by 117 um2: 91 um2 more of hold buffers and 30 um2
of spare cells, against 4 um2 less of the rest, repeaters and resizing. The sign-off figures are those of the
whole runs of ``runs/release_1_1.rst`` and of release 1.0
(``runs/mxe_cluster/08_outline_signoff.rst``). The wire crossing the spine,
on the 1.1 layout, is given in ``doc/plan.rst`` ("Spine width").
