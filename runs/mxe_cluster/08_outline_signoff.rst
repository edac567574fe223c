Top at the 54% outline
======================

The top was laid out again around the 77.76 x 120.96 um tile of
``runs/mxe_tile/06_outline_signoff.rst``: 195.264 x 250.56 um, two tiles
either side of the 39.744 um spine with the 8.64 um channel. At this tile
height the north tiles sit a whole number of M6 pitches above the south ones,
so the floorplan no longer adds a second M6 track pattern.

Runs
----

The first whole run (commit 4a9541a, before the hold-buffer change) passed
every check but two. ``levels`` failed because the tile had been rebuilt
after its own run, and ``record`` because the outline moved the area
figures:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 357 s
   PASS  ir           2 of 2 items passed, 818 s
   PASS  drc          3 of 3 items passed, 1840 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail mxe_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL mxe_cluster (not signed off): 29 passed; failed: levels, record

Its setup margin was +2.1 ps, on ``dsp_out_ready`` into the DSP output
register, with two hold buffers on that path. The second run, with
``--record``, was made on the layout of commit 9f82dd8, after the tile's clock nets were
kept out of its early repair, the chains were stitched again by clock leaf at
both levels, and the tile views were written from the sign-off extraction.
The ECO stage found setup and hold met on the routed database and changed
nothing.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 272 s
   PASS  ir           2 of 2 items passed, 758 s
   PASS  drc          3 of 3 items passed, 1634 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 292 s
   SIGNOFF PASS mxe_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record

Worst paths
-----------

From the second run's timing reports, with the place of each end in the final
layout (x, y in um; the DSP pins are on the north edge at y = 250.5):

=====  ======  =====  =======  ==================================================================
Mode   Corner  Check  Slack    Path
=====  ======  =====  =======  ==================================================================
func   SS      setup  +65.2    ``dsp_out_ready`` (116.8, 250.5) to ``u_dsp_out.data_q[47]``
                               (106.8, 199.0), the ready input into the enables of the DSP
                               output register, 52 um south of its pin
func   FF      hold   +9.1     ``u_noc_st.data_q[30]`` (94.5, 70.5) to ``u_noc_ld.data_q[194]``
                               (97.0, 67.0), a scan link between neighbouring registers
bist   SS      setup  +65.2    the same path as ``func``
bist   FF      hold   +9.1     the same path as ``func``
shift  SS      setup  +712.5   ``u_ctrl_port.hold_wdata_q[7]`` (33.1, 125.6) to
                               ``u_ctrl_core.wdata_q[7]`` (80.9, 146.3), the control port's
                               crossing under its one-cycle bound
shift  FF      hold   +9.1     the scan link, as in ``func``
=====  ======  =====  =======  ==================================================================

Before and after
----------------

======================================  ==========================  ==========================
Figure                                  ``06_signoff_pass``         This run
======================================  ==========================  ==========================
Outline                                 195.264 x 259.2 um          195.264 x 250.56 um
Die area (goal at most 49,800 um2)      50,612 um2                  48,925 um2
Synthesized cells                       19,181                      19,207
Placed cells, tiles aside               28,867                      25,337
Cell area, final                        4,367.8 um2                 4,055.9 um2
Clock latency, skew (SS)                464 ps, 11.5 ps             275 ps, 9.4 ps
Setup WNS, SS                           +9.8 ps                     +65.2 ps
Hold, FF                                +13.2 ps                    +9.1 ps
Static IR drop, VDD and VSS             0.93%, 0.96%                0.87%, 0.87%
Wire                                    281,597 um                  281,656 um
Power, ``test=workload`` at TT          197.6 mW                    189.6 mW
Mutants (all, control)                  29/30, 18/20                29/30, 19/20
======================================  ==========================  ==========================

Power and IR drop take each tile at the 43.6 mW of its own run and the macros
at their planned power, so they are estimates, as are the paths through the
tiles' macros. The tile's drop (0.42%) and the top's add to 1.29% at most,
within the 3% of the specification. The DRC deck ran on 104 of the die's 520
windows, as the command draws them. The two surviving mutants change only
when a gated clock has edges and are caught by ``make check-clock-gating``.
