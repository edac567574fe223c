Sounder-MXE interface
=====================

The cluster ``mxe_cluster`` is controlled over a 32-bit register port in the
``reg_clk`` domain. You write 64-bit commands into an eight-entry queue, and
the cluster moves operands and results over the NoC load and store streams and
the DSP port, all in the ``core_clk`` domain. This page gives everything that
can be seen at the ports and registers. ``ROWS`` is the number of array rows per
tile (8 in this release, read from the ``ID`` register).

The four tiles are numbered as follows. A lane of a NoC beat belongs to the tile
of its number.

======  ==============  ==========  ===============
Number  Instance        Place       NoC lane
======  ==============  ==========  ===============
0       ``u_tile_nw``   north-west  ``[63:0]``
1       ``u_tile_ne``   north-east  ``[127:64]``
2       ``u_tile_sw``   south-west  ``[191:128]``
3       ``u_tile_se``   south-east  ``[255:192]``
======  ==============  ==========  ===============

Cluster ports
-------------

=======================  =====  ==========  ============================================
Port                     Dir    Clock       Use
=======================  =====  ==========  ============================================
``core_clk``             in                 core clock, 1.0 GHz
``core_rst_n``           in     async       core reset, active low
``reg_clk``              in                 control port clock, 200 MHz
``reg_rst_n``            in     async       control port reset, active low
``dsp_in_valid``         in     core_clk    tensor operand beat offered
``dsp_in_ready``         out    core_clk    tensor operand beat taken
``dsp_in_data[127:0]``   in     core_clk    tensor operand beat
``dsp_out_valid``        out    core_clk    tensor result beat offered
``dsp_out_ready``        in     core_clk    tensor result beat taken
``dsp_out_data[127:0]``  out    core_clk    tensor result beat
``noc_ld_valid``         in     core_clk    load beat offered
``noc_ld_ready``         out    core_clk    load beat taken
``noc_ld_data[255:0]``   in     core_clk    load beat, one lane per tile
``noc_st_valid``         out    core_clk    store beat offered
``noc_st_ready``         in     core_clk    store beat taken
``noc_st_data[255:0]``   out    core_clk    store beat, one lane per tile
``reg_req``              in     reg_clk     access request
``reg_we``               in     reg_clk     1 for a write
``reg_addr[7:0]``        in     reg_clk     byte address, bits [1:0] ignored
``reg_wdata[31:0]``      in     reg_clk     write data
``reg_ack``              out    reg_clk     access done
``reg_rdata[31:0]``      out    reg_clk     read data, valid while ``reg_ack`` is 1
``scan_en``              in     core_clk    scan shift enable
``test_mode``            in     static      bypasses the reset synchronizers
``scan_in[63:0]``        in     core_clk    scan chain inputs
``scan_out[63:0]``       out    core_clk    scan chain outputs
=======================  =====  ==========  ============================================

A transfer on a stream takes place at a rising edge of ``core_clk`` at which
both valid and ready are 1. A source keeps valid and data stable until the
transfer. The cluster never lowers ``noc_st_valid`` or ``dsp_out_valid``
before the transfer, and it may change a ready at any edge.

Control port
------------

The control port uses a four-phase handshake on ``reg_clk``:

1. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable.
2. The port raises ``reg_ack`` some cycles later. For a read, ``reg_rdata`` is
   valid while ``reg_ack`` is 1. The write has taken effect in the core domain
   at that point.
3. You lower ``reg_req``.
4. The port lowers ``reg_ack``. You may start the next access at the next edge.

An access takes about ten ``reg_clk`` cycles, because each direction passes a
two-flop synchronizer. ``reg_clk`` may stop while no access is in progress.

Registers
---------

=======  ===============  ======  ==========================================================
Address  Name             Access  Contents
=======  ===============  ======  ==========================================================
0x00     ``ID``           R       [31:8] 0x4D5845, [7:0] ``ROWS``
0x04     ``STATUS``       R, W1C  see below
0x08     ``CMD_LO``       RW      low word of the next command, kept after a push
0x0C     ``CMD_HI``       W       high word; the write pushes {``CMD_HI``, ``CMD_LO``}
0x10     ``BIST_CTRL``    RW      write bit 0 = 1 to start; read [0] busy (pending or running), [1] done, [2] pass
0x14     ``BIST_FAIL``    R       bit 6t+m: macro m of tile t failed
0x18     ``BIST_CYCLES``  R       core cycles of the last BIST run, or of the run in progress so far
0x1C     ``CTRL``         RW      [0] hold: no command starts while it is 1; [1] stop on error (see below)
=======  ===============  ======  ==========================================================

