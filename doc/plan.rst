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
abstract SRAM models. It is replaced by the measured figure once the run that
gives it is recorded in ``runs/``. The unit descriptions below follow the RTL
in ``rtl/`` as it stands.

Sizes
-----

``ROWS`` is the one sizing parameter (``mxe_pkg::ROWS``, set by the define
``MXE_ROWS``). The array has ``ROWS`` rows and four columns, and the RTL
supports ``ROWS`` from 6 to 8. ``ROWS`` = 8 is chosen because it brings the tile
nearest to its planned 26,000 cells (estimate). The measured cell count of the
tile at ``ROWS`` = 8 will be given here after the first synthesis of the flow.
Throughput scales with ``ROWS``, and so does the throughput limit
(2,600 x 8 / ``ROWS`` cycles).

=============================  ==========  ==========================
Level                          Instances   Cells
=============================  ==========  ==========================
``mxe_tile`` (hardened)        four        26,000 each (estimate)
``mxe_cluster`` (top)          one         14,000 (estimate)
Total                                      118,000 (estimate)
=============================  ==========  ==========================

The west tiles ``u_tile_nw`` and ``u_tile_sw`` are placed R0, and the east
tiles ``u_tile_ne`` and ``u_tile_se`` are the same abstract placed MY.

Tile
----

=========================  ========================  ==========================================================
Unit                       Module                    Contents
=========================  ========================  ==========================================================
Port registers             ``mxe_tile``              a register on every input, every output from a register
PE array                   ``mxe_array``,            ``ROWS`` x 4 cells, each with operand registers, an 8 x 8
                           ``mxe_pe``                signed multiplier and 16-bit product register, a 24-bit
                                                     adder and accumulator, and a drain register
Skew buffers and staging   ``mxe_staging``           row and column skew in systolic mode, tensor operand staging
Complex expansion          ``mxe_complex_expand``    places the parts of complex pairs on the row buses
Scratchpad sequencer       ``mxe_sequencer``         bank addresses, pass and k counters, drain slots, tensor
                                                     pass tracking, mode and negate flags
SRAM wrappers              ``mxe_sram_wrap``         access register, BIST mux, macro, read-data register, BIST
                                                     comparator
Array clock gate           ``mxe_clock_gate``        clocks the staging registers and the array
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
                            ``mxe_gemm_engine``        tile
Memory BIST controller      ``mxe_bist_ctrl``          March C- sequencer broadcast to the 24 macros, fail
                                                       collection, cycle counter
Control port                ``mxe_ctrl_port``,         ``reg_*`` handshake in ``reg_clk``, crossing, and
                            ``mxe_ctrl_core``,         register file in ``core_clk``
                            ``mxe_regs``
Reset synchronizers         ``mxe_reset_sync``         one for each reset, with the ``test_mode`` bypass
BIST clock gate             ``mxe_clock_gate``         clocks the BIST controller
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
The limit is 2,600 cycles at ``ROWS`` = 8. The parts below are counted from
the RTL's stages.

================================================================  ====================
Part                                                              Cycles
================================================================  ====================
32 passes at max(64, 16) cycles                                   2,048
Start and end of each of four GEMMs: dispatch, two stations and   4 x about 32
the tile register, the last pass through skew, multiply and       (estimate)
accumulate, 16 drain slots, ``op_done`` back through two
stations. They do not overlap, because a GEMM starts only after
the previous one has retired.
The last STORE: 128 beats and about 12 cycles of read latency     about 140 (estimate)
Total                                                             about 2,320 (estimate)
================================================================  ====================

A count with only one fill and one drain gives about 2,220 cycles. Either
figure meets the limit by about 300 cycles. The bench's workload run measures
the figure, and this table takes it when the run is recorded.

Tensor latency
--------------

The count runs from the edge E0 that takes the last operand beat at
``dsp_in`` to the edge at which the first result beat is valid at
``dsp_out``, with ``dsp_out_ready`` at 1 and no earlier results waiting. The
limit is 18 cycles. The table gives the register that each edge loads, read
from the RTL. The bench's ``FIGURE tensor_latency_cycles`` has not yet been
recorded, and this table is checked against it when it is.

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

The RTL therefore gives 14 cycles. An earlier budget of 15 counted a cycle
for the DSP input register, which in the RTL feeds the first station directly. Four cycles remain to the
limit, so one more station each way would still fit.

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
most 28% of the cells of each level. The constraints are in ``constraints/``,
one file per level and mode and a common part.

==========  =========================================================  ====================================
Mode        Case analysis                                              Clocks
==========  =========================================================  ====================================
``func``    ``scan_en`` = 0, ``test_mode`` = 0, BIST select = 0        ``core_clk`` 1.0 GHz, ``reg_clk``
                                                                       200 MHz
``shift``   ``scan_en`` = 1, ``test_mode`` = 1, both resets held        both at 200 MHz
            inactive
