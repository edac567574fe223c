Budget hold checks with the common clock path credited
=======================================================

Since release 1.1 the top's ECO times every station pin of every tile against
the tile's port budgets. Release 1.1 set those budgets as input and output
delays referenced to a top register near the mean clock arrival. The timer
gave those checks no credit for the clock path that the reference register
shares with the stations, so each budget hold check carried the on-chip
variation of both trees, and the ECO spent 1,380 hold buffers on them
(``09_spine_stations.rst``). This record replaces the delays by a budget
timing model of the tile and measures what the credit gains. Every run below
reads the databases of release 1.2's build of the 1.1 top, whose route stage
``make eco-cluster`` rebuilt byte for byte.

The budget model
----------------

``make budget-model`` writes ``build/mxe_tile/budget/mxe_tile_budget_slow.lib``
and ``_fast.lib``. Each is the tile's timing view with the arcs of its 475
station pins replaced. The insertion delay is the mean clock arrival at the
tile's registers from its clock pin, measured on the final layout in a session
of one corner for eight clock slews (``scripts/budget_model_insertion.tcl``).
At the slew that the top gives the tile pins it is 163.1 ps at SS and 97.0 ps
at FF. ``scripts/budget_model.py`` builds each arc from it.

=====================  ========================================  ================
Arc from ``core_clk``  Value                                     SS, 27.6 ps slew
=====================  ========================================  ================
Output, early          insertion + 30 ps hold + 8 ps             201.1 ps
Output, late           insertion + 400 ps tile share - 30 ps     533.1 ps
Input, hold            insertion + 25 ps minimum - 8 ps          180.1 ps
Input, setup           400 ps tile share - 30 ps - insertion     206.9 ps
=====================  ========================================  ================

The 8 ps and 30 ps give back the top's clock uncertainty, which the tile's own
analysis already subtracts from its share, as the 1.1 delays did. The ECO
reads the model in place of the views (``flow/mxe_cluster/budget_model.tcl``),
and ``constraints/mxe_cluster_budgets.sdc`` sets the model's derate to 1.0.
A generated clock on the tile clock pins was the other way. It was not taken,
because an input delay launched from a clock gets no credit in this timer, as
the 1.1 checks show, and because with both corners loaded a generated clock's
latency mixes the corners. The model puts a real clock pin on the tree, so
the credit follows from the timer's own common path search, one file for each
corner.

Step 1: the checks without the credit
-------------------------------------

On the 1.1 route database with both corners loaded, as ``eco.tcl`` loads them,
the worst hold and setup slack of every timed station pin (1,705 pins a
corner) was taken with the 1.1 checks and with the model, both with the credit
turned off (``sta::set_crpr_enabled 0``). Within each group the new slack
differs from the 1.1 slack by an almost fixed amount:

=====  =========  =========  ==========  ==========  ===================
Check  Corner     Pins       1.1 worst   New worst   New less 1.1
=====  =========  =========  ==========  ==========  ===================
hold   SS         outputs    -25.08      -18.61      +5.6 to +8.6
hold   SS         inputs     +4.87       +21.75      +16.6 to +18.9
hold   FF         outputs    -4.91       +3.05       +7.3 to +9.7
hold   FF         inputs     -12.52      -8.70       +3.5 to +5.4
setup  SS         outputs    +269.20     +286.22     +16.4 to +19.5
setup  SS         inputs     +177.07     +185.15     +6.3 to +8.4
setup  FF         outputs    +444.07     +447.65     +3.3 to +5.6
setup  FF         inputs     +397.08     +406.30     +7.8 to +9.5
=====  =========  =========  ==========  ==========  ===================

Of the 6,820 differences, 793 lie from 0 to 4 ps, 2,731 from 4 to 8 ps, 1,591
from 8 to 12 ps and 1,705 from 16 to 20 ps. The shifts are those of the clock
edge. The 1.1 checks counted from the reference register's clock, 264.0 ps
early and 305.4 ps late at SS, derated over its whole latency. The model counts
from the tile pin's clock, 107.3 ps early and 123.3 ps late, plus the tile's
own 163.1 ps without derate, which gives 270.4 ps and 286.4 ps. The early
edge moves 6.4 ps later and the late edge 19.0 ps earlier, and each group moves
by that amount. The budget figures themselves are unchanged, and an arc that
left out the insertion delay would move its checks by 163 ps at SS and 97 ps at
FF. The checks are looser only by the two parts of the edge. The 5% derate no
longer scales the tile's own insertion delay, whose variation the tile's
analysis covers against its own edge, and the tile's edge lies 5 to 7 ps
before the top's mean arrival at SS, where the reference register had stood
for it.

Step 2: the credit on the check of u_tile_nw/tout_data[38]
-----------------------------------------------------------