Every register but ``ID`` reads 0 after a core reset. Other addresses read 0
and ignore writes. ``CMD_HI`` reads 0. ``CTRL`` bits [31:2] read 0 and ignore
writes, and bit 1 reads 0 and ignores writes in releases before 1.2 (the design
``mxe_cluster``); it exists from release 1.2 on (the design
``mxe_cluster_eco1``, whose module is still ``mxe_cluster``).

``STATUS`` fields:

========  ==============================================================================================
Bits      Meaning
========  ==============================================================================================
[3:0]     commands in the queue, not yet started (0 to 8)
[4]       queue full
[5]       a LOAD is running
[6]       a STORE is running
[7]       a GEMM is running
[8]       BIST running
[9]       command error, sticky; write 1 to clear
[10]      array mode of the last GEMM started (0 systolic, 1 tensor)
[15:11]   0
[31:16]   commands retired since reset, modulo 65,536, counted one edge after the command's running bit clears
========  ==============================================================================================

A push into a full queue, of an unknown opcode or of a tensor GEMM with mask 0
is dropped and sets the command error bit. A command is retired when its last
effect is done: the last word written (LOAD), the last beat taken on
``noc_st`` (STORE), the last result word written to the result banks
(systolic GEMM) or the last result beat taken on ``dsp_out`` (tensor GEMM).

Macro numbers m in ``BIST_FAIL``: 0 A0, 1 A1, 2 B0, 3 B1, 4 R0, 5 R1.

Scratchpads
-----------

Every tile holds the same address map. Memory contents are not reset.

=========  =========================  ==============  ===================
Group      Banks                      Words x bits    Word addresses
=========  =========================  ==============  ===================
A          A0, A1                     512 x 64        A0 0-255, A1 256-511
B          B0, B1                     512 x 32        B0 0-255, B1 256-511
R          R0, R1                     256 x 64        R0 0-127, R1 128-255
=========  =========================  ==============  ===================

An A word holds one INT8 for each array row: byte r (bits 8r+7:8r) feeds row r,
and bytes at and above ``ROWS`` are not used. A B word holds one INT8 for each
of the four columns, byte c for column c. An R word holds two results, each a
24-bit sum sign-extended to 32 bits.

Each bank is one SRAM macro. A macro is enabled only in a cycle in which a
LOAD writes it, a GEMM reads or writes it, a STORE reads it or a BIST run
applies an operation to it. In particular no macro is enabled while the
cluster is idle, between the operations of a BIST run and its end, or while
its tile is in reset.

Commands
--------

A command is 64 bits. Bits [63:60] give the opcode. Fields not listed must be
0.

LOAD (opcode 1) writes ``count`` words from ``noc_ld`` into group A or B of
every tile. Beat i writes lane t to word ``addr + i`` (modulo 512) of tile t.
For group B the lane's bits [31:0] are written and [63:32] are ignored.

=========  ================================
Bits       Field
=========  ================================
[56]       group: 0 A, 1 B
[48:40]    ``addr``, first word
[9:0]      ``count - 1``, 0 to 511
=========  ================================

STORE (opcode 2) sends ``count`` words of group R of every tile on
``noc_st``. Beat i carries word ``addr + i`` (modulo 256) of tile t in lane t.

=========  ================================
Bits       Field
=========  ================================
[47:40]    ``addr``, first word
[9:0]      ``count - 1``, 0 to 255
=========  ================================

GEMM (opcode 3) with bit [59] = 0 runs in systolic mode on all four tiles,
from the scratchpads to the result banks.

=========  ================================
Bits       Field
=========  ================================
[59]       0
[58:50]    ``K - 1``, 0 to 511
[49:41]    ``abase``, A word address
[40:32]    ``bbase``, B word address
[31:24]    ``rbase``, R word address
[17:12]    ``NB - 1``, column blocks
[5:0]      ``MB - 1``, row blocks
=========  ================================

Each tile computes C = A B for an A of ``MB x ROWS`` rows and a B of
``NB x 4`` columns, both with ``K`` in the inner dimension. It runs one pass
for each block q = nb x MB + mb, with nb from 0 to NB - 1 outside and mb from
0 to MB - 1 inside. A pass reads, for k from 0 to K - 1, A word
``abase + mb x K + k`` (row r of the block is byte r) and B word
``bbase + nb x K + k`` (column c is byte c), both modulo 512. It writes the
``ROWS x 4`` block of sums to R words ``rbase + q x 2 ROWS + h x ROWS + r``
(modulo 256) for half h = 0, 1 and row r. Bits [31:0] of that word hold
C[r][2h] and bits [63:32] hold C[r][2h+1].

