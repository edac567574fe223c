Scan inputs timed where they act, and the ECO's port reference
==============================================================

In release 1.5 the tile's five worst setup paths in ``func`` at SS at
1.0 GHz ran from a scan input into the SI pin of a scan flop, at +83.1 to
+100.0 ps. Each passed an input buffer and up to four hold buffers. The
release layout, timed on the old constraints (run ``hC_tile_before``):

.. code-block:: text

   Startpoint: scan_in[6] (input port clocked by core_clk)
   Endpoint: tin_data_q[122]$_DFF_P_
                                 0.7000    0.9068 v input external delay
        1    0.9857    0.0125    0.0320    0.9423 v input141/Y (BUFx2_ASAP7_75t_R)
        1    0.6375    0.0109    0.0292    0.9715 v hold3132/Y (BUFx2_ASAP7_75t_R)
                       0.0113    0.0001    1.0572 v tin_data_q[122]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.0831   slack (MET)

The functional and BIST modes hold ``scan_en`` at 0 by case analysis, so these
SI pins capture nothing there, and the figure hid the tile's functional
margin. The same run's worst functional path was the multiplier at
+130.4 ps (``u_array.negate_row[31]`` into ``u_array.g_col[3].g_row[7]``
``product[15]``). At 1.1 GHz the multiplier was already the worst path
(+39.4 ps), because the scan inputs' budget is a share of the period.

Cause
-----

The tile's sign-off configuration gives the scan ports 70% of the period as
their input budget in every mode, and the constraints set that delay in every
mode. Nothing cut the setup of the scan inputs in the modes that keep the
chains closed.

Fix
---

Scan inputs
~~~~~~~~~~~

The func and bist constraints now cut setup from ``scan_in[*]`` and keep its
hold. The form follows the sign-off rules. A clocked port keeps its hold
check, so only setup is cut. A port entry after ``*`` can only tighten the
budget, so the 70% stays in every mode, and the ``scan_*`` entry keeps no
``modes``, which also keeps its minimum of 0 bound where hold is still timed.
The 1.1 GHz constraints read these modes and take the cut with them. The
timing views keep the setup arcs of the scan inputs (``time_scan_setup`` in
the views' constraints), because the top times its own scan paths into the
tile pins in ``func``. The rebuilt view still gives ``scan_in[6]`` a
``setup_rising`` and a ``hold_rising`` arc, as in release 1.5. A view written
from the functional constraints without ``time_scan_setup`` kept only the
``hold_rising`` arc, which would leave the top's paths into these pins
without a setup check.

The false path lies inside one clock, so ``make check-scan-inputs`` proves it
on the tile's netlist (``doc/plan.rst``, "Tile ports"). From each scan input
it follows every cell whose Liberty function is a buffer or an inverter of its
one input, and every other pin reached must be an input of a flip-flop. For
each such flop it traces the other inputs back through buffers, inverters and
tie cells to ``scan_en`` or a constant, and evaluates the flop's
``next_state`` with these values for every value of the rest. The reached pin
must never change it. An output port, a gate, a latch or a macro on the way
fails the check, as does a cell that no library holds, a netlist line that
it can't read, or a scan input that reaches no flop. On the final netlist:

.. code-block:: text

   check_scan_inputs: scan_in[6]: through 3 buffers and inverters to tin_data_q[122]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L), SE=0 on scan_en through 4 buffers and inverters
   PASS scan_inputs mxe_tile: 11 scan inputs reach only 11 flop pins, none of which is captured with scan_en at 0

``make check-scan-inputs-bad`` spoils two copies of the netlist with the sed
scripts ``tests/cases/scan_inputs_*.sed``, and the check fails on each:

.. code-block:: text

   FAIL scan_inputs mxe_tile: 11 faults on 11 scan inputs, such as ld_data_q[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) is captured with scan_en at 0 (SE=1 on scan_en through 5 buffers and inverters); ...
   FAIL scan_inputs mxe_tile: 1 fault on 11 scan inputs, such as u_array.g_col[0].g_row[0].u_pe.product[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) is captured with scan_en at 0 (SE=0 on scan_en through 4 buffers and inverters)

