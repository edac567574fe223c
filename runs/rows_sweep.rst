ROWS sweep
==========

The height of each tile's array is the RTL parameter ``ROWS``. The full part
uses 8 and the six-row derivative uses 6. ``make rows-sweep`` builds the
cluster bench in Verilator once for each of ``ROWS`` = 6, 7 and 8, and runs
four of the bench's runs on each build against the reference model, at 1.0 ns
``core_clk`` and seed 1:

- ``test=workload``, one 64 x 64 x 64 GEMM from loaded scratchpads, each tile
  computing a quarter of the result in GEMM commands that fit one R bank,
  with their STOREs, counted from the release of ``CTRL.hold`` to the last
  store beat
- ``test=short_k``, GEMMs with K from 1 to 64 and a lone GEMM with no command
  behind it
- ``test=wrap``, sums that reach the 24-bit limit (K = 512 wraps to
  -8,388,608 and K = 511 stays at 8,372,224)
- ``test=loadstore``, random LOADs, GEMMs, STOREs and tensor operations with
  gaps on the streams, then the ordering of accesses to one bank

A run passes when its last line is ``BENCH PASS``. The GEMM bound is
2,600 x 8 / ``ROWS`` cycles, and the workload run fails above it.

Results
-------

The sweep ran on commit 27cab6f, whose RTL, bench and model are those of
88fe620. It took 391 s, nearly all of it in the three builds, and all twelve
runs passed (``rows-sweep: 0 runs failed``).

Only the workload run prints figures (``FIGURE`` lines). The GEMM commands of
each tile and their passes come from its first line.

========  ===============  ================  ==============  =============  ===========
``ROWS``  GEMMs x passes   Hold released     Last beat       GEMM cycles    Bound
                           (ns)              (ns)
========  ===============  ================  ==============  =============  ===========
6         8 x 6            1,318             4,701           3,383          3,466.7
7         8 x 5            1,268             4,153           2,885          2,971.4
8         4 x 8            1,218             3,529           2,311          2,600.0
========  ===============  ================  ==============  =============  ===========

The other runs end on their own summary line. The table gives the cycle at
which each run had drained and the load and store beats that it counted.

========  ==================  ==================  =========================
``ROWS``  ``short_k``         ``wrap``            ``loadstore``
========  ==================  ==================  =========================
6         3,093, 1,024 / 532  4,523, 1,024 / 72   15,823, 3,355 / 2,206
7         3,333, 1,024 / 606  4,543, 1,024 / 84   18,168, 3,948 / 2,229
8         3,293, 1,024 / 656  4,563, 1,024 / 96   15,903, 3,226 / 2,633
========  ==================  ==================  =========================

The random commands of ``loadstore`` depend on ``ROWS``, so its figures are
not comparable across the rows. At ``ROWS`` = 7 it also drew tensor
operations (24 operand and 6 result beats).

.. code-block:: text

   ROWS 6 workload     PASS  FIGURE gemm64_cycles 3383 FIGURE rows 6 FIGURE gemm64_start_ns 1318 FIGURE gemm64_end_ns 4701
   ROWS 7 workload     PASS  FIGURE gemm64_cycles 2885 FIGURE rows 7 FIGURE gemm64_start_ns 1268 FIGURE gemm64_end_ns 4153
   ROWS 8 workload     PASS  FIGURE gemm64_cycles 2311 FIGURE rows 8 FIGURE gemm64_start_ns 1218 FIGURE gemm64_end_ns 3529
   rows-sweep: 0 runs failed

Not covered
-----------

The sweep simulates the RTL in Verilator alone, in two states and without
delays. No netlist at 6 or 7 rows was simulated, and the four-state checks
were not run at these heights. The other eight bench runs (tensor, modes,
resets, BIST, registers) were not run at 6 or 7 rows. Every run used seed 1
and a 1.0 ns clock. ``ROWS`` = 7 is no part, and the derivative's layout and
sign-off at 6 rows have their own configurations, which this sweep does not
touch.