GEMM with bit [59] = 1 runs in tensor mode on the tiles that ``mask`` names,
with operands from ``dsp_in`` and results on ``dsp_out``.

=========  ===========================================================
Bits       Field
=========  ===========================================================
[59]       1
[58]       ``complex``: 1 for complex operands
[57]       ``conj_a``: conjugate A in complex mode, ignored in real mode
[56]       ``conj_b``: conjugate B in complex mode, ignored in real mode
[55:52]    ``mask``, bit t for tile t; 0 is a command error
[47:40]    ``P - 1``, passes, 0 to 255
=========  ===========================================================

Tile t computes a 2 x 2 block C_t = A_t B_t, with K = P x ``ROWS``. The
operand beats arrive pass by pass. Within a pass they come in ascending order
of tile number, over the active tiles only. In real mode each tile takes two
beats a pass, first A then B:

- A beat of pass p: byte r is A_t[0][p ROWS + r], byte 8 + r is
  A_t[1][p ROWS + r].
- B beat of pass p: byte r is B_t[p ROWS + r][0], byte 8 + r is
  B_t[p ROWS + r][1].

Bytes r at and above ``ROWS`` in each half are not used.

In complex mode each tile takes one beat a pass. With ``H = ROWS / 2``
(rounded down), bytes 2j and 2j + 1 hold the real and imaginary parts of
a_t[p H + j], and bytes 8 + 2j and 9 + 2j those of b_t[p H + j], for j from 0
to H - 1. The tile computes the complex sum c_t of a' b' over all P H terms,
where a' is the conjugate of a when ``conj_a`` is 1, and b' likewise. It
expands each pair into the real 2 x 2 block [Re, -Im; Im, Re] and negates
products, never operands, so -128 in any part is exact.

The cluster sends one result beat for each active tile, in ascending tile
order. A tile's beat can leave once that tile's beats of the last pass are
taken, so after a pause in the operand stream the first beats can leave before
the GEMM's last operand beat. Each beat holds four 32-bit lanes, each a 24-bit
sum sign-extended:

========  ==================  ===================
Lane      Real mode           Complex mode
========  ==================  ===================
[31:0]    C_t[0][0]           Re c_t
[63:32]   C_t[0][1]           -Im c_t
[95:64]   C_t[1][0]           Im c_t
[127:96]  C_t[1][1]           Re c_t
========  ==================  ===================

Arithmetic
----------

Operands are signed INT8. Products are exact 16-bit values. Every sum, in both
modes, is kept in 24 bits and wraps modulo 2^24. For example, a systolic GEMM
with K = 512 and every operand at -128 gives 2^23, which reads back as
-8,388,608. A complex sum with a negated product is formed by adding that
negated product in 24 bits.

Order and conflicts
-------------------

Commands start in queue order. A command starts only when all earlier commands
have started, its engine (LOAD, STORE or GEMM) is free, no running command uses
a bank that it uses, BIST is neither pending nor running and ``CTRL.hold`` is
0. The banks that a command uses are those its address ranges touch. A command
that meets the start rule at an edge starts at that edge, but no earlier than
the second edge after its push took effect or after the command before it
started.

======================================================  ================================================================
Case                                                    Outcome
======================================================  ================================================================
LOAD into a bank that an earlier GEMM reads             The LOAD starts after that GEMM has retired; the GEMM reads the old data
GEMM after a LOAD of its operands                       The GEMM starts after the LOAD has retired and reads the new data
STORE of an R bank that an earlier GEMM writes          The STORE starts after the GEMM's last result word is written
GEMM into an R bank that an earlier STORE reads         The GEMM starts after the STORE has retired
Two queued commands on one bank                         They run in queue order, one after the other
LOAD and GEMM on disjoint banks                         They run at the same time
GEMM of the other mode                                  It starts only after the previous GEMM has retired, so the array, its staging registers and the drain are empty when the mode bit changes
Tensor GEMM while earlier tensor results are unsent     It starts after the last result beat of the earlier one is taken
Register reads while commands run                       Allowed; they return the live state
======================================================  ================================================================

A GEMM starts only after the previous GEMM has retired, in either mode.

