Contract assertions
===================

Release 1.6 had no check on the contract between dispatch and the tiles. Its
two assertions at the end of ``mxe_sequencer`` had been removed in 86336c6,
because they fired from a random start before reset reached the tile. A
tensor beat that reaches a tile that is not taking beats is dropped, and a
GEMM started while ``array_busy`` is 1 lets the first GEMM's finish clear
``array_busy`` under the second, so either breach would show only as wrong
data or a hung GEMM. The assertions are back as ``contract_gemm`` and
``contract_tin`` (``doc/plan.rst``, "Contract assertions"), behind a guard
that is for simulation alone.

Guard
-----

Three guards were run on the bench of release 1.6 in four states, from
two-state random starts of the tiles alone or of the whole cluster. The
sequencer's ``rst_n`` is the last of five flops without a reset on the free
clock (the synchronizer's two, the two spine stations and the tile's own), so
its first five values are made up.

==================================================  ===============  ====================================  =======================================
Guard                                               Random start     Runs                                  Contract assertions fired
==================================================  ===============  ====================================  =======================================
``rst_n`` alone, the form removed in 86336c6        tiles            ``workload``, seeds 1 to 8, 8 rows    3 of 8 (seeds 1, 2, 5), ``contract_tin`` at 0.5 ns
armed by the first edge with ``rst_n`` at 0         whole cluster    ``workload``, seeds 1 to 8, 8 and 6   4 of 16 (seeds 7 and 8), ``contract_tin`` at 2.5 ns
armed by the first such edge after five edges       whole cluster    ``workload`` and ``tensor_real``,     0 of 64
                                                                     seeds 1 to 16, 8 and 6 rows
==================================================  ===============  ====================================  =======================================

The second guard, armed by a made-up 0, let a made-up 1 and a made-up beat
through in ``u_tile_sw`` or ``u_tile_se``. The third, which is in the RTL
(``contract_edges``, ``contract_armed``), opens only on a reset that the
cluster's pin carried. In the runs from a random start of the whole cluster
the store engine's own ``lockstep_check`` fired at the first edge in 28 of
the 64 runs, since the synchronized reset it waits for can read a made-up 1.
It is left as it is. ``make check-contracts`` therefore starts the tiles
alone at random.

Netlists
--------

Synthesis warns ``FLOW-061`` for the start values of the guard's two flops,
then drops them with the assertions. The synthesized netlists are the same
bytes as those of the release 1.6 build, and no layout stage was redone
(each stage's inputs hash the same). The project's equivalence check proves
the placed tile netlist of each part equal to the RTL with the assertions.

=========  ===========  ===========================  ===========================
Part       Level        Synthesized netlist SHA-256  ``make equivalence-tile``
=========  ===========  ===========================  ===========================
full       mxe_tile     ba983d85                     EQUIVALENT (exit 0)
six rows   mxe_tile     788a1476                     EQUIVALENT (exit 0)
full       mxe_cluster  6cf92092                     not run
six rows   mxe_cluster  848d83e2                     not run
=========  ===========  ===========================  ===========================

The top's RTL changed only in a comment, and its netlists are the same bytes
too.

The build behind these figures was made from 4df2999, whose layout inputs
are those of the release commit, and its final tile DEFs match the release
records (full 0e165188, six rows 5adebf5d). The release layouts and their
sign-offs therefore stand for this RTL.

Planted breaches
----------------

``make check-contracts`` plants each case into a copy of the sources. The
``tensor_real``, ``tensor_complex`` and ``modes`` runs passed on the copy
with the two assertions taken out, and failed on the case's assertion with
them in. At both parts each case printed the same first failure in
``tensor_real`` and ``tensor_complex``:

.. code-block:: text

   contract_tin_outside_mask   Time: 142500  Scope: mxe_cluster_tb.dut.u_tile_ne.u_sequencer.contract_tin
   contract_gemm_strobe_twice  Time: 140500  Scope: mxe_cluster_tb.dut.u_tile_nw.u_sequencer.contract_gemm

In ``modes`` the beat case failed at 2,133.5 ns (2,129.5 ns at six rows) and
the strobe case at 1,425.5 ns. In the same target the twelve bench runs passed
from random starts 1 to 4 of the tiles at both parts. ``make
check-contracts-bad`` saw the check fail on each of its four inputs, as it
must:

.. code-block:: text

   FAIL contracts: contract_bad_beat_to_next_tile is seen without the assertions, in test=tensor_real test=modes
   FAIL contracts: contract_bad_other_assertion does not fail on contract_gemm
   FAIL contracts: 12 runs failed: test=workload ... (start_guard_lost, start 1 of mxe_tile, each on contract_tin)
   FAIL contracts: 12 runs failed: test=workload ... (start_first_reset, start 7 of mxe_cluster, each on contract_tin)

Bench and sign-off
------------------

``signoff run --only lock,design,bench`` ran at all six levels on commit
8eed006, each level into a folder of its own. Every check passed, so each
level gave SIGNOFF PARTIAL, with no failed assertion in any bench run.

==================  ====  ======  =====  =====================================
Level               lock  design  bench  Figures
==================  ====  ======  =====  =====================================
mxe_tile            3/3   14/14   15/15  through the cluster's bench
mxe_tile_1100       3/3   14/14   15/15  through the cluster's bench
mxe_tile_r6         3/3   14/14   15/15  through the cluster's bench
mxe_cluster         3/3   14/14   16/16  GEMM 2,311, tensor 14, March C- 2,571
mxe_cluster_1100    3/3   14/14   16/16  GEMM 2,311, tensor 14, March C- 2,571
mxe_cluster_r6      3/3   14/14   16/16  GEMM 3,383, tensor 14, March C- 2,571
==================  ====  ======  =====  =====================================

``make bench`` passed 12 of 12 runs at eight rows and 12 of 12 at six.

Not run
-------

No layout and no full sign-off was run, since the netlists did not change.
Coverage and mutants run in CI only. The planted cases ran in the project's
four-state simulator, not in the sign-off's two-state one, whose bench runs
only the unchanged RTL here.