``bist``    ``scan_en`` = 0, ``test_mode`` = 0, BIST select = 1        ``core_clk`` 1.0 GHz, ``reg_clk``
                                                                       200 MHz
==========  =========================================================  ====================================

The BIST select is the tile port ``bist_en`` and, at the top, the select
register in ``u_bist``. In ``func`` every macro input is timed from the
functional access registers, and in ``bist`` from the BIST broadcast. The
paths between ``reg_clk`` and ``core_clk`` in both directions are bounded to
one core cycle (1.0 ns) without clock latency, with their hold checks removed,
because the two clocks have no phase relation. The same bound applies from
each reset pin to the first flop of its synchronizer.

Clock structure
~~~~~~~~~~~~~~~

``core_clk`` and ``reg_clk`` enter at the west edge, at the mouth of the
channel between the north and south tiles. The root of the ``core_clk`` tree
is at the crossing of that channel and the spine. Each tile's clock pin sits
at the middle of its spine-side edge, so the four pins are equally far from
the root, 20 um across and 66 um along the spine, 86 um in all (estimate,
from the outline below). The top's own registers, most of them in the port
units and stations at the spine's two ends, hang on the same root. ``reg_clk``
clocks only the ``reg_clk`` side of the control port, near the channel mouth.

Clock gates
~~~~~~~~~~~

=================  ======  =====================================================  ==============
Gate               Level   Enable                                                 Test enable
=================  ======  =====================================================  ==============
``u_array_gate``   tile    reset, or a GEMM starting or running in the tile       ``scan_en``
``u_bist_gate``    top     reset, or a BIST run pending or running                ``scan_en``
=================  ======  =====================================================  ==============

The synchronized reset is OR-ed into the enable of every functional clock
gate, so every gated flop sees edges during a reset and takes its synchronous
reset (DR-14). The test enable of each gate is ``scan_en``, so every chain
shifts whatever the functional enable.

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
starts no access. An access that the core had already executed ends with
``reg_ack`` and zero data. An access that the core never saw is sent again
once the flag has cleared, and completes once (DR-13).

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
inside share less 30 ps of uncertainty and about 40 ps of setup.

Tile ports
~~~~~~~~~~

Every tile input is registered at the tile edge and every tile output comes
from a register, so each tile port lies on a flop-to-flop path to or from a
spine station. The tile constraints give the spine 60% of the period on every
tile port, from its station flop to the tile pin and back, and the tile the
remaining 40%.

================  ==========  ===============  =============
Mode              Period      Spine (outside)  Tile (inside)
================  ==========  ===============  =============
func, bist        1.0 ns      600 ps           400 ps
shift             5.0 ns      3.0 ns           2.0 ns
================  ==========  ===============  =============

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
corner). Both fit easily in 1 ns, but every slack on an SRAM path rests on the
abstract SRAM models and stays an estimate until sign-off reads it.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

Utilization, as this specification uses it, is the standard-cell area, taps
included, over the core area less the macros. It is 54% at RTL freeze. The
sign-off command's ``utilisation_pct`` counts the macros in both terms and
reads higher. The README gives both (DR-10). The floorplan script
(``flow/mxe_tile/floorplan.tcl``) takes the synthesized cell area, grows it by
15% for scan, clock tree and repair, and derives the outline from it.

================================  ==============  =====  ====================
Item                              Size (um)       Count  Area (um2)
================================  ==============  =====  ====================
``fakeram_256x64``                16.72 x 42.0    2      1,404.5
``fakeram7_256x32``               8.36 x 42.0     2      702.2
``fakeram7_128x64``               16.72 x 21.6    2      722.3
Macros                                            6      2,829.0
Standard cells and taps                                  3,300 (estimate)
Free core for the cells at 54%                           6,111 (estimate)
Core                                                     8,940 (estimate)
================================  ==============  =====  ====================

The cell area is 26,000 cells at about 0.127 um2. At an aspect of 1:1.6 the
core of 8,940 um2 is 74.8 x 119.6 um. With a core margin of 0.54 um on each
side the width is 75.8 um, rounded up to 44 x 1.728 = 76.03 um, so that the
width is a whole number of sites (0.054 um) and of M4 to M7 tracks and the
mirrored copy lands on the same tracks. The height must hold 1.6 times the
width, 121.7 um, and also the macro stack: 105.6 um of macros, four halos of
1.08 um, two channel mouths of 4.32 um and the margins, 121.8 um. It is
rounded up to 452 rows of 0.27 um.

========================================  ====================
Figure                                    Value
========================================  ====================
Tile                                      76.03 x 122.04 um (estimate)
Utilization, this specification           53% (estimate)
``utilisation_pct``, sign-off             68% (estimate)
========================================  ====================

The floorplan script at present rounds the height to a 4.32 um grid rather
than the row grid, which would give 125.28 um for this estimate. The cluster
outline below assumes 122.04 um.