Stop on error
~~~~~~~~~~~~~

From release 1.2, ``CTRL`` bit 1 (stop) makes the cluster stop starting
commands after a command error. While ``CTRL.stop`` and ``STATUS`` bit 9 are
both 1, no command starts, exactly as while ``CTRL.hold`` is 1. A command
that has already started runs to its end and retires. Pushes are taken as
usual while the cluster is stopped: a push into a full queue, of an unknown
opcode or of a tensor GEMM with mask 0 is dropped and sets ``STATUS`` bit 9.
A BIST request is not held back by the stop. It waits for the running commands
as usual and then runs, and the queued commands stay queued.

The stop is released by writing 1 to ``STATUS`` bit 9 or 0 to ``CTRL`` bit 1.
The queued commands then start in queue order under the usual rules. A core
reset clears ``CTRL.stop``, like ``CTRL.hold``, so after every core reset the
cluster behaves as in release 1.1 until you set it. A reset of the control
port alone leaves it as it is.

The edges are those of the start rule above, which a command meets at an edge
of ``core_clk`` with the register values from before that edge. A register
write takes effect at one edge of ``core_clk``, the same for every register
for the same timing of ``reg_req``, and a push takes effect three edges after
that edge. At the edge at which a push takes effect, the queue takes or drops
the command, judges whether it is full with the values from before that edge,
and a dropped push sets ``STATUS`` bit 9. Let edge E be the edge at which
``STATUS`` bit 9 is set, by a push that is dropped, while ``CTRL.stop`` is 1.
A command that meets the start rule at edge E starts at E, because the error
is not yet set before E. No command starts at edge E + 1 or later until the
stop is released. Likewise, a write of 1 to ``CTRL.stop`` while ``STATUS``
bit 9 is 1 takes hold at the edge after the write takes effect, and a release
at edge C (the write of ``STATUS`` or ``CTRL`` taking effect) lets a command
start from edge C + 1.

``dsp_in_ready`` is 1 only while a tensor GEMM has started and still expects
beats. ``noc_ld_ready`` is 1 only while a LOAD has started and still expects
beats. A beat offered at other times waits, and is never taken twice.

Tensor latency: with ``dsp_out_ready`` held at 1 and no earlier results
waiting, the first result beat of a tensor GEMM is valid at most 18
``core_clk`` cycles after its last operand beat was taken. If the last beat is
taken at edge n and ``dsp_out_valid`` first rises at edge n + L, the latency
is L cycles.

Memory BIST
-----------

Writing 1 to ``BIST_CTRL`` bit 0 requests a run. The request waits until every
running command has retired, and no command starts until the run ends. Commands
may still be pushed during the run. One run applies March C- to all 24 macros
at once, with one operation a cycle:

  up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0)

An up element visits addresses 0, 1, ..., 255 in ascending order and a down
element visits 255, 254, ..., 0, with both operations of an element on one
address before the next address. The 128-word R banks skip addresses 128 to
255. A macro therefore sees exactly 10 operations for each of its words,
2,560 for an A or B bank and 1,280 for an R bank, in that order, and it is
not enabled between the run's last operation and the end of the run. Each
macro compares its own read data and keeps a sticky fail bit, which the run
clears at its start. At the end ``BIST_CTRL`` reads done = 1, with pass = 1
if no fail bit is set, and ``BIST_CYCLES`` holds the run's length in core
cycles, under 16,000. A run leaves every word of every bank at 0. A start
written while a run is pending or running is ignored.

Clock gating
------------

Registers that hold their value between loads run on gated clocks, so an idle
cluster clocks only its control, valid and reset registers. The array clock
of a tile runs while the tile is in reset and from the edge at which a GEMM
starts in the tile up to its ``op_done``. The clock of the BIST controller
runs while the core domain is in reset and while a run is pending or running.
Each SRAM macro's clock runs only at the macro's own accesses, BIST's included.
Every other gate opens at each edge at which one of its registers loads, and
``doc/plan.rst`` ("Clock gates") lists them with their enables. The stations
that carry the tiles' reset are never gated, so the tiles leave reset three
edges after the top even on an idle spine, and the stations that carry the
BIST fields run for the whole of a BIST run. While a domain is in reset, and
while ``scan_en`` is 1, every gated clock passes every edge. No gating changes
what the ports show when a valid is high, but a data output may hold a stale
word while its valid is low.

Resets
------

Each reset is synchronized in its own domain, for assertion and release, and
must be held for at least four cycles of its clock, with the clock running.
``test_mode`` = 1 bypasses both synchronizers for scan test.

