Release 1.1
===========

Release 1.1 adds spare cells to both levels, has the top honour the tile's
port budgets, calibrates the flow's wire RC to sign-off's, and checks the
spine stations against their data flow (``doc/releases.rst``). The RTL is
that of release 1.0.

Whole sign-off runs
-------------------

The layouts were built with ``make final-tile gds-tile abstract-tile`` and
``make final-cluster gds-cluster`` (8 threads), and each level then had its
whole sign-off run with ``--record``, which wrote ``runs/signoff.csv``. The
code was that of commit aa37d06 with the report-only change to the top's
route step of commit 1b0cef5 in place.

.. code-block:: text

   signoff run signoff/mxe_tile.toml -j 6 --record
   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       7 of 7 items passed
   SIGNOFF PASS mxe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   signoff run signoff/mxe_cluster.toml -j 8 --record
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       4 of 4 items passed
   SIGNOFF PASS mxe_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record

The project's checks on the same build all passed: the floorplan checks of
both levels and their four spoiled layouts, ``make checks
CHECK_STAGE=final``, ``make scan-shift scan-shift-bad``, ``make flat-timing``,
``make port-budgets`` and ``make port-budgets-bad``.

.. code-block:: text

   check_floorplan: all checks passed                                  (tile, then top)
   PASS stations: 13 station groups on their data flow within 10.0 um;
   PASS spares: 22 groups of 11 cells, 25.3 um2;                       (tile)
   PASS spares: 26 groups of 11 cells, 29.9 um2;                       (top)
   PASS slvt_share mxe_tile: 0 of 22691 cells SLVT, 0.0% (limit 28%)
   PASS slvt_share mxe_cluster: 0 of 26857 cells SLVT, 0.0% (limit 28%)
   PASS sram_slack mxe_tile: every SRAM path keeps 351.9 ps or more (margin 60 ps), 0 untimed pins, each with its reason
   PASS reset_unknowns: every valid, ready and ack known after reset
   PASS clock_gating: every gated clock runs exactly in its windows
   PASS scan_shift mxe_tile: 11 chains, 4527 flops, the longest 412, every pattern intact
   PASS scan_shift mxe_cluster: 64 chains, 24716 flops, the longest 412, every pattern intact
   PASS flat_timing func SS: setup 29.7 ps, hold 31.7 ps, setup total 0.0 ps
   PASS flat_timing func FF: setup 169.2 ps, hold 10.1 ps, setup total 0.0 ps
   port_budgets: every budget met

``make handoff check-views`` on the same build wrote the hand-off views of
both levels and passed all 17 of its checks (``check_views: 17 passed, 0
failed``). The spare cells are in the hand-off netlists, 242 instances
``spare_*`` in the tile's and 286 in the top's, and in the GDS, which
sign-off's ``drc`` and ``lvs`` compared cell by cell with the database
(``0 cells differ between the GDS and the database``).

Release run
-----------

The release run was ``make signoff SIGNOFF_ARGS=--release THREADS=8`` on a
fresh clone of commit e589f67, with an empty build folder and an empty home
folder. It synthesized and laid out the tile from RTL to GDS and views, ran
the tile's whole sign-off with the release bars, did the same for the top,
and then ran the project's own checks, flat timing and the port budget
tables. It took 26 minutes 35 seconds on 15 cores and ended with exit 0.
The commits after e589f67 change only records and documents.

