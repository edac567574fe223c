Sounder-MXE specification
=========================

Sounder-MXE is the INT8 matrix-engine cluster ``mxe_cluster`` of a handset
modem and NPU SoC, built in ASAP7 for 1.0 GHz. Four tiles (``mxe_tile``) of
``ROWS`` x 4 multiply-accumulate cells sit around a north-south spine that holds
the command queue, the port units and the memory BIST controller. Each GEMM runs
either as an output-stationary systolic array, for NPU layers, or as four
reduction trees per tile, for the small complex MIMO kernels of the baseband
(Gram matrix, matched filter, precoding). The mode bit travels in the command of
each operation. The scheme is the one of *A Cross-Domain Matrix Engine for
Signal Processing and Deep Neural Net Inference*, Section III. The skew
buffers of the systolic array are reused as tensor operand staging, the
existing adders and accumulators form the spatial and temporal reduction, and
complex operands are expanded into real blocks inside the tile.

This page is for you if you implement the block or integrate it. What the ports
and registers show is specified in ``doc/interface.rst`` and is not repeated
here. Every figure marked *(estimate)* is not yet measured, or rests on the
SRAM macros' typical-only views and planned power. A measured figure names the
run that gave it, by its record in ``runs/``. The unit descriptions below
follow the RTL in ``rtl/`` as it stands.

Sizes
-----

``ROWS`` is the one sizing parameter (``mxe_pkg::ROWS``, set by the define
``MXE_ROWS``). The array has ``ROWS`` rows and four columns, and the RTL
supports ``ROWS`` from 6 to 8. ``ROWS`` = 8 was chosen because it brings the
tile nearest to its planned 26,000 cells. Throughput scales with ``ROWS``, and
so does the throughput limit (2,600 x 8 / ``ROWS`` cycles).

=========================  =========  =================  =========  ============
Level                      Instances  Synthesized cells  Registers  Final cells
=========================  =========  =================  =========  ============
``mxe_tile`` (hardened)    four       20,115 each        4,527      22,362 each
``mxe_cluster`` (top)      one        19,207             6,608      25,337
Total                                 99,667             24,716     114,785
=========================  =========  =================  =========  ============

The figures are those of the whole sign-off runs at the 54% outline, the
tile's (``runs/mxe_tile/06_outline_signoff.rst``) and the top's
(``runs/mxe_cluster/08_outline_signoff.rst``), which read the synthesized
netlists of the frozen RTL and the final layouts. The top is counted with the
tiles as black boxes. Final cells count neither fill nor taps. The tile grows
from synthesis to the final layout by repeaters, port buffers, the clock tree
and hold buffers, of which the final tile has 732. Its cell area grew from
2,963.5 um2 to 3,493.0 um2, by 18% against the growth of 1.15 that the
floorplan allows for, because hold repair comes after placement (under
Floorplan). Before the clock nets were kept out of the early repair the tile
took 3,392 hold buffers (``runs/mxe_tile/05_hold_buffers.rst``).

The west tiles ``u_tile_nw`` and ``u_tile_sw`` are placed R0, and the east
tiles ``u_tile_ne`` and ``u_tile_se`` are the same abstract placed MY.

Size of the top
~~~~~~~~~~~~~~~

The statement of work estimated the top at about 14,000 cells. Synthesis gives
19,207 cells, 6,608 of them registers, so the plan now carries the top at about
19,200 cells. The registers are set by the spine's function and by its
floorplan, unit by unit. Nothing is added as spare, and nothing is cut to come
nearer the estimate.

=====================================  =========  ==================================================
Unit                                   Registers  What sets the count
=====================================  =========  ==================================================
Store FIFO and engine (``u_store``)    2,344      12 entries of 192 bits, from the credit loop below
Stations toward the tiles              1,151      command, load lanes, tensor beats and BIST, the
                                                  first station shared and the second one per side
Stations back from the tiles           830        store words, tensor results, done and fail bits,
                                                  two stations for each tile
Command queue (``u_queue``)            718        eight 64-bit entries and the banks of each
Port registers                         703        DSP and NoC inputs in full, outputs with the 24
                                                  bits of each sum, valid and counted ready
GEMM engine (``u_gemm``)               431        one tensor result buffer for each tile
Control port and register file         240        both sides of the ``reg_clk`` crossing
Dispatch, BIST, load engine, resets    191
Total                                  6,608
=====================================  =========  ==================================================

The counts are those of the synthesized netlist, grouped by instance name. The
top has 1.9 logic cells for each register, against 3.4 in the tile, because
most of the top is storage (stations, the FIFO and the queue) rather than
arithmetic. The store FIFO alone holds a third of the registers. A
shallower FIFO would slow every STORE (below), and one station fewer would
break the tile port budget (under Port budgets), so neither is a saving.

Store FIFO
~~~~~~~~~~

A STORE reads one R word a cycle in every tile, and the four words of a cycle
leave together as one 256-bit ``noc_st`` beat. The store engine
(``mxe_store_engine``) issues a read (``st_rd``) only while the FIFO has a free
entry for the word beside the words already in flight. Each entry is therefore
a credit, which comes back when the output stage pops the word. With
``noc_st_ready`` held at 1 the NoC takes a beat every cycle, and the stream
keeps that rate only if a credit returns in time for the read of the next
cycle. The loop from one read to the read that reuses its entry is, from the
RTL:

=====================================================  =====
Step                                                   Edges
=====================================================  =====
Read registered in the store engine                    0
Two stations toward the tiles                          2
Tile input register                                    1
Tile store latency, input to output register           4
Two return stations                                    2
FIFO write                                             1
Pop into the ``noc_st`` output register                1
Next read registered into the freed entry              1
Round trip                                             12
=====================================================  =====

The FIFO has 12 entries (``FIFO_DEPTH`` = 2 + 1 + 4 + 2 + 3 in the RTL), so a
read issues at every edge. With N entries fewer the stream would stop N
cycles in every 12. When ``noc_st_ready`` is low the engine stops issuing
once all 12 credits are out, and every word in flight still finds a free
entry, so no word is dropped. An entry holds the 48 bits of sums of each tile
(two 24-bit sums), 192 bits in all, and the sign extension to 32 bits is
wired at the output. The depth follows the station count, one entry more for
each station added toward the tiles or back.

Tile
----

=========================  ========================  ==========================================================
Unit                       Module                    Contents
=========================  ========================  ==========================================================
Port registers             ``mxe_tile``              a register on every input but ``scan_en``, every output
                                                     from a register
PE array                   ``mxe_array``,            ``ROWS`` x 4 cells, each with operand registers, an 8 x 8
                           ``mxe_pe``                signed multiplier and 16-bit product register, a 24-bit
                                                     adder and accumulator, and a drain register
Skew buffers and staging   ``mxe_staging``           row and column skew in systolic mode, tensor operand staging
Complex expansion          ``mxe_complex_expand``    places the parts of complex pairs on the row buses
Scratchpad sequencer       ``mxe_sequencer``         bank addresses, pass and k counters, drain slots, tensor
                                                     pass tracking, mode and negate flags
SRAM wrappers              ``mxe_sram_wrap``         access register, BIST mux, macro, read-data register, BIST
                                                     comparator
Clock gates                ``mxe_clock_gate``        clock the array, the drain, the output registers and the
                                                     wrappers' access and read registers (under Clock gates)
=========================  ========================  ==========================================================

Systolic mode
~~~~~~~~~~~~~

A systolic GEMM reads one A word and one B word a cycle. The sequencer drives
the address, the wrapper registers the access next to the macro, the macro
reads at the next edge, and the read-data register beside it captures the
word one edge later, before the bank select. Byte r of the A word enters row r
and byte c of the B word enters column c through the skew buffers, which delay
row r by r cycles and column c by c cycles. Operands then move one cell east
(A) and one cell south (B) each cycle.

Two flags, first-k and last-k, travel with the A operands of each row. Each
cell spends one stage on the multiply (product register) and one on the
accumulate. The product with the first-k flag starts a new sum. The product
with the last-k flag completes it, and the finished sum goes to the cell's
drain register at that edge. Each pass therefore drains itself, and the last
pass of a GEMM needs no later command (DR-4 in ``doc/design_review.rst``).

The drain registers of a column form a shift chain toward row 0. Cell (r, c)
captures its sum r + c cycles after cell (0, 0) and reaches row 0 after r more,
so the sums of row r arrive at row 0 at cycle 2r + c. A small packer at row 0
forms one R word a cycle from this order, alternating the word of columns 0
and 1 with that of columns 2 and 3. One pass of ``ROWS`` x 4 sums therefore
leaves in 2 x ``ROWS`` cycles, and the sequencer starts a pass no sooner than
max(K, 2 x ``ROWS``) cycles after the previous one. At ``ROWS`` = 8 that is
64 cycles for K = 64, and 16 cycles for any K up to 16.

Tensor mode
~~~~~~~~~~~

A tensor GEMM takes its operands from ``dsp_in`` through the spine. Each beat
for the tile is written in parallel into the skew registers, which hold the
staged operands of the next pass. At ``ROWS`` = 8 the staging has 34 registers
(28 in the A rows and 6 in the B columns) against the 32 bytes of a real pass.
Rows 4 and up keep their own four bytes in their own skew registers, and the
bytes that rows 0 to 3 lack are held in the column skew and in the spare skew
of rows 5 to 7. At ``ROWS`` = 6 the skew has 21 registers against 24 bytes,
and three staging registers are added.

The staged bytes of row r form one 32-bit bus (A[0][r], A[1][r], B[r][0],
B[r][1]) that reaches every cell of the row. In tensor mode every cell copies
its pair from the bus into its operand registers each cycle, and the
sequencer marks the cycle that belongs to a complete pass. The cell of column
c multiplies the pair that its output needs, so that columns 0 to 3 give
C[0][0], C[0][1], C[1][0] and C[1][1]. Column c then works as one tree:

=========  ======================================  ===========================
Level      Adds                                    Accumulator of row
=========  ======================================  ===========================
1          products of rows 2j and 2j + 1          0, 2, 4, 6
2          level-1 sums of rows 0 and 2, 4 and 6   1, 5
3          level-2 sums of rows 1 and 5            3
temporal   level-3 sum to the sum of earlier       7
           passes
=========  ======================================  ===========================

At ``ROWS`` = 7 or 6 one register per column stands in for the cell that the
tree lacks. The temporal accumulator starts from zero on the first pass of a
GEMM, so K = P x ``ROWS`` can be as large as 2,048.

The mode bit and the negate flags are registered in every row at the edge
that starts a GEMM. A GEMM starts only after the previous GEMM has retired,
so the array, the staging and the drain are empty when the mode changes. No
timing exception is needed on the mode bit.

Complex expansion
~~~~~~~~~~~~~~~~~

In complex mode one beat a pass brings H = ``ROWS`` / 2 complex pairs of a and
of b. Row 2j takes (Re a_j, Im a_j, Re b_j, Im b_j) and row 2j + 1 takes
(Im a_j, Re a_j, Im b_j, Re b_j) on its bus, so that each column sums the four
real products of one entry of the block [Re, -Im; Im, Re]. No operand is ever
negated. Instead each cell has a negate flag, set by the row's parity and the
cell's column from the ``complex``, ``conj_a`` and ``conj_b`` bits, and the
cell negates its 16-bit product, which always fits. -128 in any part is
therefore exact (DR-1), and a conjugate moves the flag to the other imaginary
term of the block (DR-12). The negated product is added in 24 bits like any
other.

Results
~~~~~~~

Systolic results go to the result banks R0 and R1, two 24-bit sums
sign-extended to 32 bits in each 64-bit word, at the addresses that
``doc/interface.rst`` gives. After the last pass of a tensor GEMM the four
temporal accumulators of the tile are sign-extended into one 128-bit
``tout_data`` beat. Every sum wraps modulo 2^24 in both modes (DR-11).

Scratchpad sequencer and SRAM wrappers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer holds the counters of the running LOAD, STORE and GEMM and gives
each bank one user a cycle. Double buffering is by address. A command names
its banks, and the dispatch scoreboard at the top lets a LOAD or STORE run on
one bank while a GEMM uses another.

Each macro sits in one wrapper. The functional access (chip enable, write
enable, address, write data) is registered next to the macro and then passes
the BIST mux. The read data is registered right at the macro output, before
any bank select. The BIST comparator compares that registered word with the
expected background one cycle later and sets a sticky fail bit, so the compare
never shares the cycle of the macro access.

Top
---

==========================  =========================  ==================================================
Unit                        Modules                    Contents
==========================  =========================  ==================================================
DSP port unit               ``mxe_stream_in``,         input register with a registered, counted ready;
                            ``mxe_stream_out``         output register whose enables take ``dsp_out_ready``
NoC port unit               the same                   the same for ``noc_ld`` and ``noc_st``
Spine stations              ``mxe_station``            two stations toward the tiles (the first shared, the
                                                       second one per side) and two back from each tile
Command queue               ``mxe_cmd_queue``          eight 64-bit entries, the banks of each command
Dispatch                    ``mxe_dispatch``           in-order start, engine and bank scoreboard, BIST hold
Engines                     ``mxe_load_engine``,       beat counts, store credits and FIFO, tensor beat
                            ``mxe_store_engine``,      steering to the active tiles, one result buffer per
                            ``mxe_fifo``,              tile
                            ``mxe_gemm_engine``
Memory BIST controller      ``mxe_bist_ctrl``          March C- sequencer broadcast to the 24 macros, fail
                                                       collection, cycle counter
Control port                ``mxe_ctrl_port``,         ``reg_*`` handshake in ``reg_clk``, crossing through
                            ``mxe_ctrl_core``,         two-flop synchronizers, and register file in
                            ``mxe_sync_2ff``,          ``core_clk``
                            ``mxe_regs``
Reset synchronizers         ``mxe_reset_sync``         one for each reset, with the ``test_mode`` bypass
Clock gates                 ``mxe_clock_gate``         clock the BIST controller, the data stations, the port
                                                       registers, the FIFO, the queue and the result buffers
==========================  =========================  ==================================================

Port flops are the first and last logic behind every cluster port. Between pin
and flop there is nothing but a buffer and, on the handshake outputs, the reset
gate. The ready of an input stream comes from a flop that counts the beats
still expected. That flop cannot see the valid pin, so a beat that may be taken
at the coming edge is counted as taken, and the last beat of a command gets a
ready at every other edge until it comes. The two ready inputs of the output
streams are the exception described under Port budgets.

Memories and data layout
------------------------

===========  ===================  =============  ==============================================
Bank         Macro                Words x bits   Use
===========  ===================  =============  ==============================================
A0, A1       ``fakeram_256x64``   256 x 64       A operands, one INT8 per row in each word
B0, B1       ``fakeram7_256x32``  256 x 32       B operands, one INT8 per column in each word
R0, R1       ``fakeram7_128x64``  128 x 64       results, two per word
===========  ===================  =============  ==============================================

The kit's models of these macros are an empty stub or OR the write data into
the word, so the project's own behavioural models stand in for them in
simulation. The address map and the word formats are in ``doc/interface.rst``.

A 64 x 64 x 64 GEMM from loaded scratchpads is split into quarters of C
(DR-3). The tile at quarter (i, j) holds rows 32i to 32i + 31 of A and columns
32j to 32j + 31 of B. At ``ROWS`` = 8 its A is four row blocks of 64 words (one
k a word), 256 words in A0, and its B is eight column blocks of 64 words, 512
words in B0 and B1. The tile runs 4 x 8 = 32 passes of K = 64. Each pass leaves
16 R words, so the quarter needs 512 R words against the 256 of R0 and R1. The
work is therefore issued as four GEMMs of eight passes, alternating R0 and R1,
each followed by a STORE of its bank that runs during the next GEMM:

