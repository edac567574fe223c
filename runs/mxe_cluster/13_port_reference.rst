Port reference of the top's ECO
===============================

The first top laid out around the tile with gated SRAM macro clocks (release
1.5 RTL, unchanged top flow) passed its 1.0 GHz sign-off in every check but
``mutants`` (see below), and its slack check gave +2.4 ps of hold at FF,
under the +5 ps target, on the DSP input ports:

.. code-block:: text

   Startpoint: dsp_in_data[34] (input port clocked by core_clk)
   Endpoint: u_dsp_in.data_q[34]$_DFF_P_
      0.1713 ^ u_noc_st/data_q[80]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.1713 v input external delay
      0.2196   data arrival time
      0.2172   data required time
      0.0024   slack (MET)

The same ports had +8 ps in the flow's final report. The port delays count
from a reference register, the one nearest the mean clock arrival, which the
constraints pick when they are read. The top's ECO read them before the
extracted wires, so its reference came from other arrivals and named another
register than sign-off's ``u_noc_st/data_q[80]``. The ECO padded the ports to
its margin of 8 ps on that reference, and sign-off, on its own, found 6 ps
less. A timing session on the ECO's database showed the change of reference
directly: after the wires are read, the constraints name a register whose
input delay starts at 169.4 ps at FF, against 171.3 ps in sign-off.

Fix
---

The ECO and the final report now read the constraints again once the
extracted wires are in (``read_built_constraints``, as the tree step does).
Nothing else changed, and the tile was not rebuilt.

=========================================  ================  ================
Figure                                     Before            After
=========================================  ================  ================
Hold buffers inserted by the ECO           1,004             1,115
Hold buffers in the top                    1,013             1,124
Flow, final, setup at 909 ps               +13.95 ps         +7.17 ps
Flow, final, hold                          +8.08 ps          +8.08 ps
Sign-off ``mxe_cluster``, hold at FF       +2.4 ps           +7.1 ps
Sign-off ``mxe_cluster``, setup at SS      +107.6 ps         +107.6 ps
=========================================  ================  ================

The flow's setup figure fell because it now counts the output ports'
external delays from the same reference as sign-off (``dsp_in_ready`` and
``dsp_out_valid``). Sign-off at 1.1 GHz gives the top +23.9 ps of setup at SS, on the DSP input data (+25.2 ps in release 1.4), and no output port is among its 20 worst paths.

The first run's ``mutants`` check did not build its bench. That check
flattens the tiles into ``mxe_cluster``, where the macro models' upward
reference to ``mxe_tile`` has no scope. The cluster's sign-off bench now
builds the models with ``MXE_SRAM_HOOKS_SCOPE=mxe_cluster``, and the check
then passed with the four survivors of release 1.4 (20, 95, 104, 110).

Not changed
-----------

The tile's ECO also reads its constraints before the extracted wires. Its
sign-off hold is +11.0 ps at FF at both grades, so it was left as it is.