The first turns the buffer on the ``scan_en`` port into an inverter, and the
second feeds ``scan_in[3]`` into a product register's D pin. The check
passed, and each spoiled copy failed, on the placed and on the final
netlist. Both targets join ``make checks``, ``make checks-bad`` and ``make
ci``.

ECO
~~~

The port delays take their reference register from the mean clock
arrival when the constraints are read. The tile's ECO read them before the
extracted wires, and its reference then arrived at 96.7 ps at FF, against
95.9 ps in sign-off, so the input ports looked 0.8 ps better for hold than
sign-off finds them. The ECO and its final report now read the constraints
again after the wires, with the same objects free of case analysis, as the
top's do since release 1.5. On the same routed tile the ECO's start report
then finds 83 ends under its 12 ps hold target, against 75, and inserts 81
hold buffers against 75:

.. code-block:: text

   timing eco_start: wns 22.720 tns 0.000 worst hold 8.140 (see build/mxe_tile/reports/eco_start.rpt)
   [INFO RSZ-0046] Found 83 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 81 hold buffers.

The start report's worst hold stays +8.1 ps, on the chain link from
``u_array.g_col[3].g_row[2].u_pe.drain[18]`` into ``st_data[32]``, which
depends on no port delay. A timing session on the final database that read
the wires once more after the second read of the constraints changed no
slack.

Results
-------

Every column is an ``--only timing`` run of sign-off, in which every timing
check passed. ``before`` is the release layout (final DEF 06a786f4). Its
1.1 GHz run started after the constraints had changed, so it times that
layout on the new constraints. The release record gives the same worst
paths on the old ones (+39.4 and +11.0 ps). ``scan`` is the tile rebuilt on
the new constraints with the old ECO (8bffd91b), and ``eco`` the same routed
tile with the new ECO (0e165188). Slacks are in ps.

======================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                                  before      scan        eco         before      scan        eco
                                        1.0 GHz     1.0 GHz     1.0 GHz     1.1 GHz     1.1 GHz     1.1 GHz
======================================  ==========  ==========  ==========  ==========  ==========  ==========
Setup, func and bist, SS                +83.1       +118.1      +118.1      +39.4       +27.1       +27.1
Setup, func and bist, FF                +180.0      +255.6      +255.6      +219.5      +219.2      +219.2
Setup, shift, SS                        +438.7      +397.8      +397.8      +438.7      +397.8      +397.8
Setup, shift, FF                        +956.6      +937.3      +937.3      +956.6      +937.3      +937.3
Worst functional setup, SS              +130.4      +118.1      +118.1      +39.4       +27.1       +27.1
Hold, every mode, SS                    +26.9       +17.8       +19.8       +26.9       +17.8       +19.8
Hold, every mode, FF                    +11.0       +11.1       +11.1       +11.0       +11.1       +11.1
Least input port hold, func, FF         +13.0       +11.3       +11.9       +13.0       +11.3       +11.9
Ends under 12 ps of hold, func, FF      7           19          9           7           19          9
Exceptions, excepted endpoints          4, 0        6, 22       6, 22       6, 22       6, 22       6, 22
======================================  ==========  ==========  ==========  ==========  ==========  ==========

The worst paths of the ``eco`` runs:

==========  ===========  ===================================================  ================================================  ===========
Grade       Check        Startpoint                                           Endpoint                                          Slack
==========  ===========  ===================================================  ================================================  ===========
1.0 GHz     setup, SS    ``u_array.negate_row[16]$_DFFE_PP_``                 ``u_array.g_col[0].g_row[4].u_pe.product[15]``    +118.1 ps
1.1 GHz     setup, SS    ``u_array.negate_row[16]$_DFFE_PP_``                 ``u_array.g_col[0].g_row[4].u_pe.product[15]``    +27.1 ps
both        hold, FF     ``u_array.g_col[0].g_row[7].u_pe.sum[9]$_DFFE_PP_``  ``tout_data[9]$_DFF_P_``                          +11.1 ps
==========  ===========  ===================================================  ================================================  ===========

The worst setup path is functional at both grades, in func and bist, and it
is the worst path of every mode. The scan inputs' hold stays timed in func,
and their least is +12.3 ps at FF (``scan_in[4]``).

