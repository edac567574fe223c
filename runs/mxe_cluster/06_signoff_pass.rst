Cluster sign-off pass
=====================

The whole ``signoff run signoff/mxe_cluster.toml -j 8 --record`` ran on the
final database of run 05, after the tile's own whole run had passed on the
same GDS and RTL (``runs/mxe_tile/04_signoff_pass.rst``). Two changes came
before it: the control-port crossing now takes only a fresh reset
acknowledge, which the bench's pairs of close core resets had shown to hang,
and ``reg_addr[1:0]``, which the specification ignores, is listed under
``[[allow]]``. The run took 34 minutes on 8 cores, most of it in ``drc`` and
``mutants``, and wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 292 s
   PASS  slack        54 of 54 items passed, 281 s
   PASS  ir           2 of 2 items passed, 1053 s
   PASS  gatesim      24 of 24 items passed, 1155 s
   PASS  mutants      2 of 2 items passed, 1983 s
   PASS  drc          3 of 3 items passed, 2007 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mxe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================================  ==========================
Figure                                     Value
=========================================  ==========================
Setup, func and bist, SS / TT / FF         +9.8 / +106.3 / +157.4 ps
Setup, shift, SS                           +719.1 ps
Hold, every mode, SS / TT / FF             +36.5 / +22.2 / +13.2 ps
Clock latency (SS), skew, slew             464 ps, 11.5 ps, 32.0 ps
Port registers from the mean arrival       4.5 ps at most
Placed cells (tiles aside), cell area      28,867, 4,368 um2
Cells in all levels                        99,452
Static IR drop (top's share 2.5%)          0.93% VDD, 0.96% VSS
Power (workload, TT)                       197.6 mW
DRC                                        0 beyond 152,975 stock markers, 104 of 520 windows
=========================================  ==========================

The macro paths, the power and the drop rest on the typical-only SRAM views
and the specification's macro powers, and are estimates. The ``drc`` deck ran
on 104 of the die's 520 windows, as the command draws them. ``slack`` times the
tiles by their Liberty views, so paths inside a tile are left to the tile's
own run and to the flat timing of ``make flat-timing``.