==========================  ==========================================================================
Event                       Behaviour
==========================  ==========================================================================
``core_rst_n`` asserted     Two edges later the core domain is in reset: the queue, every engine, BIST state and ``STATUS`` clear, and ``dsp_in_ready``, ``noc_ld_ready``, ``dsp_out_valid`` and ``noc_st_valid`` are 0 at every edge while it lasts. Beats in flight are dropped. Scratchpad contents are kept.
Control port during it      An access already in progress completes once, with ``reg_ack``. If the core domain had carried it out before its reset took hold, ``reg_rdata`` holds the read data or 0, depending on the phase, and the reset then undoes a write. Otherwise the access either ends with ``reg_rdata`` = 0 and no effect, or is carried out once after the core domain leaves reset. Which of these happens depends on the phase of the reset against the access. An access whose ``reg_req`` rises after ``core_rst_n`` is asserted waits, with ``reg_ack`` at 0, until the core domain has left reset and the crossing is in step again. It then completes once.
``core_rst_n`` released     The core domain leaves reset two edges later, idle, with ``CTRL.hold`` and ``CTRL.stop`` = 0. A beat offered in the first cycle after release waits for a command that takes it, and is taken once.
``reg_rst_n`` asserted      The control port goes idle and ``reg_ack`` is 0 while it lasts. An access in progress is abandoned; if it was a write, it may or may not have taken effect. The core domain keeps running its commands.
``reg_rst_n`` released      The next access is taken normally, the first cycle after release included.
==========================  ==========================================================================

A core reset ends scratchpad accesses at fixed edges. Let edge E be the first
edge of ``core_clk`` at which ``core_rst_n`` is sampled low. The tiles take the
reset three edges after the top, so each tile still completes at edge E + 5
the macro access that it issued before the reset reached it, and no macro is
enabled from edge E + 6 until the core domain has left reset. A GEMM cut off
while it writes its results therefore leaves the words written up to edge
E + 5 with their new values and its other result words as they were. A LOAD
cut off writes, in every tile, the words of the beats taken up to edge E - 1
and none of a later beat. From edge E + 2 on, the registers hold their reset
values and take no write while the reset lasts.

Tile ports
----------

The tile ``mxe_tile`` is a hardened partition. Every input but ``scan_en`` is
registered at the tile edge and every output comes from a register, so each
port is a flop-to-flop path through the spine stations. ``scan_en`` drives the
clock gate's test enable and the scan flops directly, because a register on it
would itself sit on a chain.

=====================  ====  ==============================================================
Port                   Dir   Use
=====================  ====  ==============================================================
``core_clk``           in    core clock
``core_rst_n``         in    synchronous reset from the spine, active low
``op_valid``           in    one-cycle command strobe
``op_cmd[63:0]``       in    command, as written to the queue
``op_done``            out   one-cycle pulse: a GEMM has finished in this tile
``ld_valid``           in    one load word
``ld_data[63:0]``      in    load word (bits [31:0] for group B)
``st_rd``              in    read the next R word of the running STORE
``st_valid``           out   R word read
``st_data[63:0]``      out   R word
``tin_valid``          in    one tensor operand beat for this tile
``tin_data[127:0]``    in    tensor operand beat
``tout_valid``         out   one tensor result beat
``tout_data[127:0]``   out   tensor result beat
``bist_en``            in    macros driven by BIST
``bist_valid``         in    one BIST operation
``bist_we``            in    1 write, 0 read and compare
``bist_addr[7:0]``     in    BIST address
``bist_data``          in    background bit: written, or expected on a read
``bist_clear``         in    clears the fail bits
``bist_fail[5:0]``     out   sticky fail bit of each macro
``scan_en``            in    scan shift enable
``scan_in[10:0]``      in    scan chain inputs
``scan_out[10:0]``     out   scan chain outputs
=====================  ====  ==============================================================

The top sends ``op_valid`` to all four tiles for LOAD, STORE and systolic GEMM,
and only to the active tiles for a tensor GEMM. The first ``ld_valid``,
``st_rd`` or ``tin_valid`` of a command comes at least one edge after its
``op_valid``. Each ``st_rd`` sampled at an edge E gives ``st_valid``
and the word at the tile's output register from edge E + 4. A tile's
``op_done`` for a tensor GEMM comes with its ``tout_valid``. A BIST operation
sampled at edge E has updated ``bist_fail`` by edge E + 4.