=====  =========  ====  =========  ====  =========  ===============
GEMM   ``abase``  MB    ``bbase``  NB    ``rbase``  Then STORE
=====  =========  ====  =========  ====  =========  ===============
0      0          4     0          2     0 (R0)     R0, 128 words
1      0          4     128        2     128 (R1)   R1, 128 words
2      0          4     256        2     0 (R0)     R0, 128 words
3      0          4     384        2     128 (R1)   R1, 128 words
=====  =========  ====  =========  ====  =========  ===============

GEMM 2 writes R0 only after the STORE that follows GEMM 0 has retired. That
STORE takes about 140 cycles, well inside the 512 cycles of GEMM 1.

Throughput
~~~~~~~~~~

The figure counts from the cycle in which the first GEMM is dispatched to the
cycle in which the last store beat is taken with ``noc_st_ready`` held at 1.
The limit is 2,600 cycles at ``ROWS`` = 8. The bench's workload run loads the
scratchpads, queues the four GEMMs and their STOREs under ``CTRL.hold``, and
counts from the acknowledge of the write that releases the hold.

========  ================  ==============================  ===================================
``ROWS``  Cycles, measured  Limit, at most 2,600 x 8 / ROWS  Run
========  ================  ==============================  ===================================
8         2,311             2,600                           ``test=workload``, sign-off
7         2,885             2,971                           ``make rows-sweep``
6         3,383             3,466                           ``make rows-sweep``, and the sign-off
                                                            of the six-row derivative
========  ================  ==============================  ===================================

The limit is the largest whole count that the bench's bound admits, so at six
rows the bench fails at 3,467 cycles, since 3,467 x 6 exceeds 2,600 x 8.

The figure at ``ROWS`` = 8 is that of the whole sign-off runs of both levels
(``runs/mxe_tile/06_outline_signoff.rst`` and
``runs/mxe_cluster/08_outline_signoff.rst``). ``make rows-sweep`` runs
``test=workload``, ``short_k``, ``wrap`` and ``loadstore`` at each ``ROWS``
against the model, and all twelve passed. The run record "ROWS sweep" gives
the figures of each run.

The acknowledge reaches the port through the control port's synchronizer and
output register some 10 to 15 cycles after the core has released the hold,
so the bench's count is that much shorter than the figure defined above
(estimate). The margin at ``ROWS`` = 8 is still about 275 cycles. The count
from the RTL's stages (32 passes of 64 cycles, four fills and drains of about
32 cycles, and about 140 cycles for the last STORE) gave about 2,320 cycles.

Tensor latency
--------------

The count runs from the edge E0 that takes the last operand beat at
``dsp_in`` to the edge at which the first result beat is valid at
``dsp_out``, with ``dsp_out_ready`` at 1 and no earlier results waiting. The
limit is 18 cycles. The table gives the register that each edge loads, read
from the RTL.

====  =====================================================  ====================
Edge  Register                                               Module
====  =====================================================  ====================
E0    DSP input register (the transfer edge)                 ``mxe_stream_in``
E1    first station toward the tiles                         ``mxe_station``
E2    second station, one per side                           ``mxe_station``
E3    tile input register                                    ``mxe_tile``
E4    staging registers                                      ``mxe_staging``
E5    cell operand registers                                 ``mxe_pe``
E6    product register (multiply)                            ``mxe_pe``
E7    tree level 1                                           ``mxe_array``
E8    tree level 2                                           ``mxe_array``
E9    tree level 3                                           ``mxe_array``
E10   temporal accumulator                                   ``mxe_array``
E11   tile result register                                   ``mxe_tile``
E12   return station                                         ``mxe_station``
E13   result buffer of the tile (second return station)      ``mxe_gemm_engine``
E14   DSP output register, ``dsp_out_valid`` = 1             ``mxe_stream_out``
====  =====================================================  ====================

The RTL therefore gives 14 cycles. The bench's ``test=tensor_real`` and
``test=tensor_complex`` measured 14 cycles, the worst over the four tiles, in
the whole sign-off run of the tile. An earlier version of the bench printed
15, because it counted to the edge at which it sampled ``dsp_out_valid``
rather than the edge that raised it. Four cycles remain to the limit, so one
more station each way would still fit.

Clocks and timing modes
-----------------------

==============  ==================================  =========================================
Clock           Period                              Clocks
==============  ==================================  =========================================
``core_clk``    1.0 ns in ``func`` and ``bist``,    the datapath, queue, engines, BIST and
                5.0 ns in ``shift``                 tiles
``reg_clk``     5.0 ns in every mode,               the ``reg_clk`` side of the control port
                asynchronous to ``core_clk``
==============  ==================================  =========================================

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup
uncertainty and a 10% derate on the macros, which have only a typical view.
Hold is signed off at every corner with 8 ps of uncertainty. SLVT cells are at
most 28% of the cells of each level. The flow maps to LVT and RVT cells only,
and the final tile has none. The constraints are in ``constraints/``, one file
per level and mode and a common part.

==========  ===================================================  ====================================
Mode        Case analysis                                        Clocks
==========  ===================================================  ====================================
``func``    ``scan_en`` = 0, ``test_mode`` = 0                   ``core_clk`` 1.0 GHz, ``reg_clk``
                                                                 200 MHz
``shift``   every scan flop's ``SE`` = 1, ``test_mode`` = 1,     both at 200 MHz
            both resets held inactive
``bist``    ``scan_en`` = 0, ``test_mode`` = 0, and at the tile  ``core_clk`` 1.0 GHz, ``reg_clk``
            ``bist_en`` = 1                                      200 MHz
==========  ===================================================  ====================================

In ``shift`` the scan flops' own enables are held, not the ``scan_en`` port,
because the port is also the test enable of every clock gate. Held at 1 it
would leave the gates with a constant enable, through which an OpenSTA-based
timer passes no edge, and the registers behind them would go untimed. Before
scan insertion, where no scan flop exists, the port itself is held.

The BIST select is a flop that a register write sets while the clock runs: the
select register in ``u_bist`` at the top, and the tile's edge flop behind
``bist_en``. No mode holds these flops, so the select of every macro input mux
is timed as a single-cycle path in every mode, with both the functional access
registers and the BIST broadcast behind it. The tile's ``bist`` mode holds
only the ``bist_en`` port at 1, as it stands through a run. At the top,
``func`` and ``bist`` therefore time the same paths. The
paths between ``reg_clk`` and ``core_clk`` in both directions are bounded to
one core cycle (1.0 ns) without clock latency, with their hold checks removed,
because the two clocks have no phase relation. In ``func`` and ``bist`` the
same bound applies to every path from each reset pin, and each reset's input
delay names its clock alone, without the tree's mean arrival, so that the tree
is not counted twice (``runs/mxe_cluster/02_reset_budget.rst``). Synthesis may
write the ``test_mode`` bypass of a reset synchronizer with a consensus term,
through which the raw reset keeps an arc that case analysis cannot cut. The
bypass is therefore built from kit cells in the RTL, an inverter and an AND-OR
that ``test_mode`` = 0 closes, and kept through repair.

Clock structure
~~~~~~~~~~~~~~~

``core_clk`` and ``reg_clk`` enter at the west edge, at the mouth of the
channel between the north and south tiles. The root buffer of the ``core_clk``
tree (``BUFx24``) is placed where that channel crosses the spine, at
(97.632, 125.28) um, and the tree builder balances the whole clock from the
port, the gated branch of the BIST controller included. Each tile's clock pin
sits at the middle of its spine-side edge (60.16 um up the tile), about 20 um
across and 65 um along the spine from the root. Two leaf buffers in the spine
drive the four tile pins, one level with each pair of tiles.

The tree of the top is balanced against the tiles' own insertion delay, which
the tile's timing view gives, so the tile clock pins see the clock about that
much earlier than the top's registers. Most of the top's registers sit in the
port units and stations at the spine's two ends. ``reg_clk`` has a tree of
seven buffers and clocks
only the ``reg_clk`` side of the control port, near the channel mouth. The
tile's tree is built from LVT buffers with a skew target of 30 ps.

================================================  ============================
Clock arrival at the slow corner, after the port  Value
================================================  ============================
Tile insertion delay, by the tile's timing view   145 to 201 ps
Tile clock pins                                   about 104 to 108 ps
Mean arrival at the top's registers               275 ps, 9.4 ps of skew
Mean arrival at each tile's registers             ``doc/port_budgets.rst``
================================================  ============================

The insertion delay is the early and late clock tree path, rising edge, by
input slew, of the tile's slow view that the top's sign-off run of release
1.0 read. The top's mean arrival and skew are those of that run
(``runs/mxe_cluster/08_outline_signoff.rst``). Seen from its own clock pin,
the tile's tree had a mean arrival of 178 ps with 14.2 ps of skew in the
tile's sign-off run (``runs/mxe_tile/06_outline_signoff.rst``). The mean
arrival at each tile's registers is measured by flat timing for each tile
instance and corner (``make port-budgets``), 282 to 286 ps at SS, and every
tile port budget counts from it. The tile clock pins are derived from it,
less the tile's own 178 ps. In the sign-off runs of release 1.1 the top's
mean arrival is 294 ps with 11.9 ps of skew, the tile's own 177 ps with
12.4 ps, and the mean arrival at each tile's registers 283 to 286 ps at SS
(``runs/release_1_1.rst``, ``doc/port_budgets.rst``).

Clock gates
~~~~~~~~~~~

A register group that holds its value for long spells of the workload is
clocked through its own ``mxe_clock_gate``. Each enable is the OR of every
load condition of the group and of the synchronized reset, and is taken from
registers through at most two levels of logic, because the gate sees the clock
earlier than the flops behind it. The test enable of every gate is
``scan_en``.

=================================================  =====  ==========================================================  ===========
Gate                                               Level  Enable                                                      Test enable
=================================================  =====  ==========================================================  ===========
``u_array_gate``                                   tile   reset, or a GEMM starting or running in the tile            ``scan_en``
``u_drain_gate``                                   tile   reset, a systolic pass ending (``last_stage`` bits 4 to     ``scan_en``
                                                          6), or its drain running (``drain_active``)
``u_result_gate``                                  tile   reset, or a tensor result loading (``result_load``)         ``scan_en``
``u_store_gate``                                   tile   reset, or a read word for a STORE loading (``st_load``)     ``scan_en``
``g_bank[*].u_bank_a.u_access_gate``               tile   reset, a GEMM issuing from the bank, or a LOAD beat for it  ``scan_en``
``g_bank[*].u_bank_b.u_access_gate``               tile   reset, a GEMM issuing from the bank, or a LOAD beat for it  ``scan_en``
``g_bank[*].u_bank_r.u_access_gate``               tile   reset, a drain running, or a STORE read of the bank         ``scan_en``
``g_bank[*].u_bank_*.u_read_gate``                 tile   reset, or a macro read at the last edge (``read_q``)        ``scan_en``
``g_bank[*].u_bank_*.u_macro_gate``                tile   reset, or an access of the macro, functional or BIST        ``scan_en``
                                                          (``macro_ce``)
``u_bist_gate``                                    top    reset, or a BIST run pending or running                     ``scan_en``
``u_dsp_in.u_data_gate``                           top    reset, or the port's ready offered at this edge             ``scan_en``
``u_noc_ld.u_data_gate``                           top    reset, or the port's ready offered at this edge             ``scan_en``
``u_dsp_out.u_data_gate``                          top    reset, or a tensor GEMM running                             ``scan_en``
``u_noc_st.u_data_gate``                           top    reset, or a STORE running                                   ``scan_en``
``u_down1_data_gate``                              top    reset, a command or tensor beat for any tile, or a BIST     ``scan_en``
                                                          run pending or running (``bist_run``)
``u_down1_lanes_gate``                             top    reset, or a LOAD beat taken at the port                     ``scan_en``
``g_side[*].u_down2_data_gate``                    top    reset, a command or tensor beat for a tile of the side in   ``scan_en``
                                                          the first stations, or a BIST run (``bist_run``)
``g_side[*].u_down2_lanes_gate``                   top    reset, or a LOAD beat in the first stations                 ``scan_en``
``g_return[*].u_up1_data_gate``                    top    reset, the tile's store or tensor result valid, or a BIST   ``scan_en``
                                                          run (``bist_run``)
``g_return[*].u_up2_data_gate``                    top    reset, the store valid of the first return station, or a    ``scan_en``
                                                          BIST run
``u_queue.u_decode_gate``                          top    reset, or a push in any of its three decode cycles          ``scan_en``
``u_queue.u_entry_gate``                           top    reset, a decoded push, or a shift toward the head           ``scan_en``
``u_store.u_fifo.g_entry[*].u_entry_gate``         top    reset, or a write into the entry                            ``scan_en``
``u_gemm.g_result[*].u_result_gate``               top    reset, or the tile's tensor result valid                    ``scan_en``
=================================================  =====  ==========================================================  ===========

The registers behind each gate are these:

=================================  ==============================================================================
Gate                               Registers
=================================  ==============================================================================
``u_array_gate``                   staging, and every register of ``u_array`` but the drain and its packer
``u_drain_gate``                   ``drain`` of every cell, ``hold0``, ``hold2`` and ``pair0`` in ``u_array``
``u_result_gate``                  ``tout_data``
``u_store_gate``                   ``st_data``
``u_access_gate``                  ``we_q``, ``addr_q`` and ``wd_q`` of the wrapper
``u_read_gate``                    ``rd`` of the wrapper
``u_macro_gate``                   none, it clocks the wrapper's SRAM macro
``u_bist_gate``                    the BIST controller
``u_data_gate``                    ``data_q`` of the port unit
station gates                      ``q`` of the station of the same name (without ``_gate``)
``u_queue.u_decode_gate``          the range fields, partial products, ``banks_q`` and ``command_ok_q``
``u_queue.u_entry_gate``           ``entry_cmd_q``, ``entry_banks_q``, ``head_cmd_q`` and ``head_banks_q``
``u_fifo`` entry gates             ``entry_q`` of one entry
``u_gemm`` result gates            ``entry_data_q`` of one tile
=================================  ==============================================================================

Every gated group may hold between loads because its reader looks at it only
when a valid beside it says so. The tile samples a station's command, tensor
beat, load lanes and BIST fields only with the valid bit that travels in the
control station of the same stage, and the valid bits and ``u_down1_reset``
and ``u_down2_reset`` stay on the free clock. The reset stations must see
every edge, or an idle spine would keep the tiles in reset. The return
stations carry the store words and tensor results with their valid bits, and
the fail bits, which ``u_bist`` samples only at the end of its drain while the
run is still active. A port unit's input register is read only when a beat is
taken, which needs the ready offered, and an output register only while its
valid is high. The wrappers' access registers reach the macro only behind a
registered chip enable, the read register only changes after a macro read, the
drain registers are written to the result banks only inside the drain window,
and the tile's output registers are valid only with ``st_valid`` and
``tout_valid``. The FIFO, the queue and the result buffers are read only where
their own valid flags say so.

The tile's input registers stay on the free clock. Their enables would come
from the tile's ports, late in the cycle for a gate whose clock is early, and
with the data stations gated their inputs hold while no valid arrives, so
they cost only their clock.

