Reset paths to the DSP handshake outputs
========================================

After the first clock tree the flow reported a setup miss on a bounded path:

.. code-block:: text

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: dsp_out_valid (output port clocked by core_clk)
                             0.000  243.702 v input external delay
        ...  u_core_reset/_08_/C2 (OA222x2_ASAP7_75t_L)
        ...  _20058_/B (AND2x4_ASAP7_75t_L)
                                   495.384   data arrival time
                          1000.000 1000.000   max_delay
                          -650.000  350.000   output external delay
                                  -145.384   slack (VIOLATED)

Synthesis writes the ``test_mode`` bypass of
``mxe_reset_sync`` as an ``OA222`` with a consensus term, in which
``rst_n_in`` keeps an arc to the output whatever ``test_mode`` is, so case
analysis cannot cut it. The constraints bound every path from the reset pin
to one core cycle for that reason. The bound ignores clock latency, but the
reset's input delay was given against the mean arrival of the built tree, so
the 244 ps of the tree were counted against a 350 ps path a second time.

The input delays of ``core_rst_n`` and ``reg_rst_n`` now name their clocks
alone, without the tree's arrival, in ``constraints/mxe_cluster_common.sdc``.
The bound of 1 ns is unchanged.

===========================  ============================  =============================
Path                         Before (ps, tree, estimated)  After (ps, routed, extracted)
===========================  ============================  =============================
core_rst_n to dsp_out_valid  -145.4                        +103.7
===========================  ============================  =============================

Sign-off's slack check passed in every mode on the routed layout of run 04.
