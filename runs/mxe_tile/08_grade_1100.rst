The tile at 909 ps
==================

Release 1.4 closes the tile at 909 ps for the 1.1 GHz grade, on the same
outline (77.76 x 120.96 um) and the same RTL (``doc/plan.rst``, "Speed
grades"). The runs below are flow runs at 909 ps and sign-off runs of
``signoff/mxe_tile_1100.toml``, with ``--only timing`` where the table says
so.

Paths that miss
---------------

Timed with the 1.1 GHz constraints on the layout and parasitics of the
release 1.3 sign-off run, 205 ends of the tile missed at SS, in three
classes, all in the array:

.. code-block:: text

   -53.8  u_array.g_col[2].g_row[4].u_pe.a_east[1] -> ...u_pe.product[14]   (16 ends)
   -53.5  u_array.negate_row[1] -> u_array.g_col[1].g_row[0].u_pe.product[14] (69)
   -42.2  u_pe.b_south -> u_pe.product                                      (5)
   -39.2  u_array.tensor_row -> u_pe.drain                                  (87)
   -27.7  u_pe.flags_product -> u_pe.drain                                  (4)
   -23.1  u_array.tensor_row -> u_pe.sum                                    (24)

The multiplier path of release 1.3 took about 890 ps of data path at SS, of
which some 600 ps lay in a chain of ``FAx1`` cells: the product's final adder
and the negation behind it, built for 1 ns. The accumulate paths end in the
same kind of chain.

Fixes tried
-----------

The first run folded the negation into the product's adder tree, as
``(~a)*b + b``, and synthesized at 909 ps. The flow reached +29.6 ps of
setup, and sign-off +33.1 ps at SS, but the fold added 90 um2 of synthesized
cells (5,736.1 against 5,645.9 um2 at 1 ns, macros included), and the
floorplan, which sizes the outline by the synthesized area, grew the tile to
77.76 x 129.60 um, over the 9,550 um2 of its die. The release 1.3 array cell
synthesized at 909 ps gave +26.7 ps in the flow on the unchanged outline, so
synthesis for the shorter period had already built the adders wide enough.
The fold was reverted, and release 1.4 changes no RTL.

Sign-off then read +1.7 ps of hold at FF, on ``scan_in[1]`` and on
``tin_data`` into their port registers, where the flow read +6.8 ps. The
budgets count from the mean clock arrival at a reference register, and
sign-off derates that register's early arrival as well, which reads these
inputs about 6 ps tighter. The ECO now repairs every end under 12 ps on the
extracted wires (``flow/mxe_tile/setup.tcl``), which took sign-off to +6.2 ps
at FF.

Results
-------

The whole sign-off runs of both grades on the final tile:

=================================  ===============  ==============  ==============
Figure                             1.3, 1.0 GHz     1.4, 1.0 GHz    1.4, 1.1 GHz
=================================  ===============  ==============  ==============
Setup at SS                        +37.2 ps         +101.8 ps       +29.5 ps
Hold, worst corner                 +8.6 ps (FF)     +8.8 ps         +8.8 ps
Synthesized cells                  19,618           19,881
Cell area                          3,477.2 um2      3,571.5 um2
Placed utilization                 53.5%            54.2%
Hold buffers, repeater cells       924, 817         987, 860
Power, ``test=workload`` at TT     41.6 mW          41.8 mW         45.8 mW
Static IR drop                     0.42%            0.42%           0.46%
SLVT share                         0%               0%
=================================  ===============  ==============  ==============

Power and IR drop rest on the macros' planned power (3.0, 3.0 and 2.0 mW at
1 GHz, 3.3, 3.3 and 2.2 mW at 1.1 GHz) and are estimates. The die stays
77.76 x 120.96 um. The tile needs no SLVT cell, and its leakage at SS stays
0.94 mW (``make leakage``).