In the workload run of release 1.2 these groups held their value in most
cycles: 1,748 flops in each tile and 6,005 at the top. At about 1.2 uW for
each flop that holds with its clock running (0.8 uW at the flop and its share
of the clock buffers, at TT), the gates save about 1.3 mW in each tile and
6.8 mW at the top, 12 mW for the cluster (estimate, from the per-instance
power and the activity of release 1.2's sign-off run). The data stations and
port registers no longer pass the idle DSP and NoC pins on, which saves more
in the tiles' input registers and is not counted here. Synthesis gives
the tile 19,624 cells and 2,894.0 um2 of cell area without the macros,
against 20,121 cells and 2,963.5 um2 without the gates, and the top 14,936
cells and 2,633.0 um2 without the tiles, against 19,308 cells and
3,041.2 um2. The gates replace the load multiplexers of the FIFO, the result
buffers, the wrappers and the tile's output registers.

The synchronized reset is OR-ed into the enable of every functional clock
gate, so every gated flop sees edges during a reset and takes its synchronous
reset (DR-14). The test enable of each gate is ``scan_en``, so every chain
shifts whatever the functional enable.

Gated clock check
~~~~~~~~~~~~~~~~~

An open gate changes no output, so ``make check-clock-gating`` runs its own
bench (``scripts/clock_gating_tb.sv``) on the RTL in four states and counts
the edges of all 125 gated clocks, 22 in each tile and 37 in the top. Six of
each tile's gates are the ``u_macro_gate`` of its SRAM wrappers, which clock
the macros. The run is cut into windows. A gate must have at least one edge in
a window in which one of its load conditions from the table above holds, and
none in a window in which none holds. A gate held open, or opened by another
stream, another bank or another tile, therefore fails in the same way as one
that never opens. In reset and with ``scan_en`` at 1 every gate must pass
every edge.

=====================  ============================================  ===========================================================
Window                 What runs                                     Gates that must have edges
=====================  ============================================  ===========================================================
``reset``              both resets held                              every gate at every edge
``reset_release``      the first five edges after ``core_rst_n``     every tile gate at every edge, every top gate
                       rises, with no command
``idle``               register reads                                none
``bist``               a BIST run, from the start write to done      ``u_bist_gate``, the data stations toward the tiles, the
                                                                     return stations, and every bank's read and macro gates
``bist_operations``    from the second to the next-to-last           ``u_bist_gate``, the data stations toward the tiles and the
                       operation at ``u_tile_nw``                    return stations, at every edge
``bist_last_compare``  eight edges after the last operation          ``u_bist_gate`` and the return stations, at every edge
                       reaches the tiles
``queued``             a LOAD pushed while ``CTRL.hold`` is 1        the queue's two gates
``load_a0_b1``         that LOAD into A0 released, then a LOAD       the queue, ``u_noc_ld``, the data and lane stations, and
                       into B1                                       the access and macro gates of A0 and B1
``systolic_a1_b0``     a systolic GEMM from A1 and B0 into R1        the queue, the data stations, the array and drain gates,
                                                                     the access gates of A1, B0, R0 and R1, the read gates of
                                                                     A1 and B0, and the macro gates of A1, B0 and R1
``store_r1``           a STORE of 16 words from R1                   the queue, the data stations, ``u_noc_st``, the FIFO
                                                                     entries, the return stations, the tile's store gate, and
                                                                     the access, read and macro gates of R1
``load_a1_b0``         a LOAD into A1, then a LOAD into B0           as in ``load_a0_b1``, with A1 and B0
``systolic_a0_b1``     a systolic GEMM from A0 and B1 into R0        as in ``systolic_a1_b0``, with A0 and B1
``store_r0``           a STORE of 16 words from R0                   as in ``store_r1``, with R0
``gemm``               a tensor GEMM on ``u_tile_sw``                the queue, ``u_dsp_in``, ``u_dsp_out``, the first data
                                                                     station and the south second one, and the array gate,
                                                                     result gate, first return station and result buffer of
                                                                     ``u_tile_sw``
``gemm_nw_ne_se``      a tensor GEMM on the other three tiles        the same for those three tiles, on both sides
``scan``               ``scan_en`` held at 1                         every gate at every edge
=====================  ============================================  ===========================================================

Quiet windows of 300 cycles, in which no gate may have an edge, follow the
BIST run, the first LOAD, the first GEMM, the last STORE and the first tensor
GEMM. Each tile's reset input must be high four edges after the first edge
that samples ``core_rst_n`` high, two in the top's synchronizer and two in the
reset stations. Every BIST operation must reach each tile's port in March C-
order with ``bist_en`` at 1. The run carries a planted fault, a stuck bit 0 in
every read of B1 in each tile (``+sram_fault=g_bank[1].u_bank_b``), so
``BIST_CTRL`` must read done without pass and ``BIST_FAIL`` must read
0x208208.

The check also watches the ``clk`` pin and the ``ce_in`` of each of the 24
macros at every core edge, in every window, the BIST windows included, and
over the whole run from the ``reset`` window on (``whole_run``), which takes
in the edges between windows too. An access is a core edge at which
``ce_in`` is 1. It must reach the pin, or the window fails with the access
counted as lost. A pin edge that no access claims is an idle edge. The bench
predicts an idle edge at each core edge without an access at which the
wrapper's reset is low or ``scan_en`` is 1, since the gate then passes every
edge, and none elsewhere, since the gate opens only at the macro's own
accesses. A window fails when a macro's idle edges differ from that
prediction. Each window prints its macro pin edges, accesses and idle edges
beside the prediction, and the run ends with a table of all windows.
``make check-clock-gating`` on commit 2563d8e printed these, among others:

==================  ======  =========  ========  ==========  =========  ====
Window              Cycles  Pin edges  Accesses  Idle edges  Predicted  Lost
==================  ======  =========  ========  ==========  =========  ====
``reset``               30        720         0         720        720     0
``reset_release``        5        120         0         120        120     0
``idle``               394          0         0           0          0     0
``bist``             2,640     51,200    51,200           0          0     0
``load_a0_b1``         189         64        64           0          0     0
``systolic_a1_b0``     158        128       128           0          0     0
``store_r1``           118         64        64           0          0     0
``scan``                30        720         0         720        720     0
``whole_run``        6,158     53,368    51,712       1,656      1,656     0
==================  ======  =========  ========  ==========  =========  ====

The whole run has 96 idle edges more than its windows, four for each macro.
They fall between windows, one in reset before ``reset_release`` opens and
three with ``scan_en`` at 1 around the ``scan`` window, and each is
predicted.

``make check-clock-gating-bad`` plants each fault of ``tests/cases/clock_gate_*.sed``
into a copy of the RTL and must see the check fail with the line that the
case names. The cases hold a gate open or shut, open one on another side,
bank, stream or tile, drop, invert or hold the reset term of an enable, clock
a reset station through a gate, and freeze the BIST fields down or the fail
bits up during a run. Four of them spoil the macro gates, as "Directed
checks" lists.

Directed checks
~~~~~~~~~~~~~~~

Some faults change nothing that the sign-off bench can see from the ports.
``make check-directed`` runs its own bench (``scripts/directed_tb.sv``) on the
RTL in four states for three of them, and ``make check-directed-bad`` plants
each case of ``tests/cases/directed_*.sed`` and must see the line that the
case names.

The ``address_map`` run loads all 512 words of A and of B, each word holding
its own word address, tile and group, and checks every write at the pins of
the A and B macros. Word w of a bank must sit at macro address w modulo 256,
the address that BIST applies. A fault that changes the functional address
in the same way for writes and reads returns every word as written, and BIST
bypasses the functional address and writes one background to every word, so
neither reads nor ``+sram_march`` can see it. Only the pins show it.

The ``gemm_beside_load`` run holds the queue, pushes a systolic GEMM (K = 64,
two passes) from A0 and B0 into R0 and a LOAD of 16 words into A1, and then
releases the hold. The LOAD starts beside the GEMM, since their banks are
disjoint, so its command field reaches every tile's input while the GEMM
runs. Its bits [58:50] read as a K - 1 of 0. The GEMM must retire, and a
STORE of R0 must give the model's 32 result words in every tile. The run
fails on its own if the LOAD's field never reaches ``u_tile_nw`` during the
GEMM.

The ``bist_clear`` run sets one macro's fail bit by hand and then runs the
BIST. The run clears every fail bit at its start, so it must pass and leave
``BIST_FAIL`` at 0. A clear that never reaches the wrappers leaves the bit
set. The sign-off bench did not show that at six rows (survivor 32 below),
since each of its BIST runs follows a reset, which clears the bits too.

The survivors of the sign-off runs of release 1.5 are caught as follows. The
macro gate added one mutant site to the tile, so its numbers are those of
release 1.3 plus one, and the top's are unchanged.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Level
     - Case
     - First failing window
   * - ``addr_q[2]`` of B1's wrapper inverted (13)
     - tile
     - ``directed_b1_address_bit2``
     - ``address_map``, B1 writes word 256 at macro address 4
   * - ``array_busy`` set instead of cleared at the end of a GEMM (18)
     - tile
     - ``clock_gate_busy_kept``
     - ``after_systolic``, array gates running
   * - ``array_busy`` held at 1 in the array gate's enable (90)
     - tile
     - ``clock_gate_busy_in_enable``
     - ``idle``, array gates running
   * - Reset term of R0's macro gate held at 1, the gate open (94)
     - tile
     - ``clock_gate_macro_open``
     - ``idle``, 394 idle edges at each macro pin, predicted 0
   * - ``slot_last`` loaded from the command input except at a GEMM's start (95)
     - top
     - ``directed_slot_last_from_command``
     - ``gemm_beside_load``, the GEMM never retires
   * - Reset term of the first return stations' gates (20)
     - top
     - ``clock_gate_return_reset_dropped``, ``clock_gate_return_reset_inverted``, ``clock_gate_return_reset_high``
     - ``reset`` or ``idle``, ``g_return[0].u_up1_data_gate``
   * - ``bist_active`` held at 1 in the BIST gate's enable (104)
     - top
     - ``clock_gate_bist_enable_high``
     - ``idle``, ``u_bist_gate``
   * - Reset term of the drain gate (110)
     - top
     - ``clock_gate_drain_reset_dropped``, ``clock_gate_drain_reset_inverted``, ``clock_gate_drain_open``
     - ``reset`` or ``idle``, ``tile_nw.u_drain_gate``

The six-row derivative's sign-off runs of release 1.6 leave the same
survivors under other numbers (tile 14, 17, 90 and 94; top 20, 96 and 106),
and one more in the tile, which the full part's draw does not hold:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Level
     - Case
     - First failing window
   * - ``bist_clear_q`` stuck at 0, fail bits cleared by reset alone (32)
     - ``mxe_tile_r6``
     - ``directed_bist_clear_lost``
     - ``bist_clear``, ``BIST_CTRL`` reads done without pass

A case edits a source file, not one instance. The B1 case therefore inverts
the bit in every tile, at the wrapper's address input, which equals the
inverted output since ``addr_q`` feeds only the macro. The ``slot_last`` case
changes all four sequencers, while the survivor changes that of
``u_tile_nw`` alone. The reset terms are planted in each form that the
sign-off note allows.

A macro gate held open changes power alone, because the macro still sees its
chip enable at the same edges. The sign-off's mutant analysis may set such a
mutant aside, or it may survive the bench, as mutant 94 did in the tile's
sign-off of release 1.5. ``make
check-clock-gating`` catches it, and the other faults of the macro gates
below. Each case spoils the gate in every wrapper.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Case
     - First failing window
   * - Macro gate held open, enable tied to 1
     - ``clock_gate_macro_open``
     - ``idle``, 394 idle edges at each macro pin, predicted 0
   * - Reset term dropped from the macro gate's enable
     - ``clock_gate_macro_reset_dropped``
     - ``reset``, no idle edge at each macro pin, predicted 30
   * - Macro gate enabled by ``ce_q`` instead of ``macro_ce``
     - ``clock_gate_macro_functional_ce``
     - ``bist_operations``, every BIST access lost
   * - Test enable of the macro gate tied to 0
     - ``clock_gate_macro_test_enable_low``
     - ``scan``, no idle edge at each macro pin, predicted 30

The macro models' own lost-access check also reports each lost BIST access
of the ``ce_q`` case, one error line per access.

The test hooks of the macro models are checked in the same way. ``make
check-sram-hooks`` passes the bench runs that carry the hooks on the
unchanged RTL, and then plants at least one fault for each hook from
``tests/cases/sram_hook_*``: a March C- operation out of order, a BIST
address bit inverted at the tile, an access while BIST drains, a reset that
meets no write in the bank that ``+reset_busy`` names, an access in the quiet
window after the reset, from the tiles' late reset and from a chip enable
register that loses its reset, an unknown chip enable after the reset, a
stuck bit that the BIST must report, and a macro gate enabled one cycle late. Each run must print its hook's own line. ``make check-sram-hooks-netlist`` runs
the same faults with the tile's final netlist in place of its RTL, the late
gate planted in a copy of the netlist, and ``make check-sram-hooks-bad`` must
see an equivalent gate enable survive. The tile's run record "Planted faults
for the SRAM model hooks" gives the line that each fault drew at both levels.

Contract assertions
~~~~~~~~~~~~~~~~~~~

Two immediate assertions at the end of ``mxe_sequencer`` check the contract
between dispatch and each tile. Without them a breach shows only as wrong
data or a hung GEMM, far from its cause.

=================  ==========================================  ==============================================================
Assertion          Breach                                      Effect in the tile
=================  ==========================================  ==============================================================
``contract_gemm``  a GEMM strobe while ``array_busy`` is 1     the first GEMM's finish clears ``array_busy``, so the array clock gate can close under the second
``contract_tin``   a tensor beat while the tile takes none     the beat is dropped
=================  ==========================================  ==============================================================

Between the cluster's ``core_rst_n`` pin and the sequencer's ``rst_n`` stand
five flops without a reset on the free clock: the two of the synchronizer,
the two spine stations and the tile's own. From a random start they can show
made-up values for five edges, a 0 and then a 1 among them, while made-up
beats pass the stations. The assertions therefore act only from the first
edge after those five with ``rst_n`` at 0, a reset that the pin really
carried (``contract_edges`` and ``contract_armed``, which start at 0).
Synthesis drops the assertions and then the unread guard, so the tile
netlists are the same with and without them.

``make check-contracts`` runs every run of the sign-off bench in four states
from four random starts of the tiles, and each must pass with no failed
assertion. It starts the tiles alone at random, because the cluster's own
``lockstep_check`` in ``mxe_store_engine`` waits only for the synchronized
reset to read 1, which a random start of the whole cluster can make up at the
first edge. It then plants each case of ``tests/cases/contract_*.sed`` into a
copy of the sources. The ``tensor_real``, ``tensor_complex`` and ``modes`` runs
must pass with both assertions taken out of the copy, so the bench alone
misses the breach, and fail on the case's assertion with them in.

==============================  ===================================================================  =================
Case                            Breach                                                               Assertion
==============================  ===================================================================  =================
``contract_tin_outside_mask``   every tensor beat also reaches the tiles outside the GEMM's mask     ``contract_tin``
``contract_gemm_strobe_twice``  a tensor GEMM's strobe reaches the sequencer again at the next edge  ``contract_gemm``
==============================  ===================================================================  =================

``make check-contracts-bad`` must see the check refuse four inputs: a plant
that the bench sees by itself, a case that names the other assertion, the
guard on ``rst_n`` alone, which fails every run from random start 1 of the
tiles, and a guard armed by the first 0 on ``rst_n``, which fails every run
from random start 7 of the whole cluster. The tile's run record "Contract
assertions" gives what each case printed.

Resets
------

``doc/interface.rst`` ("Resets") gives what a reset of each domain alone looks
like at the ports. This section gives the mechanism behind it.

Each of ``core_rst_n`` and ``reg_rst_n`` passes a two-flop synchronizer in its
own domain, for assertion and release alike. Every other flop sees a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. A reset
must last at least four cycles of its clock with the clock running. With
``test_mode`` = 1 the synchronizers are bypassed, so the tester drives the
reset directly in scan test. The tiles get the synchronized core reset through
the two spine stations and their own input register, three edges after the
top, and treat it as synchronous. A command needs those stations and more,
so none can reach a tile that is still in reset.

Every ready and valid at a cluster port is gated by the synchronized reset of
its domain, after its last flop and before the pin. While the logic behind a
port is in reset the port shows neither ready nor valid, so no transfer
completes at such an edge. A beat offered in the first cycle after release
waits until a command takes it and is taken once (DR-6).

A reset of ``core_clk`` alone clears the queue, the engines, the BIST state and
``STATUS``, and keeps the scratchpad contents. The core side of the
control-port crossing sets a reset flag, which it keeps until the ``reg_clk``
side has acknowledged it with its request low. Meanwhile the ``reg_clk`` side
starts no access. A read that the core had already executed ends with
``reg_ack`` and the read data or zero data, depending on the phase, because
the acknowledge and the flag pass separate synchronizers and the port tests
the flag first. A write that the core had executed is undone by the reset. An
access that the core never saw either ends with zero data and no effect or,
if the flag meets it within a cycle of its request, is sent again once the
flag has cleared and completes once (DR-13).

A reset of ``reg_clk`` alone idles the ``reg_clk`` side of the control port and
holds ``reg_ack`` at 0. The core domain keeps running its commands.

Port budgets
------------

The outside share is the part of the cycle that the SoC uses, set as the
external delay against the mean clock arrival at the cluster's registers.
The inside share is left for the path from the pin to the first flop, or from
the last flop to the pin.

====================  ==========  ============  ============  ==============
Interface             Period      Outside       Inside        Modes
====================  ==========  ============  ============  ==============
``dsp_*``             1.0 ns      650 ps        350 ps        func, bist
``noc_*``             1.0 ns      450 ps        550 ps        func, bist
``reg_*``             5.0 ns      2.5 ns        2.5 ns        all
``scan_*``            5.0 ns      2.5 ns        2.5 ns        shift
====================  ==========  ============  ============  ==============

Of the 350 ps inside the DSP port, 30 ps go to uncertainty and some 40 ps to
setup, so the DSP port flops sit at the spine's north end, just outside the
first station.

``dsp_out_ready`` and ``noc_st_ready`` cannot go to one flop. The beat leaves
and the next one loads into the output register at the same edge, so each
ready fans out through one gate and a buffer tree to every enable of its
output stage (DR-8). These paths are reported as their own group
(``stream_ready``) in the constraints.

==================  ==============  ================================
Input               Enables         Time for the tree (estimate)
==================  ==============  ================================
``dsp_out_ready``   129             about 280 ps
``noc_st_ready``    257             about 480 ps
==================  ==============  ================================

The enables are the output register's data and valid flops. The time is the
inside share less 30 ps of uncertainty and about 40 ps of setup. The top's
sign-off run times these paths with the rest, and its least setup slack is
on ``dsp_out_ready`` into the DSP output register: +65.2 ps at SS in release
1.0 (``runs/mxe_cluster/08_outline_signoff.rst``) and +37.9 ps in release 1.1
(``runs/release_1_1.rst``).

Tile ports
~~~~~~~~~~

Every tile input but ``scan_en`` is registered at the tile edge and every
tile output comes from a register, so each tile port lies on a flop-to-flop
path to or from a spine station. The tile's constraints and its sign-off
configuration (``signoff/mxe_tile.toml``) give the spine 60% of the period on
every station port, from its station flop to the tile pin and back, and the
tile the remaining 40%. The scan inputs come from the cluster's own ports
with no station between, and give the spine 70%. Every share counts from the
tile's clock edge, the mean clock arrival at its registers.

================  ==========  ===============  =============  ==================
Mode              Period      Spine (outside)  Tile (inside)  Minimum outside
================  ==========  ===============  =============  ==================
func, bist        1.0 ns      600 ps           400 ps         inputs 25 ps,
                                                              outputs held 30 ps
shift, scan       5.0 ns      3.5 ns (70%)     1.5 ns         0
inputs
shift, scan       5.0 ns      3.0 ns           2.0 ns         0
outputs
================  ==========  ===============  =============  ==================

A station input changes no earlier than 25 ps after the tile's edge, and a
station output holds its old value until 30 ps after the edge, so the spine
may capture it as late as that. The scan ports keep a minimum of 0.

The scan inputs act only in shift. In func and bist, which hold ``scan_en``
at 0, their setup is cut and their hold is kept. Each scan input reaches only
SI pins of scan flops, through buffers and inverters, and with ``scan_en`` at
0 these flops take their D pins, so no scan input value is captured in these
modes. ``make check-scan-inputs`` proves this on the tile's netlist
from the Liberty functions of its cells. The timing views keep the setup arcs
of the scan inputs, because the top times its own scan paths into the tile
pins in func as well.

The tile's share is fixed by its structure. Behind every pin there is an
input buffer, the hold buffers that the minimum input delay calls for, and a
port register. The hold buffers make up most of it. At the fast corner they
must cover the register's hold time, the 8 ps of hold uncertainty, the
flow's hold margin of 10 ps and any lateness of the register's clock against
the tile's edge, some 70 ps in all, and the same buffers take about 2.4 times
as long at the slow corner. The spine's share holds everything that depends
on the floorplan. The station's clock may arrive later than the tile's edge,
since one tree feeds the top's registers directly and the tiles' registers
through the tiles' own trees. The second station of each side drives the pins
of a north and a south tile, spread along 121 um of tile edge. The split gives
the tile what its structure needs with margin and the spine the rest.

The minimum input delay of 25 ps on the station inputs is taken from the
least delay from a station's clock pin to a tile pin in the routed cluster at
FF, 39 ps (``runs/mxe_tile/05_hold_buffers.rst``), less a margin. The 30 ps
that the tile holds its station outputs is what its output registers give
with their clock to output and the output buffer at FF: on the first layout
of release 1.1, with 20 ps held, the tile's hold check on its outputs kept
19.3 ps of slack at FF, so the outputs could be held for 39.3 ps, and 30 ps
leaves the tile's flow about its hold margin of 10 ps. The 70% on the scan
inputs follows from the cluster's scan ports, which take half the shift
period outside the cluster, and the wire and
buffers of the enable's tree across the top, which took 0.54 to 0.81 ns
from the port's budget to the tiles' ``scan_en`` pins at SS on the first
layout of release 1.1, past the 0.5 ns that 60% would leave; the tile's own
enable tree and first scan flops used all but 464.6 ps of its 1.5 ns in the
tile's shift sign-off at SS.

Release 1.0 met these minimums only through the tile's real timing: the top
timed the tile pins through the tile's timing view, whose arcs carry the
tile's actual clock to output and input hold, so a tile changed within its
budgets could break the top. Since release 1.1 the top's ECO also times every
station pin of every tile against the budgets and repairs hold on the spine's
side. Since release 1.3 it does so through a budget model of the tile, which
``make budget-model`` writes for each corner and the ECO reads in place of
the tile's timing views (``scripts/budget_model.py``,
``flow/mxe_cluster/budget_model.tcl``). Each station pin keeps the view's
capacitance and output slew, and its arc from ``core_clk`` holds the budget:

=====================  =============================================
Arc                    Value
=====================  =============================================
Output, early          insertion + 30 ps hold + 8 ps
Output, late           insertion + 400 ps tile share - 30 ps
Input, hold            insertion + 25 ps minimum - 8 ps
Input, setup           400 ps tile share - 30 ps - insertion
=====================  =============================================

The insertion delay is the mean clock arrival at the tile's registers from
its clock pin, by clock slew, measured on the tile's final layout in a session
of one corner, 163.1 ps at SS and 97.0 ps at FF at the slew that the top
gives. The 8 ps and 30 ps give back the top's clock uncertainty, which the
tile's own analysis already subtracts from its share.
``constraints/mxe_cluster_budgets.sdc`` keeps the 5% derate off the model's
arcs, since the tile's analysis covers the variation of its own tree and the
shares are fixed figures.

Every budget check now launches or captures at a tile's clock pin, so launch
and capture share the top's tree down to their branch point and the timer
removes the common path pessimism. Release 1.1 referenced the budgets to a
top register, whose clock path the timer did not credit. On its routed top the
reference register's early clock and a north return station's late clock lay
47.2 ps apart at SS, on the check from ``u_tile_nw/tout_data[38]`` to
``g_return[0].u_up1_data.q[36]``, which missed by 25.1 ps. Through the model
the same check misses by 7.9 ps. The tile pins branch off at the second root
buffer, which gives 10.7 ps of credit at SS and 6.5 ps at FF on every budget
hold check, and the tile's own edge lies 6.4 ps later than the reference
register's early clock. The ECO now spends 492 hold buffers where it spent
1,380, and the top holds 1,118 in all against 2,006
(``runs/mxe_cluster/10_budget_common_path.rst``). ``make check-budget-model``
holds every arc of the model to the tile's edge and every budget hold check to
its credit. The tree and route steps do not read the budgets: an earlier try
that read them there, before the wires were extracted, inserted 6,457 hold
buffers. Sign-off times the tile pins through the views, as before, and
``make port-budgets`` measures every interface against the budgets with flat
timing.

The slowest input path at the slow corner shows both shares. On the previous
outline it ran from a second station to a tensor input register of
``u_tile_se``:

=================================================  ===========  =============
Part                                               Budget (ps)  Measured (ps)
=================================================  ===========  =============
Spine: station clock after the tile's edge                      39
Spine: station flop, clock to output and inverter               103
Spine: four repeaters and wire to the tile pin                  253
Spine, total                                       600          395
Tile: input buffer, six hold buffers and wire                   193
Tile: register setup                                            18
Tile: setup uncertainty                                         30
Tile: register clock early, net of reconvergence                15
Tile, total                                        400          256
=================================================  ===========  =============

These figures are from flat timing on the netlists and parasitics of the
previous outline's tile and top, and were not taken apart again on the final
layouts. The final margin of every interface is in the tile port budget
tables of the integration notes ("Tile port budgets"). On the previous
outline the slowest output path, from a tensor result register of the same
tile, reached its pin 154 ps after the tile's edge and needed 307 ps in the
spine. A 50/50 split would still
have fitted these paths, but the spine's part was not known before the
floorplan, and it grows with the wire while the tile's part does not.

``make port-budgets`` measures every interface of every tile instance against
these budgets with flat timing, at SS for setup and FF for hold, writes
``doc/port_budgets.rst``, which the integration notes include, and fails when
any margin is negative. An input that arrives earlier than its minimum delay
after the tile's edge, or an output that the spine needs held past the
tile's 30 ps, breaks the budget's minimum. On the layouts of release 1.1
every margin is 0 or more. The least setup margin is +190.5 ps, on the
``tin_`` inputs of ``u_tile_se``, and the least hold margin +15.7 ps, on the
``op_`` and ``tin_`` inputs of ``u_tile_ne``, which arrive 40.7 ps after the
tile's edge against the 25 ps minimum. The spine needs no tile output held
past the edge; the budget allows 30 ps.
``make port-budgets-bad`` shows the check failing, once on a mode whose tile
interface is cut and once on timing with the top's cells sped up by an early
derate of 20% (``tests/cases/port_budgets_fast_spine.sdc``), which brings the
station inputs under their 25 ps.

Placing a tile elsewhere
~~~~~~~~~~~~~~~~~~~~~~~~

The tile's abstract and timing views hold wherever the tile is placed, as long
as its clock pin is fed from a tree balanced to the tile's insertion delay. What
changes with the place is the spine's share. To re-budget a tile placed
elsewhere:

1. Time the new top flat with the tile's netlist and parasitics, as
   ``scripts/port_budgets.tcl`` does for this top, or with the tile's timing
   views. For every interface the latest input arrival must stay within
   600 ps of the tile's edge, the earliest output required time must stay at
   or after 400 ps, and at FF no input may arrive before the edge.
2. Where an input path runs long, place its station nearer to the tile pins
   first, since the station's clock to output and the wire make up most of
   the share.
3. Where the wire alone exceeds the share, add a station in that direction.
   Every station adds a cycle of latency to the interfaces that pass it, and
   the RTL's ``STATIONS`` count in the load engine, the store engine and the
   BIST controller must follow it. The store FIFO then grows by one entry a
   station, the BIST run by one cycle a station, and the tensor latency, 14
   cycles against 18, keeps room for one station more each way.
4. Only if neither fits, change the split itself: the 0.6 of the period in the
   tile's constraints (``mxe_tile_common.sdc``) and the port percentages in
   its sign-off configuration together, and harden the tile again, since its
   hold buffers and port register placement follow the budget.

SRAM path budget
~~~~~~~~~~~~~~~~

Every functional SRAM path must keep at least 60 ps of setup slack in
``func``. The macros have a typical view only, so their arcs carry a 10%
derate.

=============================================  ==============================
Item                                           Value
=============================================  ==============================
Read access, typical view                      218 ps
Read access with the 10% derate                240 ps
Input setup at the macro, with the derate      55 ps
Read-data register                             next to the macro, before any
                                               bank select
BIST compare                                   one cycle after the read-data
                                               register
Setup slack required                           60 ps on every functional
                                               SRAM path
=============================================  ==============================

The read path carries the macro's 240 ps, the short wire to the register and
its setup. The input path runs from the access register through the BIST mux
and the hold buffers that the macro pins need (about 50 ps of hold at every
corner). Since the BIST select is timed in every mode, the select of each
macro input mux is a single-cycle path from the tile's select flop as well.
All of these fit in 1 ns. On the final tile of release 1.1 the least setup
slack of a functional SRAM path at the slow corner is 351.2 ps
(``make check-sram-slack CHECK_STAGE=final`` on the layout and the SS
parasitics of its sign-off run, estimate), against 256.6 ps into R1 in
release 1.0 (``runs/mxe_tile/06_outline_signoff.rst``). The previous outline
gave 584.0 ps with the select still held by case analysis
(``runs/make_signoff.rst``). All rest on the macros' typical view.

Speed grades
------------

The block has two speed grades, 1.0 GHz and 1.1 GHz (909 ps), with one RTL
and one layout of each level. The flow closes both levels on the 1.1 GHz
constraints, and sign-off reads both grades on the same layouts: the 1.0 GHz
grade with ``signoff/mxe_tile.toml`` and ``signoff/mxe_cluster.toml``, the
1.1 GHz grade with ``signoff/mxe_tile_1100.toml`` and
``signoff/mxe_cluster_1100.toml``. Each grade's constraints are those of the
other but for the core period. A mode file takes it from ``grade_period``,
1000 ps unless a grade's file has set it, and the 1.1 GHz files
(``constraints/LEVEL_1100_MODE.sdc``) set 909 ps and read the 1.0 GHz ones.
Shift stays at 200 MHz in both grades, and ``reg_clk`` stays at 200 MHz.
The timing views of the tile hold no period, so both grades share them, and
the hand-off gives one set of layout views with an SDC set for each grade.
The design descriptions (``designs/mxe_tile.json``,
``designs/mxe_cluster.json``) name the 1.1 GHz functional constraints as the
flow's, since the flow closes on them. Sign-off takes them as its timing mode
only where a configuration lists no modes, and each configuration lists the
modes of its own grade, so every run is timed against its own period. The
1.0 GHz runs note that their main mode does not list the flow's constraints.