The flow, on its own extraction and the 1.1 GHz constraints:

======================================  ==============  ==============  ==============
Figure                                  before          scan            eco
======================================  ==============  ==============  ==============
Hold buffers in the tile                908             1,006           1,012
Hold buffers of the ECO                 32              75              81
Ends under 12 ps at the ECO's start     30              75              83
ECO start, setup and hold (ps)          +34.3, +8.6     +22.7, +8.1     +22.7, +8.1
Final, setup and hold (ps)              +34.3, +12.2    +22.7, +12.0    +22.7, +12.1
Functional SRAM paths (ps)              215.8           238.2           238.2
======================================  ==============  ==============  ==============

The SRAM figures are ``make check-sram-slack CHECK_STAGE=final``; the
``before`` one is the release record's.

The layout moved with the constraints. Synthesis, the floorplan and the
scan stage gave the same files as release 1.5, and the placement, which
times the constraints, differed from there on. The multiplier path lost
12.3 ps at both grades, on another register pair, so the tile keeps
+118.1 ps at 1.0 GHz and +27.1 ps at 1.1 GHz against the targets of +25 and
+10 ps. Of the 98 more hold buffers in the ``scan`` tile, 55 came before
the ECO and 43 in it, all on the new placement.

Port budgets
------------

The top was laid out again around the new tile's views, and its 1.0 GHz
sign-off timing (``--only timing``, every timing check passed) gave the
parasitics for ``make port-budgets``. Every budget was met at both grades.
The least margins were +167.6 ps of setup (scan inputs, in shift) and
+7.3 ps of hold (``ld_`` inputs) at 1.0 GHz, and +156.7 ps (``tout_``
outputs) and +7.3 ps at 1.1 GHz, against +186.0, +7.4, +167.3 and +7.4 ps in
``doc/port_budgets.rst``. That top kept +99.1 ps of setup at SS, on its own
scan input ``scan_in[34]`` into ``u_tile_se/scan_in[1]``, which its locked
limits time in func, and +111.7 ps on its worst functional path
(``dsp_out_ready`` into ``u_dsp_out/data_q[11]``). Its hold was +6.8 ps at
FF, with 1,245 hold buffers. These figures come from that rebuilt top and
stand for no release. The table in ``doc/port_budgets.rst`` was left as it
is, and the run's own table went to ``build/docs/port_budgets.rst``.

Commands
--------

.. code-block:: text

   make final-tile THREADS=8
   signoff run signoff/mxe_tile.toml --only timing -j 4 --out build/signoff/hC_tile
   signoff run signoff/mxe_tile_1100.toml --only timing -j 4 --out build/signoff/hC_tile_1100
   make check-scan-inputs check-scan-inputs-bad CHECK_STAGE=final
   make check-scan-inputs check-scan-inputs-bad
   make check-sram-slack CHECK_STAGE=final
   make final-cluster abstract-tile THREADS=8
   signoff run signoff/mxe_cluster.toml --only timing -j 4 -D tile_run=build/signoff/hC_tile --out build/signoff/hC_budgets/mxe_cluster
   make port-budgets PORT_BUDGETS_SIGNOFF=build/signoff/hC_budgets PORT_BUDGETS_DOC=build/docs/port_budgets.rst

The ``before`` and ``scan`` runs went to ``build/signoff/hC_tile_before``,
``hC_tile_1100_before``, ``hC_tile_scan`` and ``hC_tile_1100_scan``.
``build/signoff/hC_budgets/mxe_tile`` is a link to ``hC_tile``, since the
port budgets read the runs by level name.

Not run
-------

No whole sign-off ran. Its ``record`` check will find the new setup figures,
6 exceptions and 22 excepted endpoints against ``runs/signoff.csv`` (4 and
0), until a recorded run writes them. The check of the scan inputs reads the
netlist that the ECO writes beside the final DEF, not the DEF that sign-off
times, and it takes the case analysis on ``scan_en`` in func and bist from the
constraints without reading them. ``make flat-timing``, ``make check-views``
and ``make rc-correlation`` were not run on the new tile, and the top was
not signed off at 1.1 GHz.