The check from ``u_tile_nw/tout_data[38]`` to
``g_return[0].u_up1_data.q[36]`` now launches at the tile's clock pin. Its
launch and capture share the tree from ``core_clk`` to
``core_clk_root8573/Y``, where the tile pins' leaf buffer branches off:

.. code-block:: text

   budget_credit: common path credit on
     41.01   71.35 ^ core_clk_root8573/Y (BUFx24_ASAP7_75t_L)
     32.43  103.78 ^ clkbuf_leaf_1_core_clk_root8553/Y (BUFx12f_ASAP7_75t_L)
      3.56  107.34 ^ u_tile_nw/core_clk (mxe_tile)
    201.15  308.49 v u_tile_nw/tout_data[38] (mxe_tile)
    ...
     46.60   82.02 ^ core_clk_root8573/Y (BUFx24_ASAP7_75t_L)
    ...
      0.96  311.29 ^ g_return[0].u_up1_data.q[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.00  319.29   clock uncertainty
    -10.67  308.62   clock reconvergence pessimism
      8.02  316.64   library hold time
             -7.99   slack (VIOLATED)

That excerpt is from the sign-off timer (OpenSTA 3.1.0, ``sta -no_init -exit
scripts/budget_credit.tcl`` on the route netlist written from
``route.odb`` and ``route.spef``, one corner a session). The layout tool gives
the same path within 0.07 ps:

==========  ========  ==========  ================  ==============
Timer       Corner    1.1 delays  Model, no credit  Model, credit
==========  ========  ==========  ================  ==============
layout      SS        -25.08      -18.61            -7.92 (10.69)
layout      FF        -3.95       +4.01             +10.52 (6.51)
sign-off    SS                    -18.66            -7.99 (10.67)
sign-off    FF                    +3.94             +10.46 (6.51)
==========  ========  ==========  ================  ==============

The credit is in brackets. It is the same on every budget hold check, 10.69 ps
at SS and 6.51 ps at FF, since every tile pin branches off at the same root
buffer. Of the 47.2 ps that separated the two clocks in 1.1, the credit takes
10.7 ps and the tile's own edge 6.4 ps, and 30.1 ps remain. These are the
stations' clock lying 18 ps after the tile's edge and the on-chip variation of
the branches below the root buffer.

Step 3: the ECO
---------------

``make eco-cluster final-cluster gds-cluster`` rebuilt the top with the model.
Before its repair the ECO found the worst budget hold at -7.92 ps at SS and
-2.19 ps at FF. With the credit, 391 tile outputs still lie under the 10 ps
hold margin at SS (393 in 1.1) and 98 tile inputs at FF (69), so the checks
still need about one buffer for each of those pins. The repair also pads ends
that already meet the margin. With the 1.1 checks that padding added 481
buffers after the margin was met. With the model the outputs sit 0 to 10 ps
over the margin at FF, and padding them added 1,282, for 2,142 in all. The ECO
now pads only the ends that miss (``tools/hold_repair.tcl``). The same repair on
the 1.1 checks gives 680 buffers, so the credit and the tile's edge save 188
of them and the padding the rest.

=================================================  ===========  ===========
Figure                                             1.1          Model
=================================================  ===========  ===========
Hold buffers of the ECO                            1,380        492
Hold buffers at the top (``spine_figures.py``)     2,006        1,118
Of these, tile outputs to the first returns        818          395
Of these, tile inputs                              191          81
Worst budget hold before the ECO, SS, no credit    -25.08       -18.61
Worst budget hold before the ECO, SS, credit       -25.08       -7.92
Worst budget hold before the ECO, FF, no credit    -12.52       -8.70
Worst budget hold before the ECO, FF, credit       -4.91        -2.19
Worst budget hold after the ECO, SS / FF           +18.60 /     +22.92 /
                                                   +19.16       +10.14
Port budgets, least setup margin                   +190.5       +190.6
Port budgets, least hold margin                    +15.7        +8.5
Flat timing, func, setup SS / hold FF              +29.7 /      +29.7 /
                                                   +10.1        +9.8
Sign-off slack, setup SS / hold FF                 +37.9 /      +67.6 /
                                                   +13.8        +10.4
=================================================  ===========  ===========

The 1.1 column's credit figures at FF include the credit that the 1.1 tile
inputs drew against the reference register. The worst budget hold after the
ECO comes from ``make check-budget-model`` on the new final layout, and for 1.1
from the 1.1 delays on the final layout of 1.1. The hold buffers are counted on
each final DEF. The port budgets, the flat
timing and the sign-off slack were measured on the new layout, with
``make port-budgets PORT_BUDGETS_CLUSTER=h3_slack``, ``make flat-timing
FLAT_CLUSTER_RUN=h3_slack`` and ``signoff run signoff/mxe_cluster.toml --only
slack -j 4 --out build/signoff/h3_slack``, whose parasitics both make targets
read. Every flat mode and corner passed:

.. code-block:: text

   PASS flat_timing func SS: setup 29.7 ps, hold 30.1 ps, setup total 0.0 ps
   PASS flat_timing func FF: setup 180.2 ps, hold 9.8 ps, setup total 0.0 ps
   PASS flat_timing bist SS: setup 29.7 ps, hold 30.1 ps, setup total 0.0 ps
   PASS flat_timing bist FF: setup 180.2 ps, hold 9.8 ps, setup total 0.0 ps
   PASS flat_timing shift SS: setup 720.9 ps, hold 30.1 ps, setup total 0.0 ps
   PASS flat_timing shift FF: setup 862.3 ps, hold 9.8 ps, setup total 0.0 ps
   port_budgets: every budget met
   SIGNOFF PARTIAL mxe_cluster (not signed off): 1 passed

The least hold margin of the port budgets fell from +15.7 ps to +8.5 ps, on the
``ld_`` inputs, since the repair no longer pads the tile inputs past the
margin. The hold slack of the whole top at FF fell from +13.8 ps to +10.4 ps in
sign-off and from +10.1 ps to +9.8 ps in flat timing, for the same reason.

The check
---------

``make check-budget-model`` reads the final layout with the model, one corner
a session. For each tile it infers the insertion delay from all four kinds of
arc, which must agree within 0.5 ps, puts the tile's edge within the tree's
30 ps skew bound of the top's mean arrival, and requires the credit on the
worst hold check of every station pin:

.. code-block:: text

   check_budget_model: u_tile_nw insertion 163.15 to 163.44 ps over 950 arcs, edge 278.47 ps, -7.04 ps from the top's mean
   check_budget_model: u_tile_nw credit 10.69 to 10.69 ps on 427 of 427 hold checks, worst budget hold +23.86 ps
   PASS check_budget_model slow: every station arc counts from the tile's edge and every budget hold check is credited
   check_budget_model: u_tile_sw insertion 97.04 to 97.15 ps over 950 arcs, edge 173.19 ps, +1.76 ps from the top's mean
   PASS check_budget_model fast: every station arc counts from the tile's edge and every budget hold check is credited

``make check-budget-model-bad`` fails it twice at SS, on a model whose arcs
leave out the insertion delay (``tests/cases/budget_model_no_insertion.sed``),
whose edges lie 168 to 170 ps before the top's mean, and on constraints that
turn the credit off (``tests/cases/budget_credit_off.sdc``), where 0 of 427
checks are credited.

What is left
------------

The sign-off runs of this record are the slack group alone. The whole
sign-off, the hand-off views and ``doc/port_budgets.rst`` were not made again
for this layout. Most of the remaining budget hold lies in the stations'
clock, 18 ps later than the tile's edge at SS, which the tree sets and no
timing model changes.

Release 1.3
-----------

Release 1.3 lays the top out again with gated stations
(``11_clock_gating.rst``), with the model in its ECO and every hold repair of
the top on the ECO's extracted wires, padded to 7 ps. On its final layout
``make check-budget-model`` reads the tile's insertion delay as 173.7 to
174.2 ps at SS and 102.0 to 102.2 ps at FF, each tile's edge 4.8 to 6.2 ps
after the top's mean arrival at SS, and the credit on every one of the 1,708
budget hold checks of the four tiles:

.. code-block:: text

   check_budget_model: u_tile_nw credit 10.69 to 10.69 ps on 427 of 427 hold checks, worst budget hold +7.17 ps
   check_budget_model: u_tile_nw credit 6.53 to 6.53 ps on 427 of 427 hold checks, worst budget hold +10.79 ps

=================================================  ===============  ===============
Figure                                             1.2              1.3
=================================================  ===============  ===============
Credit on a budget hold check, SS / FF             none             10.69 / 6.53
Hold buffers at the top (``spine_figures.py``)     2,006            899
Of these, tile outputs to the first returns        818              67
Of these, tile inputs                              191              106
Of these, the DSP input port                       390              313
Port budgets, least setup / hold margin            +190.5 / +15.6   +200.9 / +11.0
Flat timing, setup SS / hold FF                    +29.7 / +10.1    +37.2 / +6.4
=================================================  ===============  ===============

The budget checks of 1.3 still need 173 hold buffers, on the tile pins whose
stations lie farthest from their tile's clock pin branch. The rest of the
top's hold buffers serve its own ports, its scan links (157) and its
register-to-register paths between stations on different gates (122). The
figures are those of the sign-off runs of 1.3 (``runs/release_1_3.rst``).