.. code-block:: text

   signoff run signoff/mxe_tile.toml -j 8 --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        54 of 54 items passed, 106 s
   PASS  drc          3 of 3 items passed, 301 s
   PASS  faults       7 of 7 items passed, 3 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mxe_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff run signoff/mxe_cluster.toml -j 8 --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        54 of 54 items passed, 120 s
   PASS  drc          3 of 3 items passed, 719 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 130 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mxe_cluster: 31 passed; not applicable: frozen, antenna, rebuilt

   PASS slvt_share mxe_tile: 0 of 22691 cells SLVT, 0.0% (limit 28%)
   PASS slvt_share mxe_cluster: 0 of 26857 cells SLVT, 0.0% (limit 28%)
   PASS sram_slack mxe_tile: every SRAM path keeps 351.9 ps or more (margin 60 ps), 0 untimed pins, each with its reason
   PASS reset_unknowns: every valid, ready and ack known after reset
   PASS clock_gating: every gated clock runs exactly in its windows
   PASS scan_shift mxe_tile: 11 chains, 4527 flops, the longest 412, every pattern intact
   PASS scan_shift mxe_cluster: 64 chains, 24716 flops, the longest 412, every pattern intact
   PASS flat_timing func SS: setup 29.7 ps, hold 31.7 ps, setup total 0.0 ps
   PASS flat_timing func FF: setup 169.2 ps, hold 10.1 ps, setup total 0.0 ps
   port_budgets: every budget met

No check of either run was left out, and ``signoff/pending`` holds no row.
The checks that do not apply are ``frozen`` (no ECO freezes anything),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view is
listed) and, at the tile, ``levels`` (the tile holds no hardened block). The
floorplan checks of both levels passed, and each of their spoiled layouts
failed as it must, as did the scan shift and port budget cases. The
``doc/port_budgets.rst`` that the run wrote is the committed one, byte for
byte. Every figure of both runs is the recorded one (``record``).

Release 1.0 against 1.1
-----------------------

Each 1.0 figure is that of the recorded 1.0 runs (``runs/release.rst``,
``runs/signoff.csv`` at commit 2eaa7bc), or, for the slack of each mode and
corner, of ``signoff run --only timing`` on the 1.0 layouts rebuilt from
commit 2eaa7bc, whose final DEFs and GDS have the recorded SHA-256. Cell
counts are taken from the final DEFs by instance name: the flow names its
repeaters ``rebufferN`` and its hold buffers ``holdN``. Power, leakage and IR
drop rest on the macros' planned figures and are estimates.

==========================================  ==========  ==========  ==========  ==========
Figure                                      Tile 1.0    Tile 1.1    Top 1.0     Top 1.1
==========================================  ==========  ==========  ==========  ==========
Setup, ``func`` and ``bist``, SS (ps)       +49.4       +29.7       +65.2       +37.9
Setup, ``func`` and ``bist``, FF (ps)       +256.5      +182.6      +178.7      +169.0
Setup, ``shift``, SS (ps)                   +1,124.3    +464.6      +712.5      +720.9
Setup, ``shift``, FF (ps)                   +1,524.1    +976.0      +861.4      +862.3
Hold, every mode, SS (ps)                   +23.4       +10.9       +29.7       +38.2
Hold, every mode, FF (ps)                   +11.2       +7.4        +9.1        +13.8
Die area (um2)                              9,405.8     9,405.8     48,925      48,925
Cell area, sign-off (um2)                   3,493.0     3,541.0     4,055.9     4,172.8
Placed cells                                22,362      22,691      25,337      26,857
Repeaters                                   974         859         4,308       4,150
Hold buffers                                732         920         823         2,006
Spare cells (groups)                        0           242 (22)    0           286 (26)
Routed wire (um)                            151,183     151,398     281,656     281,721
Power, ``test=workload`` at TT (mW)         43.6        43.9        189.6       190.8
Leakage at SS (mW), top without tiles       0.93        0.94        0.20        0.20
Static IR drop, VDD and VSS                 0.42%,      0.42%,      0.87%,      0.88%,
                                            0.40%       0.40%       0.87%       0.87%
==========================================  ==========  ==========  ==========  ==========

Flat timing across both levels gives +29.7 ps of setup at SS and +10.1 ps of
hold at FF, against +49.4 ps and +9.1 ps in 1.0.

Every target of release 1.0 is still met. The figures that got worse:

- Setup at SS, tile +29.7 and top +37.9 ps against +49.4 and +65.2 ps. The
  flow repairs setup until its own timing meets. Its wires used to be 9%
  heavier than sign-off's, so it stopped with 6 to 13.5 ps to spare that only
  sign-off saw; with the calibrated RC it reads sign-off's slack within
  3.1 ps on the tile and 7.2 ps on the top (``doc/plan.rst``, "Flow and
  sign-off parasitics"). The tile's worst path is a multiplier of its array,
  the top's ``dsp_out_ready`` into the DSP output register, as in 1.0.
- The tile's setup at FF and in ``shift``. Its scan inputs now give the spine
  70% of the period (``doc/plan.rst``, "Tile ports"), which leaves the tile
  less time on them: 1.5 ns in ``shift``, and 300 ps on the paths into the
  chains' first flops, which ``func`` times too.
- The tile's hold, +7.4 ps at FF, on ``scan_in[10]`` into the first flop of
  its chain, whose minimum delay is 0; the flow read +10.2 ps there. Flat
  hold across both levels is +10.1 ps, better than 1.0's +9.1 ps.
- Cell area, placed cells and hold buffers. The tile holds its station
  outputs for 30 ps and times its ports on lighter wires, which took 188 more
  hold buffers; the top spends about 1,380 hold buffers on the tile budgets
  (``runs/mxe_cluster/09_spine_stations.rst``). Spares add 25.3 and 29.9 um2.
  Power rises by 0.2 mW in the tile and 1.2 mW in the cluster.

SHA-256 of the layouts
----------------------

The release run rebuilt the layouts of the recorded whole sign-off runs
exactly:

===========================  ================================================================
File                         SHA-256, recorded runs and release run alike
===========================  ================================================================
``mxe_tile`` final DEF       ``c83bf79a5df3e635bc1c9da9bc661eacb79ac724610006f4bfaf1e827f1930ca``
``mxe_tile`` GDS             ``096af90b96b72a63cdf09fc0fbc8e14a869f84d86694bfd072ebb2e8c197528b``
``mxe_cluster`` final DEF    ``7e69a1897635ca8625e7fee8f7afbd9205ee46188a95b0c505958475634551c5``
``mxe_cluster`` GDS          ``b4d74d1c5537d63281b92368f2da5c6a0ef50f02bd74c0a298a8f30edf05d787``
===========================  ================================================================

Release 1.0's were ``fcb407b8`` (tile DEF), ``be691c6a`` (tile GDS) and
``2702e0f8`` (top DEF).

Flow against sign-off
---------------------

``make rc-correlation`` on the layouts and sign-off runs above, in ps; the
table and its causes are in ``doc/plan.rst`` ("Flow and sign-off
parasitics"):

.. code-block:: text

   rc_correlation: mxe_tile wire C 24.8778 pF, R 7350.2 kohm over 24243 nets
   rc_correlation: mxe_tile sign-off wire C 24.1314 pF, R 7342.8 kohm over 24231 nets
   level        mode   corner     setup      hold  signoff_setup   signoff_hold
   mxe_tile     func   slow       26.63     16.69           29.7           10.9
   mxe_tile     func   fast      183.25     10.16          182.6            7.4
   mxe_tile     shift  slow      461.35     16.69          464.6           10.9
   mxe_tile     shift  fast      974.31     10.16          976.0            7.4
   rc_correlation: mxe_cluster wire C 44.0863 pF, R 10655.3 kohm over 27928 nets
   rc_correlation: mxe_cluster sign-off wire C 43.6211 pF, R 10648.0 kohm over 27926 nets
   mxe_cluster  func   slow       30.72     38.52           37.9           38.2
   mxe_cluster  func   fast      167.96     13.87          169.0           13.8
   mxe_cluster  shift  slow      719.94     38.52          720.9           38.2
   mxe_cluster  shift  fast      861.37     13.87          862.3           13.8

``bist`` gives the figures of ``func``. On the 1.0 layouts the flow's
extraction, with the platform's wire RC, gave 9.1% and 9.0% more wire
capacitance than sign-off's, and the flow's final setup at SS read 43.4 ps
(tile) and 51.7 ps (top) against sign-off's 49.4 and 65.2 ps.
