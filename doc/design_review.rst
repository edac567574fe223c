Design review
=============

The plan was reviewed against the statement of work before design work began.
The reviewers worked concrete cases through the plan and reported only faults
that they could show. A second review added DR-12 to DR-14, a review of
the laid-out design DR-15 to DR-20, the review of release 1.0 DR-21 to
DR-25, the review of release 1.1 and of its change DR-26 and DR-27, and the
review of the recovery spin of release 1.3 DR-28 to DR-33, and the review of the
1.1 GHz grade of release 1.4 DR-34 to DR-39, and the review of the power
recovery of release 1.5 DR-40 to DR-44, and the review of the six-row
derivative of release 1.6 DR-45 to DR-50. Each row gives the failing case, the fix
that the specification now carries, and the bench run or flow run that covers
it. A run is named by its bench plusargs (``test=...``) or by its make target.
The Status column says whether that run has been made and what it gave. Tile
sign-off is the whole sign-off run of the tile, whose bench and
gate-simulation checks run the cluster's bench with the tile inside, and
cluster sign-off is that of the top. For DR-1 to DR-20 these are the runs
recorded in ``runs/mxe_tile/06_outline_signoff.rst`` and
``runs/mxe_cluster/08_outline_signoff.rst`` (release 1.0); for DR-21 to DR-25
they are the runs of release 1.1 (``runs/release_1_1.rst``), and for DR-26 and
DR-27 those of release 1.2 (``runs/release_1_2.rst``), and for DR-28 to
DR-33 those of release 1.3 (``runs/release_1_3.rst``), and for DR-34 to DR-39
those of release 1.4 (``runs/release_1_4.rst``), and for DR-40 to DR-44 those
of release 1.5 (``runs/release_1_5.rst``), and for DR-45 to DR-50 those of
release 1.6 (``runs/release_1_6.rst``). The run
records in ``runs/`` have the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 7 26 24 18 19

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - serious
     - Complex expansion formed -Im as an INT8 operand. For a = -128j and
       b = j the row needs +128, which wraps to -128, so Re(ab) read -128
       instead of +128.
     - The imaginary part passes unchanged with a negate flag, and the cell
       negates its 16-bit product. No operand is negated.
     - ``test=tensor_complex`` (all combinations of -128, -127, -1, 0, 1 and
       127 in each part), on RTL and on the synthesized netlist
     - Passed in tile sign-off, in the bench and in gate simulation of the
       synthesized and final netlists.
   * - DR-2
     - serious
     - Staging tensor operands by shifting them through the skew registers
       took 8 cycles for a column of B and 4 for a row of A, so the latency
       summed to 21 to 24 cycles against the limit of 18.
     - Beats load the skew registers in parallel, and one 32-bit bus per row
       loads every cell's operand registers in one cycle.
     - ``test=tensor_real`` and ``test=tensor_complex`` print
       ``FIGURE tensor_latency_cycles`` with the last beat aimed at each tile
       in turn
     - Passed in tile sign-off, 14 cycles at worst against 18.
   * - DR-3
     - serious
     - With ROWS at 6 or 7, all of A on every tile needed more words than A0
       and A1 hold, which forced a second pass and missed the scaled cycle
       limit.
     - C is split into quarters. Each tile holds 32 rows of A and 32 columns
       of B, and runs 32, 40 or 48 passes for ROWS 8, 7 or 6.
     - ``test=workload`` at ROWS = 8, and ``make rows-sweep`` at ROWS 6, 7
       and 8 against the model
     - ``test=workload`` passed in tile sign-off, 2,311 cycles. ``make
       rows-sweep`` passed, 2,885 cycles at ROWS 7 and 3,383 at 6.
   * - DR-4
     - serious
     - A sum drained only when the next first-k flag arrived, so the last
       pass of a GEMM never drained. With K below 16 the next flag
       overwrote drain registers still waiting for the result bank.
     - Every pass drains itself on its last-k flag, which acts as the flush
       wave, and a pass starts no sooner than max(K, 2 ROWS) cycles after
       the previous one.
     - ``test=short_k`` (K = 1, 2, 8, 9, 15, 16, 17 and 64, and a single
       GEMM with no later command)
     - Passed in tile sign-off, in the bench and in gate simulation of the
       synthesized and final netlists.
   * - DR-5
     - serious
     - The bank scoreboard let a tensor GEMM start while a systolic GEMM still
       held partial sums in the array. In the other order, tensor results
       held by a low ``dsp_out_ready`` were overwritten.
     - A GEMM starts only after the previous GEMM has retired, so the array,
       its staging registers and the drain are empty when the mode bit
       changes. A tensor GEMM waits until earlier tensor results are sent.
     - ``test=modes`` (systolic, tensor, systolic with both ready inputs low
       for 300 cycles around each change)
     - Passed in tile sign-off, in the bench and in gate simulation of the
       synthesized and final netlists.
   * - DR-6
     - serious
     - With an asynchronously asserted internal reset and a registered ready,
       ``dsp_in_ready`` stayed 1 at the next edge, so the DSP counted a beat
       as taken while the input register reset.
     - Both resets are synchronized for assertion and release, every port
       ready and valid is gated by the synchronized reset, and a reset lasts
       at least four cycles with the clock running.
     - ``test=reset_core`` and ``test=reset_reg`` (each reset alone at
       several clock phases during traffic, a protocol assertion on every
       port, and a beat offered in the first cycle after release)
     - Both passed in tile sign-off, in the bench and in gate simulation of the
       synthesized and final netlists.
   * - DR-7
     - serious
     - The six macros of each tile (16 mW) sit in a band at the cluster's
       outer edges drawing about 3.5 W/mm2. Scaled from the kit's measured
       drops, a 2% share at the top was exceeded with bumps 50 um apart.
     - The 3% limit is shared as 0.5% in the tile and 2.5% at the top. The
       specification states the bump pitch and pad size, and the M8 and M9
       straps over the macro bands are widened.
     - The sign-off ``ir`` check at both levels, with the bump sites as
       sources and the required macro powers
     - Tile passed in tile sign-off, 0.42% on VDD and 0.40% on VSS against
       0.5%. Top passed in cluster sign-off, 0.87% on each against 2.5%.
       Both are estimates on the planned macro power.
   * - DR-8
     - minor
     - ``dsp_out_ready`` and ``noc_st_ready`` cannot drive a single flop,
       because the transfer and the load of the next beat share one edge.
     - These paths have their own line in the port budget.
     - Sign-off setup at SS on the paths from both inputs
     - Passed at the top in every mode and corner in cluster sign-off,
       +65.2 ps worst setup at SS, on ``dsp_out_ready``.
   * - DR-9
     - minor
     - Two 76 um tiles and a 40 um spine need 192 um, not 190, and a 250 um
       height left a 6 um channel for about 170 west pins.
     - The outline is derived from its parts, about 194 x 254 um with a
       10 um channel, and the west pins are listed with their layers.
     - ``make check-floorplan`` (die size, channel width and pin sides)
     - Passed, 195.264 x 250.56 um with an 8.64 um channel and 209 west pins
       (``runs/mxe_cluster/08_outline_signoff.rst``).
   * - DR-10
     - minor
     - The plan's utilization excluded the macros, while the sign-off
       command's ``utilisation_pct`` includes them.
     - Utilization is defined once in the specification, and the README
       reports both figures.
     - ``make check-floorplan`` and the sign-off placement figure
     - ``make check-floorplan`` passed, 54.2% placed
       (``runs/mxe_tile/06_outline_signoff.rst``). Sign-off ``placement``
       passed in tile sign-off, ``utilisation_pct`` 69.4% against 55.8% by
       the specification, final.
   * - DR-11
     - minor
     - A systolic GEMM with K = 512 and every operand at -128 sums to 2^23,
       one past the 24-bit maximum.
     - Sums wrap at 24 bits in both modes, and the specification says so.
     - ``test=wrap`` (K = 511 and K = 512 at -128)
     - Passed in tile sign-off, in the bench and in gate simulation of the
       synthesized and final netlists.
   * - DR-12
     - serious
     - Tensor mode had no conjugate, so the Gram matrix and the matched
       filter were not exact. For h = -128j the Gram term conj(h) h must be
       +16,384, but h h gives -16,384, and a conjugate formed by the DSP
       needs +128 in INT8.
     - The tensor GEMM command carries a conjugate bit for each operand. It
       moves the negate flag to the other imaginary term of the block, so
       no INT8 operand is negated.
     - ``test=tensor_complex`` (all four conjugate settings, including the
       Gram term of h = -128j)
     - Passed in tile sign-off, in the bench and in gate simulation of the
       synthesized and final netlists.
   * - DR-13
     - serious
     - A reset of ``core_clk`` alone could repeat or lose a control-port
       access. A request left high from before the reset was executed again
       once the core left reset, and an access cut by the reset lost its
       acknowledge. A 4 ns reset is shorter than one ``reg_clk`` period.
     - The core side of the crossing keeps a reset flag until the
       ``reg_clk`` side has acknowledged it. Meanwhile the port takes no new
       access, and an access in progress completes once with ``reg_ack``.
       If the core had carried it out before the reset took hold, a read
       returns the read data or 0, depending on the phase, and the reset
       undoes a write. Otherwise the access either ends with zero data and
       no effect or is carried out once after the reset. Both sides of the
       handshake restart clean.
     - ``test=reset_core`` (core reset during an access and an access
       started during the reset, each pushing exactly one command or none,
       and pairs of four-cycle core resets 4 to 40 cycles apart; the pairs
       hung the port until the core side took only a fresh acknowledge)
     - Passed in tile sign-off, in the bench and in gate simulation of the
       synthesized and final netlists.
   * - DR-14
     - serious
     - Flops behind a closed clock gate missed the synchronous reset. A unit
       stalled by ``noc_st_ready`` = 0 with its gate closed kept stale flags
       through the reset and acted on them afterwards.
     - The synchronized reset is OR-ed into the enable of every functional
       clock gate, so every gated flop sees edges during reset.
     - ``test=reset_core`` (reset while the stores are stalled and the array
       is idle, then a GEMM whose results are checked)
     - Passed in tile sign-off, in the bench and in gate simulation of the
       synthesized and final netlists.
   * - DR-15
     - moderate
     - The tile was laid out at 77.76 x 125.28 um, which is 51.8% placed
       utilization against the 54% of the statement of work, because the
       height was snapped up to a 4.32 um grid to hold the macro stack. The
       floorplan check allowed anything down to 41%.
     - The height follows the core area on the aspect-derived width and is
       snapped to 8.64 um, 120.96 um, and the channel mouths take what the
       macro stack leaves. ``make check-floorplan`` holds placed
       utilization to 53% to 55%.
     - ``make check-floorplan`` (54.2%) and its failing case
       ``make check-floorplan-outline-bad`` (51.7% on the old outline); the
       ``goals`` check of both sign-off runs (die area)
     - Passed, ``runs/mxe_tile/06_outline_signoff.rst``.
   * - DR-16
     - moderate
     - The BIST select flops were held by case analysis in every mode, so the
       select of every macro input mux was timed in no mode.
     - The select flops are left free in every mode, so their paths are
       timed as single-cycle paths. Only ports driven by the tester stay
       under case analysis.
     - ``slack`` and ``exceptions`` of both sign-off runs, and
       ``make flat-timing``
     - Passed, ``runs/mxe_tile/06_outline_signoff.rst`` and
       ``runs/mxe_cluster/08_outline_signoff.rst``.
   * - DR-17
     - moderate
     - The specification left open whether a scratchpad write in flight at a
       core reset lands. Without the reset of ``ce_q`` in the R bank wrapper
       a result write still happened seven edges into the reset, and no run
       noticed.
     - The interface now fixes the edges: the last access completes at edge
       E + 5 after the reset is sampled, and no macro is enabled from E + 6
       until the reset ends.
     - ``test=reset_core`` with ``+reset_at=220``, checked in the macro
       models
     - Passed in both sign-off runs' bench, gate simulation and mutant
       checks.
   * - DR-18
     - moderate
     - Hold repair added about 3,400 buffers to the tile and 5,400 to the
       top. The tile's placement step repaired nets before the clocks were
       defined and buffered ``core_clk`` as data, so its tree was 15 levels
       deep, and 5% OCV on 400 ps of unshared clock path cost some 40 ps on
       every hold check between leaves.
     - The clocks are defined before that repair, the chains are stitched
       again by clock leaf after the tree, and station-driven tile inputs
       get their 25 ps minimum delay.
     - The tile and top layouts (``runs/mxe_tile/05_hold_buffers.rst``,
       ``runs/mxe_cluster/07_cell_growth.rst``) and both sign-off runs
     - Passed: 978 and 1,662 hold buffers, hold met at every corner.
   * - DR-19
     - minor
     - The SRAM slack check passed with macro pins that no path reached, the
       very fault it exists to catch.
     - The check fails on any untimed macro signal pin not listed with its
       reason. None is listed.
     - ``make check-sram-slack`` and its failing case
       ``tests/cases/sram_untimed_input.sdc``
     - Passed on the final tile; the case fails as it must.
   * - DR-20
     - minor
     - A clock gate held open changes no output, so the bench could not tell
       an always-on array or BIST clock from a gated one, and five mutants
       survived.
     - The interface states when each gated clock runs. An own simulation,
       which may probe inside the design as the sign-off bench may not,
       counts the gated edges.
     - ``make check-clock-gating`` and ``make check-clock-gating-bad`` (each
       of the five mutants and one more)
     - Passed; each case fails as it must.
   * - DR-21
     - moderate
     - ``tools/README.rst`` ran the floorplan check, the views check and the
       hand-off extraction and SDCs in OpenROAD, and flat timing in OpenSTA,
       with no reason given, where the open tools may stand in only for a
       step that the project's tools were seen to fail at.
     - Each of these steps, and the SRAM slack check, was run in the layout
       tool. The floorplan check, the views check's pins and ports and the
       SRAM slack check now run there, and since release 1.2 the hand-off
       SDCs too (DR-26). For the hand-off extraction, the views check's
       modes, flat timing and the layout pictures, ``tools/README.rst``
       records the command and what the layout tool did wrong.
     - ``make check-floorplan``, ``make check-floorplan-cluster``,
       ``make check-views``, ``make check-sram-slack`` and their failing
       cases; ``tools/README.rst``, "Open tools"
     - Passed on the 1.1 layouts with the checks in the layout tool; each failing case
       fails as it must. The hand-off SDCs' step was moved and checked again
       under DR-26.
   * - DR-22
     - minor
     - A clone of ``main`` carries no tag, so the README's "tag v1.0" named
       nothing that a reader of the repository could find.
     - ``doc/releases.rst`` keeps each release's commit, changes, verdicts
       and known limits, and the README names the current release and its
       commit.
     - ``doc/releases.rst``
     - Written for 1.0 and 1.1.
   * - DR-23
     - minor
     - The release run's layouts were identical to the recorded ones; a later
       release must show the same.
     - The release record compares the rebuilt final DEFs and GDS of both
       levels with those of the recorded sign-off runs by their SHA-256.
     - The release run of 1.1, ``runs/release_1_1.rst``
     - Passed: the release run of 1.1 rebuilt both levels' final DEFs and
       GDS with the SHA-256 of the recorded runs (``runs/release_1_1.rst``).
   * - DR-24
     - moderate
     - The top met the tile's budgets only through the tile's real timing:
       ``ld_`` inputs arrived 16.6 ps after the tile's edge against the
       tile's 25 ps minimum, and the spine needed tile outputs held 6.2 ps
       past the edge against 0. A tile ECO within its budgets could break the
       top without either level's sign-off seeing it.
     - The top's ECO times every station pin of every tile against the
       budgets' maximum and minimum delays as well as through the tile's
       timing view, and repairs hold on the spine's side; the tile holds its
       station outputs for 30 ps, and its scan inputs give the spine 70% of
       the shift period. The budget check fails on any negative margin.
     - ``make port-budgets`` (``doc/port_budgets.rst``) and
       ``make port-budgets-bad`` (``tests/cases/port_budgets_fast_spine.sdc``)
     - Passed on the 1.1 layouts: every margin 0 or more (least +190.5 ps
       setup, +15.7 ps hold); both bad cases fail as they must.
   * - DR-25
     - moderate
     - The flow's extraction gave 9% more wire capacitance than sign-off's,
       so the flow repaired against wires that sign-off does not see, and its
       setup slack read 6 ps (tile) and 13.5 ps (top) below sign-off's.
     - The flow's layer and via RC is fitted to sign-off's extraction
       (``flow/common/rc.tcl``), and the flow extracts with one layer of
       surroundings.
     - ``make rc-correlation`` on the final layouts against the sign-off runs
     - Made on the 1.1 layouts: capacitance +3.1% (tile) and +1.1% (top);
       setup and hold within 3.1 ps of sign-off's but for two paths that
       ``doc/plan.rst`` explains (7.2 and 5.8 ps).
   * - DR-26
     - minor
     - ``tools/README.rst`` gave a reason for writing the hand-off SDCs in
       OpenROAD that was no failure of the layout tool: its SDCs name another
       reference register for each port budget, 0.026 ps earlier, and both
       are valid choices.
     - The layout tool writes the hand-off SDCs. With its SDCs the views
       check passes and OpenSTA's slacks move by at most 0.36 ps, the gap
       between the two registers' clock arrivals (``tools/README.rst``,
       "Hand-off SDCs").
     - ``make check-views``, ``make check-views-bad`` and
       ``make check-views-eco1``
     - Passed: 17 of 17 checks on the views of releases 1.1 and 1.2; each
       spoiled view fails as it must.
   * - DR-27
     - moderate
     - Stop on error as first asked left open what happens at the edge at
       which ``STATUS[9]`` is set: a command that meets the start rule at that
       edge could start or not, so a design that stops one edge late, and
       lets one more command start, would pass any bench. A metal-only change
       also cannot add a register to the scan chains, so the new register is
       seen by no scan pattern.
     - ``doc/interface.rst`` ("Stop on error") fixes the edges: a command that
       meets the start rule at the edge E at which the error is set starts,
       none starts from E + 1 until the release, and a release at edge C lets
       a command start from C + 1. ``doc/plan.rst`` ("Stop on error") states
       what scan leaves untested, and the reset of the new register is
       checked on the changed top's netlist.
     - ``test=regs +stop_on_error`` (the edge sweep among its cases) on the
       RTL, the synthesized netlist and the final netlist of
       ``mxe_cluster_eco1``; ``make check-reset-unknowns-eco1`` and its
       failing case
     - Passed in the sign-off of ``mxe_cluster_eco1``; the failing case fails
       as it must.
   * - DR-28
     - moderate
     - The top's ECO timed the tile budgets from input and output delays
       referenced to a top register whose clock path shares nothing with the
       stations' in the timer, so each budget hold check carried the on-chip
       variation of both trees. On the 1.1 top the two clocks lay 47.2 ps
       apart at SS on the check from ``u_tile_nw/tout_data[38]`` to
       ``g_return[0].u_up1_data.q[36]``, and the ECO spent about 1,380 hold
       buffers on the budgets.
     - The ECO times the tile pins through a budget model of the tile, whose
       arcs from its clock pin are the tile's insertion delay at the corner
       plus its budget share, with the model's derate at 1.0, so the common
       path down to the tile pins' branch is credited and the tile's own
       insertion delay is counted once. With the credit off the new checks
       were shown to give the 1.1 budget slacks less the two parts of the
       edge (``runs/mxe_cluster/10_budget_common_path.rst``).
     - ``make check-budget-model`` and ``make check-budget-model-bad``
       (a model without the insertion delay, the credit turned off);
       ``make port-budgets``; ``make flat-timing``; the record above
     - Passed on the 1.3 top: 10.69 ps of credit at SS and 6.53 ps at FF on
       every one of the 1,708 budget hold checks, 899 hold buffers at the top
       (2,006 in 1.2), every port budget margin 0 or more; both failing
       cases fail as they must.
   * - DR-29
     - serious
     - Gated by a stream's valid, the stations that carry the tiles' reset
       (``u_down1_reset``, ``g_side[*].u_down2_reset``) would see no edge on
       an idle spine after the top's reset is released, so the tiles would
       stay in reset until the first command, and then drop it.
     - The reset stations stay on the free clock, and every gate ORs the
       synchronized reset of its domain into its enable (``doc/plan.rst``,
       "Clock gates"; ``doc/interface.rst``, "Clock gating").
     - ``make check-clock-gating`` (window ``reset_release``: each tile's
       reset input high within four edges of an idle release) and its
       failing case ``tests/cases/clock_gate_reset_station_gated.sed``
     - Passed on the 1.3 RTL; the failing case fails as it must.
   * - DR-30
     - serious
     - Gated only by a command, tensor or store valid, the stations that carry
       ``bist_we``, ``bist_addr`` and ``bist_data`` down and ``bist_fail`` up
       would hold still through a March C- run, which would then see a frozen
       address and stale fail bits.
     - Those stations open while a BIST run is pending or running
       (``bist_run``), through its last compare.
     - ``make check-clock-gating`` (windows ``bist``, ``bist_operations`` and
       ``bist_last_compare``, on a run with a fault planted in B1 of every
       tile, which must read ``BIST_FAIL`` 0x208208) and its failing cases
       ``bist_operations_frozen``, ``fail_bits_early`` and
       ``fail_bits_frozen``; ``test=bist`` and ``test=bist_fault`` in both
       sign-off runs
     - Passed; each failing case fails as it must.
   * - DR-31
     - moderate
     - A spin that spends slack on power and hold buffers can meet the
       specification's bars with no margin left, so that the next change at
       either level breaks them. The first gated tile met setup by only
       +18.8 ps at SS.
     - Beyond the bars, setup at SS stays at least +25 ps at each level and in
       flat timing, and hold at FF at least +5 ps. The tile repairs setup
       15 ps past the period in its tree and route steps, and the top's ECO
       pads hold to 7 ps.
     - Whole sign-off runs of both levels; ``make flat-timing``
     - Passed: tile +37.2 ps and +8.6 ps, top +54.6 ps and +6.4 ps, flat
       timing +37.2 ps and +6.4 ps (``runs/release_1_3.rst``).
   * - DR-32
     - moderate
     - The top's placement builds the ``scan_en`` tree with a repair that runs
       before the constraints are read. It kept the clock ports' nets out,
       but buffered the nets behind the new clock gates by fanout, so the
       gated branches began with data buffers, the top's clock arrivals
       spread from 341 to 375 ps at SS and the layout needed 6,918 hold
       buffers.
     - That repair leaves every clock gate's output net alone as well.
     - The top's tree latency report and hold buffer count,
       ``runs/mxe_cluster/11_clock_gating.rst``; the sign-off's ``clocks``
       check
     - Made: arrivals from 308 to 328 ps, and no data buffer on a gated
       clock net.
   * - DR-33
     - minor
     - Seven mutants of the 1.3 RTL survive the sign-off bench. Four hold a
       clock gate open or shut its reset term (tile 17 and 90, top 20, 104
       and 110), which changes no output. Tile 12 inverts one address bit of
       the B1 wrapper at every access, which reads every word back as
       written. Top 95 loads ``slot_last`` at every edge but a systolic
       start, which shows only when another command's field passes the
       spine during a systolic GEMM. The locked bench does neither.
     - Own checks in which the bench may look inside the design: the gated
       clock check counts each gate's edges in windows, and a directed bench
       runs a LOAD beside a systolic GEMM and checks every A and B write at
       the macro pins against the word's address (``doc/plan.rst``,
       "Directed checks").
     - ``make check-clock-gating-bad`` and ``make check-directed-bad``, each
       survivor planted by a case in ``tests/cases``
     - Passed: every case fails on its survivor, and both good runs pass.
       The sign-off's bars are met (tile 28 of 30 and 19 of 20, top 29 of
       30 and 17 of 20).
   * - DR-34
     - major
     - The specification gives the macros' power at 1.0 GHz. Signed off at
       1.1 GHz with the same figures, the tile would count its 24 macros'
       accesses at the faster clock with the slower clock's energy, and the
       cluster's power would read about 13 mW low.
     - The 1.1 GHz grade's tile limits give the macros 3.3, 3.3 and 2.2 mW,
       for the same accesses per cycle, and both 1.1 GHz configurations run
       the workload at 909 ps. The cluster's power is capped at 177 mW at
       1.0 GHz and 195 mW at 1.1 GHz.
     - Sign-off ``power`` of ``mxe_tile_1100`` and ``mxe_cluster_1100``
     - See ``runs/release_1_4.rst`` for the figures of both grades.
   * - DR-35
     - major
     - ``--release`` allows nothing open. If the faster grade stays OPEN
       under the three-attempt rule, a release run with ``--release`` on all
       four levels fails, and the project's checks after it never run.
     - ``make signoff`` takes ``SIGNOFF_GRADE_ARGS`` for the two 1.1 GHz levels,
       ``SIGNOFF_ARGS`` by default, so that a release can hold the 1.0 GHz
       levels to the release bars and run the faster grade without them. The
       project's checks run after the four sign-offs whatever the faster
       grade's verdict.
     - ``make signoff SIGNOFF_ARGS=--release`` (``mk/signoff.mk``)
     - Not needed for release 1.4: both grades passed with the release
       bars.
   * - DR-36
     - major
     - A path keeps its delay and loses 91 ps at 909 ps, so every path of the
       release 1.3 sign-off under +101 ps at SS misses the grade's +10 ps.
       These were the tile's multiplier and accumulate stages (-53.8 ps at
       909 ps) and the top's ``dsp_out_ready`` into the DSP output register
       and the GEMM engine's result flags (-36.4 ps).
     - Every such path class is listed with its fix in ``doc/plan.rst``,
       "Speed grades", before the flow changed. Synthesis builds the array's
       adders for 909 ps, and keeps the stream output stage as a module, so
       that the ready passes one select before each flop.
     - ``runs/mxe_tile/08_grade_1100.rst``,
       ``runs/mxe_cluster/12_grade_1100.rst``; whole sign-off runs of
       ``mxe_tile_1100`` and ``mxe_cluster_1100``
     - Passed (``runs/release_1_4.rst``).
   * - DR-37
     - moderate
     - A late signal moved into a clock gate's enable is checked at the
       gate's clock pin, which lies a gated branch ahead of its registers.
       Moving ``dsp_out_ready`` into the DSP output register's gate lost
       139 ps of tree and 67 ps of the gate's setup at SS.
     - No late port signal goes into a gate's enable. ``doc/plan.rst``,
       "Speed grades", gives the enables' slack at both grades.
     - Flow run of the top in ``runs/mxe_cluster/12_grade_1100.rst``;
       sign-off ``slack`` of both grades
     - Made: the change was dropped, and the enables keep their margin.
   * - DR-38
     - moderate
     - Budgets that stand for a delay of a cell were written as shares of
       the period in places. The tile's sign-off configuration gave the
       station inputs' 25 ps as 2.5%, which at 909 ps would ask the top for
       22.7 ps only.
     - ``doc/plan.rst``, "Speed grades", lists each budget as a share or in
       ps. The 1.1 GHz tile configuration gives the minimum as 2.75% (25 ps),
       and the constraints keep 25 ps and 30 ps in both grades.
     - ``make port-budgets`` at both grades; sign-off ``sdc`` of both tile
       configurations
     - See ``runs/release_1_4.rst``.
   * - DR-39
     - minor
     - Case analysis holds ``test_mode`` in every mode, so the placement's
       estimate gave its net no wire and the repair left it alone. On the
       first top at 909 ps the core synchronizer, placed in the north of the
       spine, saw 0.344 ns of slew against 0.32 ns at SS.
     - The placement step repairs that net with the case lifted, after a new
       estimate, with a 20% margin.
     - Sign-off ``electrical`` of both top configurations
     - Passed.
   * - DR-40
     - serious
     - The macro models' hooks must count the ungated core clock, but a
       model may carry only the LEF's pins, since sign-off's ``macros``
       check compares them and a seventh clock port would stay unconnected
       in the tile's netlist. A reference to the bench's clock would break
       the project's own benches that compile the models.
     - The models keep the LEF's pins and reach ``core_clk``,
       ``core_rst_n`` and ``scan_en`` by an upward reference to the
       enclosing ``mxe_tile``. The ``macros`` check builds a model alone,
       where no reference can resolve, and the cluster's mutant check
       flattens the tiles into ``mxe_cluster``, so the hooks are built under
       ``MXE_SRAM_HOOKS`` and ``MXE_SRAM_HOOKS_SCOPE`` names the cluster in
       its sign-off bench. A lost access and an unknown chip enable after a
       reset are errors of their own.
     - Sign-off ``macros``, ``bench``, ``gatesim`` and ``mutants`` at all
       four levels; ``make check-sram-hooks`` and ``make
       check-sram-hooks-netlist`` (``runs/mxe_tile/09_sram_hook_faults.rst``)
     - Passed (``runs/release_1_5.rst``).
   * - DR-41
     - serious
     - An enable of the macro's access alone passes no edge in reset, since
       the wrapper's enable registers reset to 0. That breaks the rule that
       every gated clock passes every edge in reset and with ``scan_en`` at
       1 (DR-14), and the reset windows of ``make check-clock-gating``.
     - Each macro gate ORs in the wrapper's synchronized reset and takes
       ``scan_en`` as its test enable, as the other gates do. The reset's
       57 of 3,628 workload cycles are in the power prediction
       (``doc/plan.rst``, "SRAM macro clocks").
     - ``make check-clock-gating``, windows ``reset``, ``reset_release`` and
       ``scan`` over the 24 macro gates, and its cases
       ``clock_gate_macro_reset_dropped`` and
       ``clock_gate_macro_test_enable_low``
     - Passed (``runs/release_1_5.rst``).
   * - DR-42
     - serious
     - In 1.4, 374 of the tile's 378 macro input pins kept under 30 ps of
       hold at FF (least +12.2 ps). If the gate's delay made the macros
       capture later, almost every pin would need hold buffers, which might
       not fit under 55% utilization. If the tree absorbs it, the gate's
       clock pin sits ahead of the macros and the enable pays for it.
     - The tree absorbs the gate's delay. ``doc/plan.rst``, "SRAM macro
       clocks", gives the hold at the macro pins, the tile's hold buffers,
       the enable's setup at 909 ps and the slew at the macro's clock pin.
     - Sign-off ``slack`` and ``electrical`` of ``mxe_tile`` and
       ``mxe_tile_1100``; ``make check-sram-slack``; ``make
       check-floorplan``; ``runs/mxe_tile/10_macro_clock_gates.rst``
     - Passed (``runs/release_1_5.rst``).
   * - DR-43
     - serious
     - The cluster's power caps of 135 and 148 mW are not in the locked
       limits, so nothing in ``make signoff`` measured them, and an open cap
       had no way through a release run that allows nothing open.
     - ``make check-power-caps`` reads sign-off's ``power_mw`` of
       ``mxe_cluster`` and ``mxe_cluster_1100`` against the caps, and fails
       on a figure above its cap or a report that can't be read. ``make
       signoff`` runs it right after the sign-off runs, runs every other
       check when it fails, and then fails.
     - ``make check-power-caps`` and ``make check-power-caps-bad`` in the
       release run of 1.5 and in CI
     - Passed (``runs/release_1_5.rst``).
   * - DR-44
     - minor
     - The power figures give 47.1 of the macros' 128.6 mW as idle clock
       energy, not half. A held-open macro gate may be set aside by the
       sign-off's mutant analysis rather than survive, and at the cluster
       level the tile is simulated from its RTL, so the cluster's netlist
       holds no macro gate.
     - The plan gives the figures. ``make check-clock-gating`` catches a
       held-open gate either way, and the hook faults run on the RTL and on
       the tile's netlist.
     - ``make check-clock-gating`` (case ``clock_gate_macro_open``); ``make
       check-sram-hooks-netlist``
     - Passed (``runs/release_1_5.rst``).
   * - DR-45
     - serious
     - A derivative target that stays missed would be listed as pending while
       the release asks for ``--release`` at all six levels. That run allows
       nothing open, so a pending row fails the level, an open tile leaves
       its top open too, and make stops before the project's checks of both
       parts (the fault of DR-35).
     - The derivative's levels take ``SIGNOFF_DERIVATIVE_ARGS``, which a
       release empties while a row is pending, and the full part keeps
       ``SIGNOFF_ARGS``. The derivative is signed off in a make of its own
       after the full part, with no make dependency between them, its checks
       run after a PASS or an OPEN verdict, and ``make signoff`` ends with
       each level's verdict.
     - ``make signoff`` of release 1.6 and its record
     - Passed (``runs/release_1_6.rst``).
   * - DR-46
     - serious
     - A quarter less compute does not give a quarter less area. The macros
       (2,829 um2 a tile), the 39.744 um spine and the channel do not shrink
       with the rows, so the estimate gives a cluster about 12% smaller
       (43,133 against 48,925 um2).
     - The derivative's dies are held to 8,600 um2 (13 height steps by at
       most 44 width steps) and 45,200 um2 (two such tiles either side of a
       spine up to one 1.728 um step wider).
     - Sign-off ``goals`` of ``mxe_tile_r6`` and ``mxe_cluster_r6``
     - Passed (``runs/release_1_6.rst``).
   * - DR-47
     - serious
     - At the only height that keeps about 1:1.6 at 54% (112.32 um), a column
       of the full part's two-column band needs 109.92 um against 104.76 um.
       The other heights each miss a target, so the band must change its
       topology, and the full part's rules (two facing columns, every row
       facing the whole band) can't both hold.
     - The band is a list of columns in the part's settings. Two bands were
       taken through routing and compared by SRAM path slack, the distances
       from the A banks to the rows and from the result banks to the
       ``st_`` and ``tout_`` pins, the channel mouths, congestion and wire
       length (``doc/plan.rst``, "Macro band"). The floorplan check asks
       that every macro's pins face the cells on its nets.
     - ``runs/mxe_tile_r6/01_band_trials.rst``; ``make PART=r6
       check-floorplan``; ``make PART=r6 check-sram-slack``
     - Passed (``runs/release_1_6.rst``).
   * - DR-48
     - minor
     - At six rows ``test=reset_core +reset_at=220`` meets no write in
       flight. The edge also stands in ``make bench`` and in two SRAM hook
       fault cases, one of which expects the very line that the clean
       six-row run gives.
     - The reset edge is a setting of each part (``PART_RESET_EDGE``, 220
       and 216), found from its drain and used by its design descriptions,
       ``make bench`` and its hook cases. ``make check-part-settings`` fails
       a description that names another edge.
     - Sign-off ``bench`` of ``mxe_cluster_r6``; ``make PART=r6
       check-sram-hooks``; ``make check-part-settings-bad``
     - Passed (``runs/release_1_6.rst``).
   * - DR-49
     - minor
     - A second part with its own picture and tables at the head of the
       README would read as a second design, where the statement of work
       asks for one design and a README with one small picture.
     - The full part stays the design and opens the README. The derivative
       is named a second product of the same RTL within the 6 to 8 rows
       that the specification allows, with its results in a table of their
       own and its pictures in its run records.
     - ``README.md``; ``runs/release_1_6.rst``
     - Passed (``runs/release_1_6.rst``).
   * - DR-50
     - minor
     - Some figures of the derivative's order were off. ``cells`` is the
       planned size, and sign-off's ``size`` check allows 1.5 times it
       (63,000 and 42,000). At six rows the GEMM bound is 3,466 cycles, and
       3,467 is the first count that the bench fails. ``make bench`` and
       ``make bench-stop-mutants`` built at eight rows only. The full part's
       VSS feed points at y = 236 to 248 um and x = 182 to 188 um lie off the
       smaller die. The locked catch-all port entry times the top's scan
       ports in ``func``, so the tile alone can take its scan inputs out of
       the functional setup figures.
     - The plan gives the corrected figures and the throughput table.
       ``make PART=r6 bench`` runs in CI. The derivative's bump sites are
       listed again from its own die. The tile times its scan inputs' setup
       only in ``shift``, and the README gives each level's worst functional
       path beside its worst path.
     - CI; sign-off ``ir`` of ``mxe_cluster_r6``; the README's tables
     - Passed (``runs/release_1_6.rst``).