A budget scales with the period where it is a share of the cycle, and stays
in ps where it stands for a delay of a cell or a margin:

=============================================  ==============  ==============  =========
Budget                                         1.0 GHz         1.1 GHz         Kind
=============================================  ==============  ==============  =========
Core period, ``func`` and ``bist``             1000 ps         909 ps
Tile station ports, spine (60%)                600 ps          545.4 ps        share
Tile station ports, tile (40%)                 400 ps          363.6 ps        share
Tile scan inputs, spine (70%)                  700 ps          636.3 ps        share
Top test controls and scan ports in ``func``   500 ps          454.5 ps        share
Bounds on crossings and asynchronous resets    1000 ps         909 ps          share
DSP port outside                               650 ps          650 ps          absolute
DSP port inside                                350 ps          259 ps
NoC port outside                               450 ps          450 ps          absolute
NoC port inside                                550 ps          459 ps
Control port, outside of 5 ns                  2.5 ns          2.5 ns          absolute
Tile station inputs, minimum delay             25 ps           25 ps           ps
Tile station outputs, held after the edge      30 ps           30 ps           ps
Setup and hold uncertainty                     30 ps, 8 ps     30 ps, 8 ps     ps
SRAM path setup slack required                 60 ps           60 ps           ps
=============================================  ==============  ==============  =========

The 25 ps minimum is the station flop's clock to output at FF less a margin,
and the 30 ps hold is what a tile output register gives at FF, so neither
changes with the clock. The flow's hold margins (``hold_margin`` and the ECO's
in ``flow/LEVEL/setup.tcl``) stay in ps for the same reason. In the tile's 1.1 GHz sign-off configuration the
25 ps read 2.75% of the period. The DSP and NoC figures are the SoC's own
and do not scale, so the DSP port keeps 259 ps inside the cluster in both
directions, and the 1.1 GHz grade takes its whole 91 ps from the inside share.
The tile's budget model, which the top's ECO reads, carries the 1.1 GHz
shares (``constraints/mxe_tile_1100_views.sdc``), so the top is repaired
against the tighter grade. ``make port-budgets`` reads both grades, and
every margin must be 0 or more in both.

Paths at the faster grade
~~~~~~~~~~~~~~~~~~~~~~~~~

A path keeps its data delay and loses 91 ps at 909 ps, so every path under
+101 ps of setup at SS in the sign-off runs of release 1.3 misses the
1.1 GHz grade's +10 ps target, unless its budget is a share of the period.
These are all such paths of release 1.3, in every mode. ``bist`` gives the
same paths as ``func``, and ``shift`` has none. The last column gives the
slack of the same ends timed with the 1.1 GHz constraints on the layouts and
parasitics of those sign-off runs, and for the scan inputs, whose budget
shrinks with the period, the slack that this leaves.

=========================================================  =====  ======  ===========  ===========
Path class, start to end                                   Level  Ends    1.0 GHz      At 909 ps
=========================================================  =====  ======  ===========  ===========
``u_array.negate_row``, ``a_east``, ``b_south`` into       tile   90      +37.2 ps     -53.8 ps
``product`` (multiplier stage)
``u_array.tensor_row``, ``flags_product`` into ``drain``   tile   91      +51.8 ps     -39.2 ps
(accumulate and drain)
``u_array.tensor_row`` into ``sum`` (accumulate)           tile   24      +67.9 ps     -23.1 ps
``scan_in`` into the port flops' scan inputs               tile   3       +92.0 ps     +65 ps
``dsp_out_ready`` into ``u_gemm.entry_valid_q``,           top    105     +54.6 ps     -36.4 ps
``pending_q`` and the DSP output register
``scan_in`` into the tiles' ``scan_in`` pins               top    9       +68.4 ps     +23 ps
``u_queue.r_linear_q`` into ``u_queue.banks_q``            top    2       +90.1 ps     -0.9 ps
``u_dsp_out.data_q`` to ``dsp_out_data``                   top    18      +90.2 ps     -0.8 ps
``u_queue.k_m1_q`` into ``a_low_q``, ``b_low_q``           top    2       +98.4 ps     +7.4 ps
``noc_st_ready`` into the store FIFO's read pointer        top    1       +100.3 ps    +9.3 ps
=========================================================  =====  ======  ===========  ===========

The planned fix of each class:

* Multiplier stage. Its data path at SS was about 890 ps, and its adders
  were built for 1 ns, with a long carry chain of full adders. Synthesis for
  909 ps builds them wider. Should that not suffice, the negation behind
  the product can go into the product's adder tree, as ``(~a)*b + b``.
* Accumulate and drain. The adders of the accumulate stage were built for
  1 ns. Synthesis at 909 ps builds them wider, with no RTL change.
* Stream ready. The port's 650 ps leave 259 ps for the input buffer, the
  ready's tree to some 105 flops, one select and the setup. Synthesis had
  merged the GEMM engine's four-way result select into the output register's
  hold select, which put the ready four gates deep. The output stage
  ``mxe_stream_out`` is kept as a module in synthesis, so the ready passes
  one select before each flop.
* Queue decode and DSP output data. These are within a few ps of the grade on
  a layout closed at 1 ns. The flow closes them at 909 ps by placement and
  sizing; the output path is the output register, its driver and the wire to
  the north pins.
* Scan inputs. Their budgets are shares of the period (70% in the tile and
  half the period at the top), so they lose only 27 ps and 45 ps. No fix.

