Planted faults for the SRAM model hooks
=======================================

The macro models in ``sram/`` check their own traffic when they are built
with ``MXE_SRAM_HOOKS``. Under ``+sram_march`` each model checks one March C-
run for its order and for a quiet macro while the controller drains. Under
``+reset_at`` and ``+reset_busy`` it checks that the core reset meets a write
in flight and that no access follows in the quiet window. Since each macro's
clock is gated, every model also checks that no enabled access misses an edge
at its clock pin. ``+sram_fault`` sticks bit 0 of each read of the macros that
it names, which the BIST must report. This record shows each of these hooks
failing once on a planted fault, on the RTL and with the tile's final netlist.

Runs
----

You run the faults with ``make check-sram-hooks`` on the RTL and ``make
check-sram-hooks-netlist`` with the netlist, both in the four-state simulator
on the cluster bench. Each first passes the runs that the faults use on the
unchanged sources, and then plants one fault a run. The RTL is that of commit
c7b4136, which gates each macro's clock in ``mxe_sram_wrap``. The netlist is
``build/mxe_tile/final.v`` from ``make final-tile THREADS=4`` on the same RTL,
22,803 cell instances with SHA-256 ``577695fb5c1bbc33``.

At the cluster level the tile is a hardened block, so the cluster's netlist
holds no macro gate. The netlist runs therefore take the cluster's RTL with
this netlist in all four tile instances, the kit's cell models and no cell
delays.

=================================================================  ==================  ==================
Run on the unchanged sources                                       RTL                 Netlist
=================================================================  ==================  ==================
``+test=bist_fault +sram_fault=g_bank[0] +sram_march``             BENCH PASS, 0.5 s   BENCH PASS, 0.8 s
``+test=bist``                                                     BENCH PASS, 0.6 s   BENCH PASS, 1.0 s
``+test=reset_core +reset_at=220 +reset_busy=g_bank[0].u_bank_r``  BENCH PASS, 0.6 s   BENCH PASS, 1.5 s
=================================================================  ==================  ==================

Faults
------

Each fault is a case in ``tests/cases``. A ``.sed`` case edits a copy of the
sources, and a ``.args`` case replaces a plusarg of its run. A fault counts as
caught only when its run prints the hook's own line, which the case names,
and the run fails and ends with the bench's verdict. Both levels printed the
same first line for every fault.

.. list-table::
   :header-rows: 1

   * - Fault
     - Where planted
     - Hook that fired
     - First line printed
   * - A March C- operation out of order
     - ``sram_hook_march_order.sed``, in the BIST controller of the spine at
       both levels. The first down element writes before it reads.
     - March C- order, in all 24 macros
     - ``March C- operation 1280 is w at 255, expected r0 at 255``
   * - An access in the drain window
     - ``sram_hook_drain_access.sed``, in the BIST controller at both levels.
       One more read of address 255 on the fourth edge of the drain.
     - Drain window, in the 16 A and B macros. The R banks ignore the address.
     - ``enabled 4 edges after the last March C- operation``
   * - No write in flight at the reset
     - ``sram_hook_reset_idle_bank.args``, ``+reset_busy=g_bank[1].u_bank_r``.
       The GEMM that the reset cuts writes R0, not R1.
     - Write in flight at the reset, in R1 of each tile
     - ``no write at edge 226, so the reset after edge 220 met no write in
       flight``
   * - An access in the quiet window after the reset
     - ``sram_hook_reset_late_tiles.sed``, in ``mxe_cluster`` at both levels.
       The tiles' reset passes one more flop.
     - Quiet window, in A0, B0 and R0 of each tile
     - ``enabled at edge 227, 7 edges after the reset fell``
   * - A stuck bit in a run that expects a clean BIST
     - ``sram_hook_stuck_bit.args``, ``+sram_fault=g_bank[1].u_bank_b`` added
       to ``+test=bist``
     - The stuck bit, which the BIST reports to the bench
     - ``ERROR cycle 5548: bist: BIST_CTRL reads 00000002, expected done and
       pass``, then ``BIST_FAIL`` 0x208208
   * - A macro gate enabled one cycle late
     - RTL: ``sram_hook_gate_late_rtl.sed``, every wrapper's gate enable from
       a flop. Netlist: ``sram_hook_gate_late_netlist.sed`` on a copy of
       ``final.v``, A0's gate enable through a new ``DFFHQNx1`` and
       ``INVx1`` on the gate's own clock net.
     - Lost access, in every macro on the RTL and in A0 of each tile on the
       netlist
     - ``access enabled at core edge 142 (write at 1) lost: no edge at the
       macro's clk pin``
   * - An unknown chip enable after the reset (RTL only)
     - ``sram_hook_enable_unknown_rtl.sed``, every wrapper's ``ce_q`` reset
       to ``1'bx``
     - Unknown chip enable, in every macro
     - ``chip enable unknown at core edge 7``