The macros form a band along the long edge away from the spine, in two columns
that face each other across an 8.64 um SRAM interface channel. The macros'
pins are all on one edge (M4), so the outer column is placed MY and the inner
column R0, and every macro pin faces the channel where its wrapper's registers
sit. Each column holds, from north to south, a B bank where the array's
columns start, an A bank beside the rows it feeds and a result bank where the
drain leaves. With the halos the band is 42.1 x 109.9 um, centred on the long
edge, and the channel mouths at its two ends are kept free of cells. The PE
array, the sequencer and the port registers fill the rest, between the band
and the spine edge.

Cluster outline
~~~~~~~~~~~~~~~

================================================  =====================
Part                                              Size (um)
================================================  =====================
Two tiles and the spine, 2 x 76.03 + 40           192.1 wide
With about 1 um at the west and east edges        194 wide (estimate)
Two tiles and the channel, 2 x 122.04 + 10        254.1 high
Outline                                           194 x 254 (estimate)
================================================  =====================

The spine's 40 um are set by the pins at its two ends and the buses along it.
The channel between the north and south tile of each side is 10 um, the most
that a plain channel may be, and it carries the west pins in to the spine
(DR-9).

Pins
~~~~

=============  ==========================================  =====  ==========
Edge           Signals                                     Pins   Layers
=============  ==========================================  =====  ==========
tile, spine    north half: ``ld_``, ``op_``, ``tin_``      260    M4, M6
side           middle: ``core_clk``, ``core_rst_n``        2      M4, M6
               south half: ``bist_``, ``scan_``,           235    M4, M6
               ``tout_``, ``st_``
tile, others   none                                        0
cluster,       ``dsp_in_*``, ``dsp_out_*``, within the     260    M5, M7
north          spine's 40 um
cluster,       ``noc_ld_*``, ``noc_st_*``, within the      516    M5, M7
south          spine's 40 um
cluster,       control 75, scan 110 (``scan_en``,          189    M4, M6
west           ``test_mode``, 54 in, 54 out), two clocks,
               two resets, at the channel mouth
cluster, east  none                                        0
=============  ==========================================  =====  ==========

The tile's long edge runs north to south, so its 497 pins use the horizontal
layers M4 and M6, which offer about 2,500 and 1,900 tracks along 122 um. The
pins keep clear of the tile's M6 power straps. At the west channel mouth, 10 um
offer 208 M4 and 156 M6 tracks for 189 pins. M7 runs north to south and M8
carries power only, so those pins cannot go higher. The north and south pins
use the vertical layers M5 and M7, 833 and 625 tracks across the 40 um spine
(the cluster's pin placement is not yet scripted).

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
M7       vertical straps of the top over the tiles, down to the tiles' M6
M8, M9   the top's power mesh, widened over the macro bands
=======  ==================================================================

The grid is fed at the SoC's flip-chip bumps over M9. VDD and VSS bumps are
each on a 50 um pitch with 16 um pads (estimate), and the sign-off
configuration lists them as the sources of the ``ir`` check.

The static drop limit of 3% per rail is shared as 0.5% in the tile and 2.5%
at the top, because the drops of the two levels add and the top carries the
current sideways to every tile (DR-7).

Each macro is taken at 3 mW for a 256 x 64 or 128 x 64 bank and 2 mW for a
256 x 32 bank, 16 mW a tile and 64 mW for the cluster. The six macros of a
tile sit in a band of 42.1 x 109.9 um at the cluster's outer edges, about
3.5 W/mm2, so the M8 and M9 straps over the bands are widened.

Test
----

Scan
~~~~

Scan flops are swapped in after the floorplan, and the chains are stitched by
location after the first global placement. A chain holds at most 450 flops and
stays within one clock domain, so no chain needs a lockup latch. No chain ends
on the first stage of a synchronizer.

==============  ======  ============================================  ===============
Level           Chains  Ports                                         Flops at most
==============  ======  ============================================  ===============
each tile       10      ``scan_in[9:0]``, ``scan_out[9:0]``, spine    4,500
                        side
top             14      ``scan_in[53:40]``, ``scan_out[53:40]``       6,300
cluster         54      ``scan_in[53:0]``, ``scan_out[53:0]``, west   24,300
==============  ======  ============================================  ===============

Tile t uses cluster chains 10t to 10t + 9. A tile chain enters and leaves only
through the tile's spine-side ports, and the top wires those ports to the
cluster's west scan pins. The chains in the RTL are open (``scan_out`` at 0)
until the layout stitches them. The flop count of each level, and so the fill
of its chains, is known after synthesis.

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
shows the sticky fail bit of each macro. The cycle count above is read from
the RTL and has not yet been measured by the bench.

RTL freeze
----------

The RTL freeze is not yet declared. At the freeze the outline's limits join
the sign-off limits, utilization is held at 54%, and every estimate on this
page that the freeze fixes is replaced by its measured figure.
