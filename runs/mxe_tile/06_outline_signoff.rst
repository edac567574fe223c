Tile at the 54% outline
=======================

The tile was laid out again at 77.76 x 120.96 um, the outline that 54% placed
utilization gives (``doc/plan.rst``, Floorplan), and taken through three
whole sign-off runs on the way to SIGNOFF PASS. The layout flow ran with 8
threads; synthesis to GDS and views takes under two minutes.

Runs
----

The first run (commit 56f143a) failed ``lock``, because the locked limits
with the new die-area goals had not been copied yet, ``record``, because the
outline moved every area figure, and ``ir``:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 683 s
         fail drop/VSS: 0.508 % (at most 0.5), 3.56 mV at load_slew687 (35.64, 73.98)

The worst nodes were the rows just above the east A bank, beside the
narrower B bank (x = 35.4 um, y = 74 um). Those rows start at the B bank's
halo, 3.2 um from the next M5 strap at the 5.4 um pitch, and the tree's upper
clock buffers sat in them. Moving the strap pattern by an offset only moved
the worst spot into the channel (0.567%). With M5 strapped every 2.7 um, the
pitch already used over the macros, the ``ir`` check alone read 0.419% and
0.405% (commit 4a9541a).

The second run (commit 6b03c7b) was made after the hold-buffer change of
``05_hold_buffers.rst`` and passed every check but ``record``. The third,
on the same database with ``--record``, gave:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 240 s
   PASS  ir           2 of 2 items passed, 766 s
   PASS  mutants      2 of 2 items passed, 793 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       6 of 6 items passed, 102 s
   SIGNOFF PASS mxe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Worst paths
-----------

From the third run's timing reports, with the place of each end in the
final layout (x, y in um; the spine-side pins are at x = 77.7):

=====  ======  =====  =======  ==================================================================
Mode   Corner  Check  Slack    Path
=====  ======  =====  =======  ==================================================================
func   SS      setup  +49.4    ``u_array.negate_row[10]`` (45.5, 78.8) to
                               ``g_col[2].g_row[2].u_pe.product[14]`` (44.1, 86.4), the negate
                               flag into a multiplier
func   FF      hold   +11.2    ``g_col[2].g_row[0].u_pe.drain[16]`` (16.4, 114.5) to
                               ``u_array.hold2[16]`` (15.9, 111.2), the drain chain
bist   SS      setup  +49.4    the same path as ``func``
bist   FF      hold   +11.2    the same path as ``func``
shift  SS      setup  +1734.8  ``u_sequencer.mb_last[1]`` (75.5, 109.3) to ``scan_out[0]``
shift  FF      hold   +11.2    the drain chain, as in ``func``
=====  ======  =====  =======  ==================================================================

The functional and BIST modes now time the same paths, since the BIST select
flop is free in both. The tightest input hold is at SS, ``tin_data[13]`` to
its port register 27 um in, at +23.4 ps.

Before and after
----------------

======================================  ==========================  ==========================
Figure                                  ``04_signoff_pass``         This run
======================================  ==========================  ==========================
Outline                                 77.76 x 125.28 um           77.76 x 120.96 um
Die area (goal at most 9,550 um2)       9,741.8 um2                 9,405.8 um2
Placed utilization (target 54%)         51.8%                       54.2%
``utilisation_pct``, macros counted     70.3%                       69.4%
Synthesized cells                       20,113                      20,115
Placed cells                            25,907                      22,362
Cell area, final                        3,802.5 um2                 3,493.0 um2
Clock latency, skew (SS)                352 ps, 30.2 ps             178 ps, 14.2 ps
Setup WNS, SS                           +34.5 ps                    +49.4 ps
Hold, FF                                +11.2 ps                    +11.2 ps
Static IR drop, VDD and VSS             0.42%, 0.40%                0.42%, 0.40%
Wire                                    149,745 um                  151,183 um
Power, ``test=workload`` at TT          45.5 mW                     43.6 mW
Mutants (all, control)                  27/30, 17/20                28/30, 19/20
======================================  ==========================  ==========================

Power, IR drop and the macro paths rest on the typical-only SRAM views and the
planned macro powers, and are estimates. The DRC deck ran on 36 of the die's
104 windows, as the command draws them, with the macros as black boxes. The
three surviving mutants change only when the array clock has edges; they are
caught by ``make check-clock-gating``, outside the sign-off run.
