Memory BIST from the control port
=================================

The bench starts March C- the way software does: it writes 1 to
``BIST_CTRL``, polls until done, and reads ``BIST_CTRL``, ``BIST_FAIL`` and
``BIST_CYCLES`` back over the control port. The runs below were made on the
RTL and on the synthesized netlists, at 1.0 ns ``core_clk`` and 5.0 ns
``reg_clk``, with seed 1. The netlist runs used the top's synthesized netlist
(``build/mxe_cluster/synth/synth.v``) with the tile's synthesized netlist
(``build/mxe_tile/synth/synth.v``) in all four tile instances, both
synthesized from the frozen RTL. The cells came from the kit's Verilog models
of the combinational cells, the flow's Verilator models of the flops (the LVT
cells renamed from the RVT ones) and the bench's model of the clock gate. Every SRAM is the behavioural model in
``sram/``, so these runs show the controller, the broadcast through the spine
and each macro's compare, and not the macros themselves. ``+sram_fault=NAME``
sticks bit 0 of every read at 1 in the macros whose instance path contains
NAME, and ``+sram_march`` has every macro model check that it sees exactly the
2,560 operations (1,280 for an R bank) of one run, in the specified address
order, and no access while the controller drains.

========================================  ===========  ============  =============  =====  =======
Run                                       BIST_CTRL    BIST_FAIL     BIST_CYCLES    RTL    Netlist
========================================  ===========  ============  =============  =====  =======
``test=bist``, no fault, two runs         0x6 (pass)   0x000000      2,571          pass   pass
``test=bist_fault``, B1 of tile 3         0x2 (fail)   0x200000      2,571          pass   pass
``test=bist_fault``, bank 0 of each tile  0x2 (fail)   0x555555      2,571          pass   pass
========================================  ===========  ============  =============  =====  =======

The bench compares ``BIST_CTRL`` and ``BIST_FAIL`` with the values in the
table and fails on any other. The run takes 2,571 core cycles against the limit of 16,000: one to select the
macros and clear their fail bits, 2,560 operations and 10 to bring the last
compare back through the stations. ``BIST_FAIL`` bit 6t + m belongs to macro
m of tile t (A0, A1, B0, B1, R0, R1 for m = 0 to 5). With the fault in B1 of
tile 3 (``u_tile_se``) only bit 21 is set. With the fault in bank 0 of every
tile, A0, B0 and R0 of each tile fail (bits 0, 2 and 4 of each group of six)
and the other twelve macros pass. In every run all 24 macro models reported
the specified order and enables.

.. code-block:: text

   bist_fault: u_tile_se.g_bank[1].u_bank_b names tile 3, bank 1, groups 010, expecting BIST_FAIL 00200000
   mxe_cluster_tb.dut.u_tile_se.g_bank[1].u_bank_b.g_256x32.u_macro: March C- order and enables as specified
   bist_fault: BIST_CYCLES reads 2571, March C- has 2560 operations a macro
   bist_fault: 0 errors, 0 protocol violations, 0 load, 0 operand, 0 store and 0 result beats, cycle 2978
   BENCH PASS

The two ``test=bist_fault`` runs with a single faulty macro were made by hand
with the plusargs shown. The sign-off benches run only the fault in bank 0 of
every tile. The netlist runs are not part of sign-off, whose gate simulation
of the top keeps each tile at its RTL. Gate delays and the netlists after
layout were not simulated here.