The other path kinds keep more than 101 ps at 1 GHz. The functional SRAM
paths kept 321.3 ps in release 1.3 and keep about 230 ps at 909 ps, against
the 60 ps required. The clock gates' enables are timed at the gate's clock
pin, which lies ahead of its registers' clock by the gated tree, and kept
+175.5 ps in the tile (reset into a bank's access gate) and +191.1 ps at the
top (reset into ``u_noc_st.u_data_gate``). The crossings between
``reg_clk`` and ``core_clk`` are bounded to one core period and kept
+724.5 ps at 1 GHz (``u_ctrl_port.hold_wdata_q`` into
``u_ctrl_core.wdata_q``), so about +633 ps at 909 ps. Moving a clock gate's enable
onto a late path costs the gated tree's depth and the gate's setup, about
200 ps at the top, so no late signal goes into a gate.

No pipeline stage is added, so the latency tables, the store FIFO's round
trip and the tensor latency of 14 cycles stay as above. The grade allows the
SLVT cells of the kit on at most 28% of the cells of each level. The flow
uses LVT and RVT, and SLVT only where a path misses after these fixes.

In release 1.4 every class above met the grade without SLVT cells and
without an RTL change. The sign-off runs of both grades on the same layouts
read +29.5 ps and +25.2 ps of setup at SS at 1.1 GHz in the tile and at the
top, on the accumulate stage into the drain registers and on the DSP port's
paths, and +101.8 ps and +89.3 ps at 1.0 GHz; hold at FF is +8.8 ps and
+7.1 ps at both grades (``runs/release_1_4.rst``). The functional SRAM
paths keep 203.5 ps at 909 ps on the flow's parasitics (estimate).

Floorplan
---------

Tile outline
~~~~~~~~~~~~

Utilization, as this specification uses it, is the standard-cell area, taps
included, over the core area less the macros. The floorplan targets 54%.
The sign-off command's ``utilisation_pct`` counts the macros in both terms and
reads higher. The run records give both (DR-10).

================================  ==============  =====  ==========
Macro                             Size (um)       Count  Area (um2)
================================  ==============  =====  ==========
``fakeram_256x64``                16.72 x 42.0    2      1,404.5
``fakeram7_256x32``               8.36 x 42.0     2      702.2
``fakeram7_128x64``               16.72 x 21.6    2      722.3
Macros                                            6      2,829.0
================================  ==============  =====  ==========

The floorplan script (``flow/mxe_tile/floorplan.tcl``) derives the outline from
the synthesized netlist. The aspect ratio sets the width, and the area at the
target utilization sets the height on that width, so the utilization stays at
its target once the outline is snapped to its grids. The core margin is
0.54 um on each side.

=====================================================  ============
Step                                                   Value
=====================================================  ============
Synthesized cell area                                  2,963.5 um2
Grown by 1.15 for scan, clock tree and repair          3,408.0 um2
Divided by the utilization of 0.54, plus the macros    9,140.2 um2
Core width at an aspect of 1.6, sqrt(9,140.2 / 1.6)    75.58 um
Die width, 75.58 + 1.08 snapped up to 45 x 1.728       77.76 um
Core height for the area, 9,140.2 / 76.68              119.20 um
Die height, 119.20 + 1.08 snapped up to 14 x 8.64      120.96 um
Height the macro stack needs (below)                   117.48 um
=====================================================  ============

The width of 1.728 um steps is a whole number of sites (0.054 um) and of M5
and M7 tracks (0.048 and 0.064 um), so the mirrored copy lands on the same
tracks. A height step of 8.64 um is 32 rows (0.27 um), 180 M4 tracks
(0.048 um) and 135 M6 tracks (0.064 um), so a tile placed at any multiple of
8.64 um in the top sits on the top's rows and on its M4 and M6 tracks at once.
The 4.32 um step used before gave no whole number of M6 tracks. The outline is
1:1.56, near the planned 1:1.6, and the planned utilization after growth is
53.6%.

The macro stack holds, in each column, a result bank (21.6 um), an A bank and
a B bank (42.0 um each), 105.6 um of macros with two halos of 1.08 um between
each pair, 109.92 um in all. Below and above it the stack needs a halo, a
channel mouth of at least 2.16 um and the core margin, 117.48 um in all, which
the height of 120.96 um holds. The stack is centred in the core and rounded to
the 2.16 um macro grid, from 6.48 to 116.40 um. That leaves a mouth of 2.94 um
at the north end (120.42 - 116.40 - 1.08) and 4.86 um at the south end, of
which the planned 4.32 um is kept free.

========================================  ============================  ====================================
Figure                                    Value                         Run
========================================  ============================  ====================================
Die                                       77.76 x 120.96 um             ``make floorplan-tile``
                                                                        (``reports/floorplan.rpt``)
Core                                      76.68 x 119.88 um             ``make floorplan-tile``
Utilization, this specification, placed   54.5% (3,470 um2 of cells,    ``make check-floorplan`` on the
                                          spares included, on 6,363     placed layout that was signed off
                                          um2)
Utilization, this specification, final    56.6% (3,599 um2 of cells     final DEF that was signed off
                                          on 6,363 um2)
``utilisation_pct``, sign-off             69.9%                         tile's sign-off run
========================================  ============================  ====================================

The layout that was signed off is that of release 1.1
(``runs/release_1_1.rst``), whose tile sign-off ran the floorplan check on it
as the clean case of its faults. The final figure counts the cells, spares
and taps of the final DEF. Release 1.0 gave 54.2% placed and 55.8% final
without spares (``runs/mxe_tile/06_outline_signoff.rst``).

``make check-floorplan`` holds the placed figure within one point of 54%. The
final figure lies above the target because routing and the ECO add hold
buffers after placement.

The macros form a band along the long edge away from the spine, in two columns
that face each other across an 8.64 um SRAM interface channel. The macros'
pins are all on one edge (M4), so the outer column is placed MY and the inner
column R0, and every macro pin faces the channel where its wrapper's registers
sit. Each column holds, from north to south, a B bank, an A bank and a result
bank. The band is 42.1 x 109.9 um with the halos between the macros, and a
hard halo of 1.08 um keeps cells off every macro edge. The channel mouths at
the band's two ends are soft blockages, kept free of cells for the routes into
the channel. The PE array, the sequencer and the port registers fill the rest,
between the band and the spine edge.

The placer lays the array's rows as north-south stripes beside the band, row 0
next to the macros and the last row next to the spine, so every row faces the
whole band. The order of the banks therefore matters only for the distance to
the rows and the pins. The A word feeds every row, so the A banks serve best in
the middle of the band, and the result banks sit at the south end next to the
``st_`` and ``tout_`` pins. Of three orders taken through routing, this one
needed 6.7% less wire than the orders with the result banks next to the B
banks, and every order kept more than 530 ps of slack on its SRAM paths
(``runs/mxe_tile/02_macro_order.rst``, on the previous outline).

Cluster outline
~~~~~~~~~~~~~~~

The floorplan script of the top (``flow/mxe_cluster/floorplan.tcl``) derives
the outline from the tile's abstract, a spine of 40 um rounded to the 1.728 um
grid and the channel limit of 10 um snapped down to the 4.32 um grid. The
tiles touch the west and east edges.

================================================  =====================
Part                                              Size (um)
================================================  =====================
Spine, 23 x 1.728                                 39.744
Channel                                           8.64
Width, 2 x 77.76 + 39.744                         195.264
Height, 2 x 120.96 + 8.64                         250.56
================================================  =====================

These are the figures of ``make floorplan-cluster`` (``reports/floorplan.rpt``).
The spine's width is set by the pins at its two ends and the buses along it.
The channel between the north and south tile of each side carries the west
pins in to the spine (DR-9). A channel of 4.32 um would leave too few tracks
for the west pins, and one of 12.96 um would break the 10 um limit.

A north tile stands at y = 129.6 um, which is 15 steps of 8.64 um and 2,025 M6
pitches, so its M6 pins lie on the die's own M6 tracks. The floorplan step
still adds a second M6 track pattern, because the remainder that it computes,
fmod(129.6, 0.064), comes out in floating point as 0.06399... um instead of 0.
The second pattern then starts exactly one pitch above the first and repeats
its tracks from the second on.

Spine stations
~~~~~~~~~~~~~~

Every bus that crosses the spine passes one or two stations, each a register
a cycle, so a station belongs anywhere between the place its data come from
and the places they go to. Along the spine (y, from the NoC edge at 0 to the
DSP edge at 250.56 um) the data flow is:

=================  ===============================  ==============================  =====================
Station group      From                             To                              Bits
=================  ===============================  ==============================  =====================
``u_dsp_in``       DSP pins, north edge             GEMM engine                     128 data, valid
``u_down1_data``,  GEMM engine, dispatch, BIST      both second stations            202
``u_down1_ctrl``
``u_noc_ld``       NoC pins, south edge             ``u_down1_lanes``               256 data, valid
``u_down1_lanes``  ``u_noc_ld``                     both second stations            256, 128 to each side
``g_side[0]``      both first stations              north tiles' inputs, y 190-250  340
``g_side[1]``      both first stations              south tiles' inputs, y 62-120   340
``g_return[0,1]``  north tiles' outputs, y 131-189  GEMM engine (``tout``), second  150 a tile
first stations                                      return station (``st``, BIST)
``g_return[2,3]``  south tiles' outputs, y 1-59     the same                        150 a tile
first stations
second return      first return stations            store engine, BIST controller   54 a tile
stations
``u_dsp_out``      GEMM engine                      DSP pins, north edge            128
``u_noc_st``       store engine                     NoC pins, south edge            256
=================  ===============================  ==============================  =====================

A station that lies between its source and its destinations adds no wire:
each bit runs the same distance along the spine wherever the station sits on
that stretch, and only the split of the distance between the two cycles
moves. The period split decides how far the split may go. A tile port gives
the spine 600 ps from station to pin and back; the DSP and NoC ports leave
350 ps and 550 ps inside the cluster; a station to station hop has the whole
cycle less 30 ps of uncertainty and the flop's setup and clock to output,
some 830 ps. In the free placement every hop fits in its share at SS with
the top's setup slack to spare. The first station of a port input has a second bound: on the
short wire of a station next to the port, the input's minimum delay of 0
against the mean clock arrival needs hold buffers, since the station's clock
is timed late by the on-chip variation of its 300 ps tree and the port's
reference register early, 47.2 ps apart at SS on the routed top of release
1.1 ("Tile ports", above).

``make check-floorplan-cluster`` holds each group to its stretch: its mean
place must lie between the mean places of its sources and its destinations
(the tile pins' mean place where it drives or takes tile pins, the die edge
for a port) within 10 um. The first return stations of the south tiles are
split by destination, since their store and BIST bits (``q[149:102]``,
``q[5:0]``) go south and their tensor result bits (``q[101:6]``) go north to
the GEMM engine. The check fails on a layout whose south second stations were
moved to the north end (``tests/cases/floorplan_cluster_bad.tcl``).

The free placement keeps every group on its stretch (the check's figures for
the release layout are in ``runs/mxe_cluster/09_spine_stations.rst``). The
three groups of release 1.0 that lay away from their pins were on their
stretch too: the south second stations between the first stations (185 um)
and the south tiles' inputs (89 um), the first NoC load station between the
NoC pins and ``u_down1_lanes``, and the south tiles' first return stations
split by destination already, their store bits at 35 um and their result
bits at 168 um, next to the GEMM engine.

The floorplan script can hold any group in a band across the spine
(``station_groups`` in ``flow/mxe_cluster/setup.tcl``), at the mean place of
the tile pins that it drives or takes, at a port edge, or at a fraction of the
way between two other groups. The placer closes such a band to every cell
outside its groups, the unnamed gates of the flat netlist among them, so the
spine's other logic and each station's own inverters and muxes must sit
around the bands. Three settings were taken through routing on the same tile
(``runs/mxe_cluster/09_spine_stations.rst``): every group in a band at its
derived place, the three groups above in bands at their pins, and the south
second stations alone. Each cost wire, repeaters, hold buffers and setup
slack against the free placement, so the release holds no group in a band,
and the check holds every group to its stretch.

Spine width
~~~~~~~~~~~

The spine is 39.744 um wide (23 steps of 1.728 um). Three things set how
narrow it could be, measured on the release layout
(``scripts/spine_figures.py`` on the top's final DEF,
``runs/mxe_cluster/09_spine_stations.rst``):

=================================  ===========================================  ===============
Need                               Measured                                     Width it sets
=================================  ===========================================  ===============
NoC pins at the south edge, 516    324 on M5 and 192 on M7, one a track where   about 20 um
on M5 and M7 between the straps    they are densest
Buses along the spine              at most 886 vertical wires cross a line      about 14 um at
                                   across the spine (y = 62.6 um), of 2,553     full use, 28 um
                                   M3, M5 and M7 tracks                         at half
Cells of the top                   4,173 um2 with the taps' 70 um2 on           about 30 um at
                                   10,851 um2 of rows, 39.1%                    50% of the rows
=================================  ===========================================  ===============

By these figures the spine could be about 31 um wide, 18 steps, which would
take 2,165 um2 (4.4%) off the die. A trial with ``spine_width`` set to 31.1
in ``flow/mxe_cluster/setup.tcl``, on the tile of the first 1.1 layout,
placed and routed globally with about the same congestion as the 39.744 um
spine (132 congestion markers against 127), but detailed routing left 78
spacing violations on M6 along the east tiles' spine edge after eight
rounds, where the top's wires meet the tiles' M6 pins. The die area of 48,925 um2 is within the goal of 49,800 um2, and the
outline is the SoC's interface, so release 1.1 keeps the 39.744 um spine. A
narrower spine needs the pin edge of the mirrored tiles to route clean first,
and the channel mouth at the west edge, where the 209 control and test pins
enter, is already the most congested place of the top.

Pins
~~~~

=================  ==========================================  =====  ==========
Edge               Signals                                     Pins   Layers
=================  ==========================================  =====  ==========
tile, spine side   north half: ``ld_``, ``op_``, ``tin_``      260    M4, M6
\                  middle: ``core_clk``, ``core_rst_n``        2      M4
\                  south half: ``bist_``, ``scan_``,           237    M4, M6
                   ``tout_``, ``st_``
tile, others       none                                        0
cluster, north     ``dsp_in_*``, ``dsp_out_*``, within the     260    M5, M7
                   spine
cluster, south     ``noc_ld_*``, ``noc_st_*``, within the      516    M5, M7
                   spine
cluster, west      control 75, scan 130 (``scan_en``,          209    M4, M6
                   ``test_mode``, 64 in, 64 out), two clocks,
                   two resets, at the channel mouth
cluster, east      none                                        0
=================  ==========================================  =====  ==========

The tile's long edge runs north to south, so its 499 pins use the horizontal
layers M4 and M6, which offer 2,520 and 1,890 tracks along 120.96 um. The
pins keep clear of the tile's M6 power straps. The 209 west pins of the
cluster sit in the 8.64 um mouth of the channel. M7 runs north to south and M8
carries power only, so those pins cannot go higher. The north and south pins
use the vertical layers M5 and M7, 828 and 621 tracks across the 39.744 um
spine, clear of the M7 power straps. The integration notes give each group's
place and layers as the final layouts have them.
The floorplan scripts of both levels place the pins, and
``make check-floorplan`` and ``make check-floorplan-cluster`` check their
edges and layers.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells in their base layers, so that a late fix can be
made by changing metal and vias only. The mix of one group builds a small
functional change: a register with a 2:1 mux in front of it, a few gates and
inverters, a buffer for a longer wire, and a constant.

================  =====  ===================================================
Cell              Count  Use
================  =====  ===================================================
``SDFHx1`` (LVT)  1      a register, or a scan flop in place of a broken one;
                         its clock pin is on ``core_clk``
``AO22x1``        1      a 2:1 mux with an inverter, or an AND-OR term
``NAND2x1``       2      gates, or an XOR from four
``NOR2x1``        2      gates
``INVx2``         2      inverters, mux select
``BUFx4``         1      a buffer for a longer wire or a larger load
``TIEHIx1``       1      a constant 1
``TIELOx1``       1      the group's tie cell: every input of the group is on
                         its output net (``spare_L_C_lo``)
================  =====  ===================================================

A group covers 1.15 um2. The groups lie on a regular grid over the
standard-cell area: each goes to the free place in a row nearest its grid
point, off the macros and the tiles and 1 um from their edges. A grid point
with no logic cell within its pitch gets no group, which leaves out the
points over the tiles and the four of the top's east channel, where only
wires run. The pitch is
the distance at which every logic cell has a group within about 25 um of wire
(Manhattan distance from the cell to the group's centre), a wire that an
``INVx2`` or ``BUFx4`` drives well within a cycle, and the share of the cell
area stays between 0.5% and 1%.

============================  =========================  =========================
Figure                        ``mxe_tile``               ``mxe_cluster``
============================  =========================  =========================
Grid                          4 x 6, 19.2 x 20.0 um      10 x 11, 19.5 x 22.8 um;
                                                         two columns in the spine
                                                         and the middle row in the
                                                         west channel
Groups (cells)                22 (242)                   26 (286)
Area                          25.3 um2                   29.9 um2
Share of the logic cell area  0.75%                      0.74%
Farthest logic cell           22.7 um                    21.2 um
============================  =========================  =========================

The figures are those of ``make check-floorplan`` and
``make check-floorplan-cluster`` on the placed layouts of the release
(``runs/release_1_1.rst``). The check counts the groups in each region of a
grid over the die (2 x 4 in the tile, 3 x 6 at the top), checks that each
group is whole, placed and tied, with its flop's clock on ``core_clk`` and
no load on any output, and fails when the share leaves 0.5% to 1.2% or a
logic cell lies more than 25 um from a group. It fails on a tile without its
spares (``tests/cases/floorplan_no_spares.tcl``) and on a top without the
groups of its two southern grid levels (``tests/cases/floorplan_cluster_bad.tcl``).

The placement step adds the spares after global placement, before any repair.
The gates, the tie cells and the tie nets are ``dont_touch``, so no repair
sizes, buffers or removes them. The flop is left free, because the clock tree
builder stops on a ``dont_touch`` register, and its clock joins the tree like
any other register. Since its output drives nothing, no repair touches it
either. The spare flops stay off the scan chains: they hold no state until a
change uses them, and the scan shift check leaves them out of its count.

Utilization counts the spares as standard cells. The tile's floorplan
derivation adds their planned share (0.75%, ``spare_share``) to the grown
cell area before it divides by the target utilization: 9,187.5 um2 of core
in place of 9,140.2 um2, so the die height that the area needs rises from
120.28 to 120.90 um, still within 14 steps of 8.64 um (120.96 um). A share
above 0.83% would take the height to the next step and the die past its goal
of 9,550 um2. The placed utilization of 54.5%, spares included, stays in the
window of 53% to 55%.

Power
-----

=======  ==================================================================
Layer    Use
=======  ==================================================================
M1, M2   standard-cell rails
M5       vertical straps in the tile, 0.12 um on a 5.4 um pitch, and over
         the macros on a 2.7 um pitch to reach their M4 power pins
M6       horizontal straps across the tile's full width, 0.288 um on a
         5.4 um pitch. They are the tile's power pins, so they connect in
         either orientation.
M7       vertical straps of the top, 0.544 um on a 5.4 um pitch, down to
         the tiles' M6
M8, M9   the top's power mesh, 1.6 um straps in VDD and VSS pairs on a
         6 um pitch, widened to 2 um over the 44 um macro bands at the west
         and east edges
=======  ==================================================================

The grid is fed at the SoC's flip-chip bumps over M9. The cluster's sign-off
assumes VDD bumps at x = 10 + 50i um and y = 17 + 50j um from the cluster's
south-west corner, VSS bumps offset from them by 25 um in both directions, and
16 um pads, which puts 20 bumps of each rail on one cluster. The sign-off
configuration (``signoff/mxe_cluster.toml``) lists the feed points on the M9
straps under each pad as the sources of the ``ir`` check, and the power grid
step writes the same list to its bumps report.

The static drop limit of 3% per rail is shared as 0.5% in the tile and 2.5%
at the top, because the drops of the two levels add and the top carries the
current sideways to every tile (DR-7).

Each macro is taken at 3 mW for a 256 x 64 or 128 x 64 bank and 2 mW for a
256 x 32 bank, 16 mW a tile and 64 mW for the cluster. The six macros of a
tile sit in a band of 42.1 x 109.9 um at the cluster's outer edges, about
3.5 W/mm2, so the M8 and M9 straps over the bands are widened. With the pairs
on 8 um the flow's own drop analysis, with each tile at 65 mW, read 2.39% on
VDD and 2.86% on VSS. The 6 um pairs brought it to 1.87% and 2.41%
(``runs/mxe_cluster/03_placed_tile_views.rst``, estimate). The power and drops
that sign-off measured are under Measured results.

SRAM macro clocks
~~~~~~~~~~~~~~~~~

Each macro's Liberty view charges 1.345 pJ at its ``clk`` pin on every rising
and every falling edge, with no condition on the access, so a macro whose
clock runs draws 2.69 mW at 1.0 GHz whether it is accessed or not. Its other
pins charge 0.013 pJ a toggle. In release 1.4 the six macros of a tile drew
16.14 mW of this clock pin power at 1.0 GHz, 47 mW of the cluster's
128.6 mW in its macros. From release 1.5 each macro's clock passes its own
gate only at the macro's accesses.

Gate and enable
^^^^^^^^^^^^^^^

Each ``mxe_sram_wrap`` holds one gate, ``u_macro_gate``, between the wrapper's
clock and the macro's ``clk`` pin, 6 in each tile and 24 in the cluster. Its
enable is ``macro_ce``, the chip enable that the macro itself samples at the
same edge, taken after the BIST select, so a BIST access opens the gate as a
functional one does. No other term may close the clock of an access, and the
gate adds no cycle. As for every functional gate (DR-14), the wrapper's
synchronized reset is OR-ed into the enable and ``scan_en`` drives the test
enable.

==============  ======================================================  ==============  =================
Phase           Enable of ``u_macro_gate``                              Edges at clk    ``ce_in``
==============  ======================================================  ==============  =================
Reset           1 (reset term)                                          every edge      0
Function        ``ce_q``, the registered chip enable                    each access     ``ce_q``
BIST            ``bist_hit``, the BIST operation for this macro         each operation  ``bist_hit``
Scan shift      1 (``scan_en``)                                         every edge      follows the chain
Scan capture    the functional enable, from chain flops                 as in function  as in function
==============  ======================================================  ==============  =================

In scan shift the macro sees every edge with a chip enable that the shifting
``ce_q`` and BIST registers give, as it did with an ungated clock, so the
contents of the macros are not kept across a scan test. The chains control
the gate's enable, because every register in its cone is a scan flop, but they
do not observe the gate: its enable and its output reach only the macro. The
March C- run covers the enable, because each of its operations passes through
the gate and an operation whose edge is lost leaves a stale read that the
compare flags. Nothing tests the gate's test pin beyond the shift itself,
which keeps the macro's ``ce_in`` toggling but whose result no chain sees.
``make check-clock-gating`` covers all 24 gates in the RTL (see "Gated clock
check").

Power
^^^^^

The prediction takes the share of cycles in which each macro's ``ce_in`` was
high in the workload run of the release 1.4 sign-off of ``mxe_tile``
(``u_tile_nw``, 3,628 cycles at TT), and adds the 57 cycles of reset at the
start of the run, in which every gate passes every edge. Each macro's clock
pin power is then 2.69 pJ times its edges a cycle times the clock frequency.
The other Liberty figures of the macros (0.77 mW of leakage and 0.01 mW of
switching a tile) and their planned power of 16 mW a tile do not change.

=============================  ==========  ============  ===========  ===========
Macro                          ``ce_in``   Edges a       Clock pin    Clock pin
                               high        cycle         1.0 GHz      1.1 GHz
=============================  ==========  ============  ===========  ===========
``g_bank[0].u_bank_a``         63.5%       0.651         1.751 mW     1.926 mW
``g_bank[1].u_bank_a``         0%          0.016         0.042 mW     0.046 mW
``g_bank[0].u_bank_b``         35.3%       0.369         0.991 mW     1.090 mW
``g_bank[1].u_bank_b``         35.3%       0.369         0.991 mW     1.090 mW
``g_bank[0].u_bank_r``         14.1%       0.157         0.422 mW     0.464 mW
``g_bank[1].u_bank_r``         14.1%       0.157         0.422 mW     0.464 mW
Tile                                       1.717         4.619 mW     5.081 mW
Tile, clock ungated (1.4)                  6             16.140 mW    17.754 mW
=============================  ==========  ============  ===========  ===========

The gates save 11.52 mW in each tile at 1.0 GHz and 12.67 mW at 1.1 GHz,
46.1 and 50.7 mW in the cluster. From the cluster's 171.08 and 187.56 mW of
release 1.4 that predicts 125.0 mW at 1.0 GHz and 136.9 mW at 1.1 GHz,
against the targets of 135 and 148 mW (estimates, since they rest on the
abstract macro views and their planned power). The gates' own power is a few
microwatts each, and the clock tree drives a gate's 2.2 fF clock pin in place
of the macro's 25 fF. The power that sign-off measured stands under Measured
results, with each macro's Liberty figure beside this prediction.

Clock tree
^^^^^^^^^^

The tree builder balances the macro's ``clk`` pin against the flops, so it
absorbs the gate's delay by placing the gate's clock pin earlier in the tree.
The other choice, a gate at the leaf with the macro's pin clocked later,
would cost every macro input its hold margin, since the macro would capture
later than the flops that launch into it. In release 1.4, 374 of the tile's
378 macro input pins kept under 30 ps of hold at FF, the least +12.2 ps
(``g_bank[1].u_bank_r`` ``wd_in[40]``), so a later macro clock would need hold
buffers on almost every one. The balanced tree was chosen. On the first
layout of the gated RTL (``runs/mxe_tile/10_macro_clock_gates.rst``, flow
timing on the 1.1 GHz constraints) it gave these figures:

==================================================  ===================  ===================
Figure                                              Release 1.4          Gated macro clocks
==================================================  ===================  ===================
Clock arrival at the macros' clk pins, SS           189.0 to 197.0 ps    196.0 to 207.5 ps
Clock arrival at the gates' clock pins, SS                               127.0 to 143.3 ps
Gate enable setup slack at 909 ps, SS                                    +179.3 ps or more
Macro input pins under 30 ps of hold, FF            372 of 378           375 of 378
Least hold at a macro input pin, FF                 +12.4 ps             +12.3 ps
Hold buffers in the tile                            987                  908
Placed utilization                                  54.2%                54.3%
Slew at a macro's clk pin, SS (limit 227 ps)        26.3 to 29.9 ps      26.3 to 28.9 ps
Least functional SRAM path slack at 909 ps          203.5 ps             215.8 ps
==================================================  ===================  ===================

The gate's clock pin lies 53 to 77 ps ahead of its macro's pin at SS, which
the enable pays. The enable is ``ce_q`` or a BIST register through the BIST
select, one register and two levels of logic, so it keeps more than 179 ps of
setup at 909 ps. The gate is the kit's ``ICGx2_ASAP7_75t_R``, which drives
the macro's 25 fF pin alone, a few microns away, well inside the macro view's
227 ps slew limit. Hold at the macro pins does not move, and neither do the
functional SRAM paths, which keep far more than the 60 ps they need.

Test
----

Scan
~~~~

Scan flops are swapped in after the power grid, and the chains are stitched by
location after a first global placement. After the clock tree each chain is
stitched again by clock leaf, keeping its flops and both ends, so that few
links cross between leaves (``runs/mxe_tile/05_hold_buffers.rst``). A chain
holds at most 450 flops and stays within one clock domain, so no chain needs a lockup latch. No chain ends
on the first stage of a synchronizer.

==============  ===============================  =================================  ======
Level           Chains                           Ports                              Flops
==============  ===============================  =================================  ======
each tile       11, ten of 412 flops and one     ``scan_in[10:0]``,                 4,527
                of 407, all on ``core_clk``      ``scan_out[10:0]``, spine side
top             20, 19 on ``core_clk`` of 341    ``scan_in[63:44]``,                6,608
                flops and one on ``reg_clk`` of  ``scan_out[63:44]``
                129
cluster         64                               ``scan_in[63:0]``,                 24,716
                                                 ``scan_out[63:0]``, west
==============  ===============================  =================================  ======

Tile t uses cluster chains 11t to 11t + 10, on ``scan_in[11t+10:11t]`` and
``scan_out[11t+10:11t]``. The ``reg_clk`` chain of the top is chain 63. A tile
chain enters and leaves only through the tile's spine-side ports, and the top
wires those ports to the cluster's west scan pins. Each tile chain covers one
horizontal band of the tile, from the spine edge out and back. The chains in
the RTL are open (``scan_out`` at 0) until the layout stitches them. The
figures are those of ``make check-floorplan`` and
``make check-floorplan-cluster`` on the placed layouts of both whole sign-off
runs (``runs/mxe_tile/06_outline_signoff.rst``,
``runs/mxe_cluster/08_outline_signoff.rst``). The shift simulation of both
levels' netlists at commit 6b03c7b passed on every chain
(``runs/scan_shift.rst``).

Memory BIST
~~~~~~~~~~~

One March C- run tests all 24 macros together, one operation a cycle, with
the element order that ``doc/interface.rst`` ("Memory BIST") gives. The
controller first selects the macros and clears their fail bits, then issues
the operations, and then waits for the last compare to return through the
stations before it latches the fail bits and releases the macros.

=============================================  ===============
Phase                                          Cycles
=============================================  ===============
Select and clear                               1
Operations, 10 per address over 256 addresses  2,560
Wait for the last compare: two stations, tile  10
input register, tile latency of 4, two
stations back, sampling edge
Run, as the RTL counts it in ``BIST_CYCLES``   2,571
Limit                                          under 16,000
=============================================  ===============

The broadcast reaches all four tiles through the spine stations. The 128-word
R banks ignore addresses 128 to 255. The data background is one bit, written
to every bit of the word and expected on every bit of a read. ``BIST_FAIL``
shows the sticky fail bit of each macro. The bench's ``test=bist`` read
2,571 from ``BIST_CYCLES`` in the whole sign-off runs of both levels, as
counted above (``runs/signoff.csv``).

Flow and sign-off parasitics
----------------------------

The flow extracts its own routed wires to repair timing on them, and sign-off
extracts the final layout again with the kit's rules. On the layouts of
release 1.0 the flow's extraction, run as the flow ran it, gave 9.1% more
wire capacitance than sign-off's on the tile and 9.0% more on the top
(``tools/README.rst``, "Hand-off extraction"). The flow therefore repaired against wires that sign-off
does not see, and its worst setup slack read 6.0 ps (tile) and 13.5 ps (top)
below sign-off's.

``flow/common/rc.tcl`` sets the wire RC that every layout step uses, for
placement estimates and global routes, in place of the platform's:

- The resistance of each routing layer is the one that sign-off extracts, per
  um of wire.
- The capacitance of each routing layer is fitted to sign-off's extraction
  of the 1.0 layouts against the lengths that the global router gave, so it
  stands for a wire as the global router lays it, pin access included.
- The via resistances of V1 to V6 lie 3% to 6% above sign-off's cut values,
  because the flow's extractor then gives sign-off's resistance per via.
- The placement estimate's resistance per um also carries the vias that a
  placement estimate leaves out.

The flow's extraction of routed wires reads one layer of surroundings
(``-context_depth 1``) at the route, ECO and final steps of both levels,
which brings its capacitance within a few percent of sign-off's.
``make rc-correlation`` extracts each level's final layout as the flow does
and times every mode at SS and FF on it with the constraints of each speed
grade, beside the sign-off runs of that grade: ``mxe_tile`` and
``mxe_cluster`` at 1.0 GHz, ``mxe_tile_1100`` and ``mxe_cluster_1100`` at
1.1 GHz. Each line of its output names the grade, and ``RC_GRADES=1100``
narrows it to one grade. ``make rc-correlation-bad`` spoils one worst slack
of the tile's 1.1 GHz run, which must stop it.

===============  =======  =====  ======  ===========  ===========  ==========  ==========
Level            Grade    Mode   Corner  Setup, flow  Setup,       Hold, flow  Hold,
                                                      sign-off                 sign-off
===============  =======  =====  ======  ===========  ===========  ==========  ==========
``mxe_tile``     1.0 GHz  func   SS      +100.8       +101.8       +20.2       +14.9
\                         func   FF      +186.0       +187.3       +12.0       +8.8
\                         shift  SS      +274.1       +281.3       +20.2       +14.9
\                         shift  FF      +846.6       +850.1       +12.0       +8.8
\                1.1 GHz  func   SS      +26.7        +29.5        +20.2       +14.9
\                         func   FF      +158.7       +160.0       +12.0       +8.8
\                         shift  SS      +274.1       +281.3       +20.2       +14.9
\                         shift  FF      +846.6       +850.1       +12.0       +8.8
``mxe_cluster``  1.0 GHz  func   SS      +85.9        +89.3        +20.8       +22.5
\                         func   FF      +207.1       +207.7       +8.0        +7.1
\                         shift  SS      +718.2       +720.2       +20.8       +22.5
\                         shift  FF      +865.3       +866.0       +8.0        +7.1
\                1.1 GHz  func   SS      +18.6        +25.2        +20.8       +22.5
\                         func   FF      +116.1       +116.7       +8.0        +7.1
\                         shift  SS      +627.2       +629.2       +20.8       +22.5
\                         shift  FF      +774.3       +775.0       +8.0        +7.1
===============  =======  =====  ======  ===========  ===========  ==========  ==========

Slacks in ps; ``bist`` gives the same figures as ``func`` at both levels and
both grades. The flow's wire capacitance is 26.07 pF on the tile against
sign-off's 25.31 pF (+3.0%) and 42.12 pF on the top against 41.67 pF (+1.1%),
and the resistance agrees within 0.1%. Both grades' runs extract the same
wires, since they read the same layouts. The figures are those of ``make
rc-correlation`` on the final layouts of release 1.4, whose DEFs have the
SHA-256 of the release record ("Release 1.4", "Layouts and views"), and on
the four sign-off runs of its release build.

The remaining differences come from the timers more than from the wires.
Port delays count from the clock arrival at a reference register near the
mean, and the flow's session takes another reference register than
sign-off, as ``tools/README.rst``, "Hand-off SDCs", describes for the
hand-off. At the top the flow's reference clock arrives 262.3 ps after the
edge at SS, against 292.3 ps at sign-off's, so the flow's worst 1.1 GHz
path is the DSP output register to ``dsp_out_data[27]`` at +18.6 ps, which
sign-off times at +51.4 ps. Sign-off's worst paths, from ``dsp_out_ready``
into the DSP output register at +25.2 ps, read +28.0 ps or more in the flow. The tile's hold
at SS, 5.3 ps higher in the flow, is on ``tin_data[63]`` into its port
register, whose input delay starts 5.1 ps later in the flow. The tile's
shift setup at SS, 7.2 ps lower in the flow, is on ``scan_en`` into the
array's clock gate, 2.5 ps of it from the reference arrival and 4.5 ps from
the buffer tree of ``scan_en``, whose nets carry more capacitance in the
flow. Where the
flow reads less slack than sign-off it repairs more than it needs to. Where
it reads more, on the tile's hold, sign-off still finds +8.8 ps at FF
against the bar of +5 ps. The flow's paths named here are in the reports
that ``make rc-correlation`` writes beside its table
(``build/checks/rc_correlation/LEVEL/GRADE.MODE.paths.rpt``), and sign-off's
in the timing reports of its runs.

Stop on error
-------------

``CTRL`` bit 1 (``doc/interface.rst``, "Stop on error") is built in the
register file ``mxe_regs``. The register ``stop_q`` is written with ``CTRL``
and cleared by the core reset, ``CTRL`` reads ``{30'd0, stop_q, hold_q}``, and
the register file's ``hold`` output, which only the dispatch's start rule
reads, is ``hold_q || (stop_q && error_q)``. The stop therefore takes hold at
the edge after the error is set and is released at the edge after
``STATUS[9]`` or ``CTRL[1]`` is cleared.

Release 1.2 made this change in metal on the spare cells of the 1.1 top, as
the layout ``mxe_cluster_eco1`` (its scripts are at commit e421f2f), and its
record is ``runs/mxe_cluster_eco1/01_stop_on_error.rst``. From release 1.3 on it is part
of the RTL, so synthesis builds it from ordinary cells and ``stop_q`` is a
reset register like any other: the scan step swaps it for a scan flop and
stitches it into one of the top's chains, so scan patterns set and observe it.
Its reset is judged by the four-state reset simulation
(``make check-reset-unknowns``), and the bench's ``test=regs
+stop_on_error`` run, which the sign-off runs on the RTL and both netlists,
covers its function. ``make bench-stop-mutants`` plants 13 faults of the
change in a copy of the RTL, and that run must catch each.

Six-row derivative
------------------

The derivative is the same RTL at ``ROWS`` = 6, 96 MACs a cycle in the
cluster against 128, for an entry-tier SoC with the same DSPs and NoC. It
keeps the full part's macros, ports, clocks, modes and targets, and it is
signed off at 1.0 GHz as two levels of its own, ``mxe_tile_r6`` and
``mxe_cluster_r6``. The full part stays the design of this page. You build
the derivative with ``make PART=r6``, which sets ``MXE_ROWS`` = 6 for
synthesis, equivalence and every simulation and builds into ``build/r6``
(``parts/r6.mk``). The flow's scripts are the full part's. Each stage reads
the part's settings after its own (``flow/mxe_tile/setup_r6.tcl``,
``flow/mxe_cluster/setup_r6.tcl``), so the derivative differs only where
those files say.

Size at six rows
~~~~~~~~~~~~~~~~

The first synthesis of each level at ``ROWS`` = 6 gave these counts, with the
flow's synthesis script (``make PART=r6 synth-tile synth-cluster``):

==============  ================  ==========  ==================  ================
Level           Full part         Six rows    Planned at six      Sign-off size
                (synthesized)                 rows                check (1.5 x)
==============  ================  ==========  ==================  ================
Tile, cells     20,028            15,997      21,000 after        63,000
                                              layout
Tile, flops     4,533             3,809
Top, cells      14,941            14,972      28,000              42,000
==============  ================  ==========  ==================  ================

The planned 21,000 tile cells scale the full part's 26,000 by the trial
synthesis of ``runs/mxe_tile/00_rows.rst`` (15,277 against 18,984 cells). The
flow's synthesis keeps every register, so it gives 15,997. The full part's
tile grew by 1.29 from synthesis to its final layout, which predicts about
20,700 cells at six rows. The top does not depend on ``ROWS`` beyond the
width of a few counters, and its count is that of the full part.

Tile outline
~~~~~~~~~~~~

The floorplan script derives the outline as for the full part, from the cell
area that it measures on the synthesized netlist (2,373.6 um2), the growth of
1.15, the spares' 0.75% and 54% utilization.

=====================================================  ============
Step                                                   Value
=====================================================  ============
Cell area, grown by 1.15 and 0.75% for spares          2,750.2 um2
Divided by the utilization of 0.54, plus the macros    7,921.8 um2
Core width at an aspect of 1.6, sqrt(7,921.8 / 1.6)    70.36 um
Die width, 70.36 + 1.08 snapped up to 42 x 1.728       72.576 um
Core height for the area, 7,921.8 / 71.496             110.80 um
Die height, 110.80 + 1.08 snapped up to 13 x 8.64      112.32 um
=====================================================  ============

The outline is 1:1.55 with a die of 8,151.7 um2 against the goal of
8,600 um2. The heights around it each miss a target. At 14 steps
(120.96 um) the tile is 1:1.8 at 54%, or about 48% at 1:1.67 with both dies
over their goals. At 12 steps (103.68 um) it is about 1:1.3. The goal allows
44 width steps at 13 height steps, but at 43 steps (74.304 um) the same
placed cells would fill about 52.9% of the core, below the 53% that the
window allows (estimate). The placed utilization at 42 steps is 54.9%
(``make PART=r6 check-floorplan``), near the top of the window, because the
flow grows the cells by 1.176 at six rows against the 1.15 planned.

Macro band
~~~~~~~~~~

The full part's band of two facing columns, each holding a B, an A and a
result bank, needs 109.92 um with its halos, and 117.48 um with the channel
mouths, against the 111.24 um of core that 13 steps leave. Six macros of
211.2 um in sum cannot share two columns of 104.76 um either, so the band
needs a third column, and not every row can face the whole band. Two bands
were taken through placement, global and detailed routing and the ECO, on
the same netlist and settings (``make PART=r6 route-tile``, the second with
``MXE_TILE_BAND=result_pairs`` into a build folder of its own):

* ``three_columns``: the A banks in the outer column, MY, facing the B banks,
  R0, across the 8.64 um SRAM interface channel. Both columns stand at the
  north end. The result banks form a third column, MY, back to back with the
  B banks at the south end, so their pins face the array and the drain.
* ``result_pairs``: an A bank over a result bank in each of two facing
  columns at the south end, as in the full part with the B banks taken out.
  The B banks form a third column, MY, back to back with the inner column at
  the north end.

Both keep every macro's pin edge toward the cells on its nets. The figures
are the flow's, at 909 ps on the 1.1 GHz constraints that it closes on,
and those of ``make band-figures`` on the placed tile (Manhattan distances
from the mean place of a macro's pins):

==============================================  ==============  ==============  ==============
Figure                                          Full part       ``three_``      ``result_``
                                                (release 1.5)   ``columns``     ``pairs``
==============================================  ==============  ==============  ==============
Least functional SRAM path slack, 909 ps        215.8 ps        144.3 ps        186.6 ps
A banks to the rows, nearest to farthest        23.5 to 66.5    38.6 to 70.9    9.9 to 52.3 um
                                                um              um
Result banks to the ``st_`` pins                59.3, 67.9 um   27.5, 51.2 um   54.7, 63.4 um
Result banks to the ``tout_`` pins              68.4, 77.0 um   33.5, 29.0 um   60.7, 69.4 um
Channel mouths                                  2               2 of 4.32 um    2 of 4.32 um
Global route, gcell edges over the adjusted                     0               42, each with
capacity                                                                        free tracks
Routed wire                                                     130,544 um      139,765 um
Setup at placement, 909 ps                                      -8.9 ps         +1.3 ps
Setup and hold after the ECO, 909 ps                            +32.2, +12.0    +34.7, +12.1
                                                                ps              ps
Hold buffers of the ECO                                         55              4
==============================================  ==============  ==============  ==============

The band ``three_columns`` is the derivative's. It needs 6.6% less wire and
leaves no gcell edge over its adjusted capacity, and its result banks sit
next to the ``st_`` and ``tout_`` pins that the drain and the store stream
leave by, at half the distance of the other band. Its A banks lie farther
from the rows, since the B column stands between them and the array. Its
least SRAM slack, on the inputs of a B bank, is 42 ps below the other band's
and still 84 ps above the 60 ps that every SRAM path needs. Both bands meet the flow's
timing by the same margin after repair. The placed tile is in
``runs/mxe_tile_r6/``.

Top
~~~

The top's floorplan script is the full part's, on the derivative tile's
abstract. The tile pitch is the tile, 72.576 x 112.32 um, the spine stays
39.744 um wide, and the channel between the north and the south tiles stays
8.64 um, so the die is 184.896 x 233.28 um, 43,132.5 um2 against the goal of
45,200 um2 and 12% under the full part's 48,925 um2. The spine is 233.28 um
tall and its rows hold about 3,700 um2 of the top's cells at placement, some
35% of them. The DSP pins stay in the spine's north end, the NoC pins in its
south end, and the control and test pins at the west channel's mouth. The
stations fall on their data flow as in the full part, since the top's
placement keeps every group free (``make PART=r6 check-floorplan-cluster``).

Three settings differ from the full part. The spare grid stays 10 x 11 with a
pitch of 18.84 x 21.2 um, which again puts two columns into the spine and the
middle row into the channels. The M8 and M9 straps are widened out to
53.2 um from the west and east edges, over the result banks, where the
band reaches farthest. The top's M6 straps start at 2.673 um, on the north
tiles' own straps, because from 0.513 um the last pair lay against the north
edge and the router shorted five DSP pins to it.

The bump sites are the SoC's, at the same pitch and origin, as far as they
fall on the smaller die. Of the full part's feed points, the VSS rows at
y = 236 to 248 um and the VSS column at x = 182 to 188 um lie outside it,
so VSS has 12 bumps (108 feed points) against 20, and VDD keeps its 20
(180 feed points). The flow's own drop analysis, which takes every tile at
45.6 mW, gives 0.85% on VDD and 2.38% on VSS against 1.28% and 1.56% on the
full part. Sign-off's ``ir`` check, at the tiles' own power, judges the 2.5%
limit. The list is in ``signoff/mxe_cluster_r6.toml``, from the flow's
bumps report.

Bench at six rows
~~~~~~~~~~~~~~~~~

The locked bench takes ``ROWS`` from the package and bounds the GEMM at
2,600 x 8 / ``ROWS`` cycles, so it runs unchanged at six rows, with one
setting of the part: the reset edge of ``test=reset_core``
(``PART_RESET_EDGE`` in ``parts/*.mk``). The run lowers the core reset
inside the result writes of its first GEMM, eight passes with K = 16 into
R0. The passes issue 16 edges apart at any ``ROWS``, so the drain of the
fourth pass writes R0 from core edge 213 on, one word an edge for
2 x ``ROWS`` words. The reset reaches the tiles six edges after it falls,
and the edge is chosen so that the last write it lets through is the
third-last word of that drain. A reset that reaches the tiles one edge late
then still meets a write. That gives edge 220 at eight rows (last write at
226) and 216 at six rows (last write at 222), 204 + 2 x ``ROWS``. At 220 the
six-row run's reset falls in the gap after that drain, and the result bank's
model reports that it met no write in flight. The design descriptions,
``make bench`` and the SRAM hook faults take the part's edge, and ``make
check-part-settings`` fails a description that names another edge or other
rows than its part's.

``make bench-stop-mutants`` stays at eight rows. Its 13 faults change only
register file logic (the hold, stop and error bits, the BIST request and the
``CTRL`` read-back), and none of that logic reads ``ROWS``, which enters the
register file only as the low byte of ``ID``, untouched by every fault. The
traffic of the stop-on-error run does scale with the rows, and the faults
have not been run at six rows.

What stays
~~~~~~~~~~

These follow the full part without change, and their checks run on the
derivative too:

* the tile's ports, 499 signal pins on the spine-side long edge on M4 and M6,
  and one abstract placed R0 in the west and MY in the east;
* the tile port budgets and the top's budget model of the tile;
* the IR-drop split of 0.5% in the tile and 2.5% at the top;
* the 101 clock gates of the RTL and the 24 macro gates;
* the spare groups and their rules, 19 groups in the tile at six rows;
* the scan architecture of 11 tile chains and 20 top chains, at most 450
  flops each (347 at most in the tile at six rows).

Power
~~~~~

The prediction counts each macro's accesses in the workload run of the
six-row bench (``make PART=r6 access-shares``, the north-west tile) and adds
the 57 cycles of reset, as for the full part. At six rows the run takes
4,788 cycles against 3,628, and the A word holds six bytes, so the second A
bank is loaded too.

=============================  ===========  ===========  ============  ===========
Macro                          Accesses,    Accesses,    Edges a       Clock pin
                               8 rows       6 rows       cycle, 6      1.0 GHz
                                                         rows
=============================  ===========  ===========  ============  ===========
``g_bank[0].u_bank_a``         2,304        2,304        0.493         1.326 mW
``g_bank[1].u_bank_a``         0            1,152        0.253         0.679 mW
``g_bank[0].u_bank_b``         1,280        1,792        0.386         1.039 mW
``g_bank[1].u_bank_b``         1,280        1,792        0.386         1.039 mW
``g_bank[0].u_bank_r``         512          576          0.132         0.356 mW
``g_bank[1].u_bank_r``         512          576          0.132         0.356 mW
Tile                                                     1.782         4.795 mW
=============================  ===========  ===========  ============  ===========

The rest of the tile's power is scaled from the release 1.5 breakdown
(``runs/power_breakdown_1_5.rst``): the array's registers and the clock tree
by their flops (0.75 in the array, 0.84 in all), and the combinational logic
by the same energy a MAC spread over the longer run (3,628 / 4,788). That predicts, at TT on ``test=workload`` with the
macros at the specification's 16 mW a tile (estimates):

==========================  ===============  ================
Part                        Full part (1.5   Six rows,
                            sign-off)        predicted
==========================  ===============  ================
Macros, planned             16.00 mW         16.00 mW
Macros, Liberty             4.59 mW          4.77 mW
Clock tree and registers    5.71 mW          4.63 mW
Logic, repeaters, leakage   3.78 mW          3.08 mW
Tile                        30.08 mW         28.5 mW
Cluster                     124.16 mW        117.5 mW
Power a MAC                 0.970 mW         1.224 mW
==========================  ===============  ================

A MAC of the derivative costs about 26% more, because the macros' power,
nearly three quarters of the tile's, does not shrink with the rows. The
macros' leakage (0.77 mW a tile at TT) stays in the last row, and the top's
own 3.6 mW is taken as in the full part.

The release run of 1.6 measured 28.93 mW for the six-row tile, 0.43 mW above
the prediction, and 119.25 mW for the cluster, with the macros' Liberty
power at 4.778 mW against the 4.77 mW predicted (``runs/release_1_6.rst``,
estimates). Power has no cap
for the derivative. The record gives the measured figures beside these, and
explains a gap of more than 1 mW in a tile.

Measured results
----------------

The table below has not been brought to release 1.6. The full part's figures
of that release, whose layouts moved, and the derivative's are in
``runs/release_1_6.rst`` and the README. The figures are those of the
release run of 1.5, which gave SIGNOFF PASS for
the tile and the top at both grades on the same layouts
(``runs/release_1_5.rst``), at the 1.0 GHz grade unless a row says
otherwise. The recorded runs of the same layouts wrote them to
``runs/signoff.csv``. Slacks are at the slow corner for setup and at the
worst corner for hold. The figures of earlier releases are in the release
records that ``doc/releases.rst`` names.

=========================================  ============================  ============================
Figure                                     ``mxe_tile``                  ``mxe_cluster``
=========================================  ============================  ============================
Outline                                    77.76 x 120.96 um             195.264 x 250.56 um
Die area (goal)                            9,405.8 um2 (9,550)           48,925 um2 (49,800)
Cell area                                  3,536.4 um2                   3,740.4 um2
Setup WNS, ``func`` and ``bist``           +83.1 ps, +39.4 ps at         +107.6 ps, +23.9 ps at
                                           1.1 GHz                       1.1 GHz
Hold, every mode                           +11.0 ps (FF)                 +7.1 ps (FF)
TNS, every mode and corner                 0                             0
Mean clock arrival (SS)                    191 ps                        303 ps
Port registers from the mean arrival       6.9 ps at most                11.8 ps at most
Clock gates                                22, 6 of them at the macros   37
Hold buffers                               908                           1,124
SRAM path setup slack, ``func``            215.8 ps at least at 909 ps
                                           (estimate)
Static IR drop, VDD and VSS (limit)        0.26%, 0.27% (0.5%),          0.59%, 0.59% (2.5%),
                                           estimate                      estimate
Power, ``test=workload`` at TT             30.1 mW, 21.4 mW of it in     124.2 mW with the four
                                           the macros (estimate)         tiles (estimate)
Power at 1.1 GHz                           32.9 mW (estimate)            135.9 mW (estimate)
Leakage at SS, own cells and macros        0.94 mW (estimate)            0.22 mW, tiles aside
Spare cells                                22 groups, 0.75%              26 groups, 0.83%
Routed wire                                156,856 um                    272,823 um
Router violations                          0                             0
DRC, LVS                                   pass, macros as black boxes   pass, tiles traced to pins
Mutants caught, all and control            28 of 30, 18 of 20            29 of 30, 17 of 20
=========================================  ============================  ============================

The macros' power is what their Liberty files and the figures planned above
give, so power and IR drop are estimates, and so are the paths through the
macros. Each macro's clock pin power against the plan's prediction is in
``runs/mxe_tile/10_macro_clock_gates.rst``. The top takes each tile at the
tile's own power of the same grade. The two drops add to 0.86% at most,
within the 3% of the specification. The SRAM path slack is that of ``make
check-sram-slack CHECK_STAGE=final`` on the tile's final layout with the
flow's parasitics, and the leakage that of ``make leakage``. The DRC deck ran
on a sample of each level's windows, as the sign-off command draws them.
``runs/power_breakdown_1_5.rst`` gives the power by group of cells.

The mutant figures are those of the same runs. Eight mutants survive the
sign-off bench. Six change only when a gated clock has edges: an open gate
changes no output, and the sign-off rules keep the bench outside the design.
The other two need a bench that looks at the macro pins or runs a LOAD beside
a systolic GEMM. "Directed checks" above lists each with the own check that
catches it. The survivors of earlier releases that the macro models' checks
caught stay caught:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Level
     - Caught by
   * - ``bist_addr_q[0]`` inverted in the tile
     - tile
     - ``test=bist_fault`` with ``+sram_march``, first write of the run at
       address 1
   * - R1 chip enable held at 1 (``r_ce[1]``)
     - tile
     - ``test=bist_fault`` with ``+sram_march``, R1 enabled as the tile leaves
       reset
   * - BIST select held at 1 in an A or B bank (``bist_hit``)
     - tile
     - ``test=bist_fault`` with ``+sram_march``, an extra write before the run
   * - Reset of ``ce_q`` in the R bank wrapper lost
     - top
     - ``test=reset_core`` at the part's reset edge (``+reset_at=220``, 216
       at six rows), an R bank enabled seven edges after the reset fell

Flat timing across both levels (``make flat-timing``) reads each level's
final netlist and parasitics, with each tile instance annotated by
``read_spef -path``, and times every mode at SS and FF. In the release run of
1.5 it passed with +109.4 ps of setup at SS at 1.0 GHz and +26.3 ps at
1.1 GHz, and +7.2 ps of hold at FF (``runs/release_1_5.rst``).
Paths across the tile edge meet the variation of both trees at once, which is
why each level keeps a hold margin of its own.

RTL freeze
----------

The RTL is frozen at commit 86336c6, the RTL on which both levels passed
their whole sign-off runs. From then on, an RTL change needs a reason from a
report, a review or a failing test, stated in its commit, and the CI run adds
coverage to the bench and mutant checks. The tile outline that 54%
utilization gives on this RTL is 77.76 x 120.96 um (54.2% placed, 55.8% in
the final layout, taps included), and the cluster outline that follows from
it is 195.264 x 250.56 um. Both levels were signed off again at that outline
on the frozen RTL (``runs/mxe_tile/06_outline_signoff.rst``,
``runs/mxe_cluster/08_outline_signoff.rst``), and for release 1.1 with spare
cells, at 54.5% placed and 56.6% final (``runs/release_1_1.rst``). Release
1.1 changed no RTL. Release 1.3 changes it for two reasons stated in its
commits: stop on error moves into the register file from the metal-only
change of release 1.2, and the clock gates cut the power that the sign-off's
power table of release 1.2 showed in registers that hold their value. Both
levels were laid out again on that RTL at the same outlines, at 53.5% placed
in the tile.

Release 1.4 changes no RTL. Synthesis keeps ``mxe_stream_out`` as a module of
its own for the 1.1 GHz grade (see "Speed grades"). A fold of the array
cell's negation into the product's adder tree was tried for the multiplier
stage and dropped, since synthesis for 909 ps met that stage without it and
the fold took the tile's outline past its die
(``runs/mxe_tile/08_grade_1100.rst``).

Release 1.5 changes the RTL for one reason, the power table of the release
1.4 sign-off, in which the SRAM macros' clock pins drew 16.14 mW of each
tile's 41.81 mW in cycles with and without an access. Each ``mxe_sram_wrap``
gains one clock gate for its macro (see "SRAM macro clocks"), 24 in the
cluster, and nothing else changes. Tensor latency (14 cycles), the GEMM
(2,311 cycles) and March C- (2,571 cycles) are unchanged.