The table quotes the text that each model passes to ``$error``, and the
bench's own line for the stuck bit. Where a model fired, the first line came
from A0 of ``u_tile_nw`` (``g_bank[0].u_bank_a.g_256x64.u_macro``), except in
the run that names R1. The R banks print their own line for the March fault,
``March C- operation 640 is w at 127, expected r0 at 127``. On the RTL the late gate drew 36 lines from all 24 macros, and on the
netlist 8 lines from A0 alone, two in each tile (edge 142, write at 1, and
edge 1180, read at 1). Each target ends with a line such as this one:

.. code-block:: text

   PASS sram_hooks netlist: 3 unchanged runs pass, and each of 6 faults draws its hook's line

=======  ==================  ===============  ================
Level    Unchanged runs      Faults caught    Whole target
=======  ==================  ===============  ================
RTL      3 of 3 pass         7 of 7           6 s
Netlist  3 of 3 pass         6 of 6           11 s
=======  ==================  ===============  ================

Three of the faults, the read in the drain, R1 named for the reset and the
tiles' late reset, end with BENCH PASS, so only the hooks see them. On the
netlist the faults in the spine reach the macros through the tile's input
registers, BIST select and macro gates, and the late gate is the one fault
planted in the netlist itself.

``make check-sram-hooks-bad`` plants ``sram_hooks_enable_reordered.sed``,
which writes each gate enable as ``!rst_n || macro_ce`` and so moves no
edge. The check failed on it with ``FAIL sram_hooks rtl:
sram_hooks_enable_reordered survives``, as it must.

Two more RTL faults
-------------------

Two faults were added later to the RTL cases. Both are the bench survivors
that the March C- and reset hooks were first written for, and both are
planted in the tile's RTL, so the netlist runs leave them out. On commit
38200cd ``make check-sram-hooks`` caught each of them, and every other fault
drew the same first line as above (the unknown chip enable now at core edge
12).

.. list-table::
   :header-rows: 1

   * - Fault
     - Where planted
     - Hook that fired
     - First line printed
   * - A BIST address bit inverted
     - ``sram_hook_bist_address_bit0_rtl.sed``, bit 0 of ``bist_addr_q`` at
       the tile's input register
     - March C- order, in all 24 macros
     - ``March C- operation 0 is w at 1, expected w0 at 0``
   * - The reset of the registered chip enable lost
     - ``sram_hook_ce_reset_lost_rtl.sed``, ``ce_q`` of every wrapper keeps
       taking ``ce`` in reset
     - Quiet window, in A0, B0 and R0 of each tile
     - ``enabled at edge 227, 7 edges after the reset fell``

Both runs end with BENCH PASS, so only the hooks see them. The address fault
is the one case that trips the address compare of the March C- hook, where
the out-of-order fault trips the read and write compare. The lost ``ce_q``
reset draws the same line from the same 12 macros as the tiles' late reset,
because either way each macro's enable falls one edge late. It is kept for
its own site, the register next to the macro.

.. code-block:: text

   caught sram_hook_bist_address_bit0_rtl in 0.3 s: ERROR: sram/fakeram_256x64.sv:129: March C- operation 0 is w at 1, expected w0 at 0
   caught sram_hook_ce_reset_lost_rtl in 0.7 s: ERROR: sram/fakeram_256x64.sv:169: enabled at edge 227, 7 edges after the reset fell
   PASS sram_hooks rtl: 3 unchanged runs pass, and each of 9 faults draws its hook's line

The whole target took 9 s. On the same commit ``make check-sram-hooks-netlist``
and ``make check-sram-hooks-bad`` gave the same verdicts as before, 6 of 6
faults and the reordered enable surviving. Their netlist came from ``make
final-tile THREADS=8`` on commit 88fe620 and has the SHA-256 of the netlist
above.

Not checked
-----------

The sign-off bench runs the hooks in Verilator, and these runs use the
four-state simulator alone, as the project's other own checks do. Cell
delays were not simulated, and the netlist runs cover one layout.

Runs made by hand on the RTL showed three gaps in the hooks, and two were
closed after the runs above. A chip enable that was unknown after the reset
passed, since none of the quiet, drain, write in flight and lost access
checks reported it: a run with ``ce_q`` of every wrapper reset to ``1'bx``
passed ``test=reset_core`` with no line from any hook. Each model now reports
an unknown chip enable at every core edge from the third edge of a reset taken
with ``scan_en`` low up to the next scan shift, and the seventh case above
plants that fault on the RTL. The March line gave the element's write value
for a read, so the read of the first down element showed as ``r1`` where
March C- reads 0; it now gives the value read. One gap is open. A
``+reset_busy`` that names no macro, such as ``g_bank[0].u_bank_rr``, turns
the write in flight check off in every macro, and that run passes. Each model
sees only its own name, so no model can tell that none matched.
