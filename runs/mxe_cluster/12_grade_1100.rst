The top at 909 ps
=================

Release 1.4 closes the top at 909 ps for the 1.1 GHz grade, on the outline
and RTL of release 1.3 (``doc/plan.rst``, "Speed grades"). The runs below are
flow runs at 909 ps, with setup at SS and hold at FF as the flow reads them on
its extracted wires, and sign-off runs of ``signoff/mxe_cluster_1100.toml``
with ``--only timing`` where the table says so. Until the last two rows the
tile under the top was the one with the folded negation
(``runs/mxe_tile/08_grade_1100.rst``); its views change nothing at the top's
ports.

Paths that miss
---------------

Timed with the 1.1 GHz constraints on the layout and parasitics of the
release 1.3 sign-off run, 128 ends of the top fell under +10 ps at SS:

.. code-block:: text

   -36.4  dsp_out_ready -> u_gemm.entry_valid_q[*]       (4 ends)
   -35.4  dsp_out_ready -> u_dsp_out.data_q[*]           (96)
   -24.7  dsp_out_ready -> u_gemm.pending_q[*]           (4)
    -7.8  dsp_out_ready -> u_dsp_out.valid_q             (1)
    -0.9  u_queue.r_linear_q -> u_queue.banks_q          (2)
    -0.8  u_dsp_out.data_q -> dsp_out_data               (18)
    +7.4  u_queue.k_m1_q -> u_queue.b_low_q, a_low_q     (2)
    +9.3  noc_st_ready -> u_store.u_fifo.read_ptr_q      (1)

The DSP port's 650 ps leave 259 ps inside the cluster at 909 ps. Laid out at
909 ps on the unchanged flow, the top came to +0.1 ps on
``dsp_out_ready``:

.. code-block:: text

    961.0 ^ dsp_out_ready, input external delay 650 ps on the mean arrival
    990.2 v remap8097/Y (INVx5_ASAP7_75t_L)
   1028.7 v remap8098/Y (AND2x6_ASAP7_75t_L)       fanout 9
   1053.2 v rebuffer8039/Y (BUFx6f_ASAP7_75t_L)
   1112.1 v _19964_/Y (OA332x1_ASAP7_75t_L)        59.0 ps
   1123.6 ^ remap8099/Y (OAI21x1_ASAP7_75t_L)
   1123.8   required at u_dsp_out.data_q[23]       slack +0.1

Synthesis had merged the GEMM engine's four-way select of the next result
into the output register's hold select, so the ready entered a complex gate
with the result selects.

Fixes tried
-----------

The first try moved the ready out of the data flops' selects into the
enable of the data register's clock gate (``u_dsp_out.u_data_gate``). The
gate's clock pin lies at the top of its branch, 173.4 ps into the tree
against the 312.6 ps of the budget's reference, and the ``ICGx2`` asks
67.3 ps of setup at SS, so the enable missed by 77.6 ps. The second wrote the
ready as the last select before each data flop. Synthesis read it back as the
enable of the same flops and the top missed by 11.3 ps. Both changes were
dropped. The third kept ``mxe_stream_out`` as a module in synthesis, so that
the engine's select stays outside it: the ready then passes one select at
every data flop, the stream group came to +22.6 ps in the flow and the top to
+19.7 ps. The floorplan check and ``scripts/spine_figures.py`` read the kept
module's cells (``u_dsp_out/...``) under the flat names of their groups.

The sign-off run of that layout failed the slew limit at the core
synchronizer's bypass cells, 0.344 ns against 0.32 ns. Case analysis holds
``test_mode`` in every mode, so the placement's estimate left its 230 um net
without wires and the repair passed it by. The placement step now lifts the
case on ``test_mode``, estimates again and repairs that net with a 20%
margin. Sign-off also read +3.7 ps of hold at FF on the ECO's 7 ps margin,
between the first and second lane stations (``u_down1_lanes`` into
``g_side[0].u_down2_lanes``). The margin went up to 9 ps and then, on the
final tile, down to 8 ps, to keep the hold buffers under 1,300.

===============================================  ========  =======  ========  ============
Run                                              Setup SS  Hold FF  Hold      Hold buffers
                                                                    margin
===============================================  ========  =======  ========  ============
1.3 layout, timed at 909 ps (sign-off)           -36.4     +6.4     7 ps      899
Flow at 909 ps, RTL and flow of 1.3 (flow)       +0.1      +7.0     7 ps
Ready into the clock gate's enable (flow)        -77.6     +7.1     7 ps
Ready as the last select (flow)                  -11.3     +7.1     7 ps
Output stage kept as a module (sign-off)         +23.2     +3.7     7 ps
Margin 10 ps (sign-off)                          +17.9     +6.9     10 ps     1,314
``test_mode`` repaired, margin 9 ps (sign-off)   +21.1     +7.2     9 ps      1,168
Final tile, margin 9 ps (flow)                   +18.6     +9.1     9 ps      1,339
Final tile, margin 8 ps (sign-off)               +25.2     +7.1     8 ps      1,217
===============================================  ========  =======  ========  ============

Slacks in ps at 909 ps. Hold buffers are counted by
``scripts/spine_figures.py`` on the final DEF.

Results
-------

The whole sign-off runs of both grades on the final top, with the final
tile:

=================================  ===============  ==============  ==============
Figure                             1.3, 1.0 GHz     1.4, 1.0 GHz    1.4, 1.1 GHz
=================================  ===============  ==============  ==============
Setup at SS                        +54.6 ps         +89.3 ps        +25.2 ps
Hold at FF                         +6.4 ps          +7.1 ps         +7.1 ps
Cell area                          3,663.0 um2      3,699 um2
Hold buffers                       899              1,217
Repeaters, by spine figures        3,663            3,497
Power, ``test=workload`` at TT     170.3 mW         171.1 mW        187.6 mW
Static IR drop                     0.82%            0.82%           0.90%
=================================  ===============  ==============  ==============

Power counts the four tiles at their own runs' power and rests on the macros'
planned power, so it and the IR drop are estimates. At 1.1 GHz the worst
setup paths are ``dsp_out_ready`` into the DSP output register (+25.2 ps)
and ``dsp_in_data`` into the DSP input register (+25.8 ps). At 1.0 GHz the
ready paths keep +116.2 ps, and the worst path is ``scan_in[11]`` into
``u_tile_ne`` (+89.3 ps), whose budget is half the period.
