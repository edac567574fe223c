Runs
====

Each row is a run that decided something. Slacks are in ps at the slow corner
(SS, 0.63 V, 100 C) in the functional mode, hold at the worst corner. Figures
that involve the SRAM macros rest on their typical-only views and are
estimates. The record of each run is in the folder of its level.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``mxe_tile/00_rows``: cells at ROWS 6, 7 and 8
     - synthesis
     - met by estimate
     -
     -
     -
     -
     - 15,277, 17,167 and 18,984 cells
   * - ``mxe_tile/01_rebuild``: 11 scan chains
     - route (flow timing)
     - +27.2
     - 0
     - +9.5
     - 0
     - 0 router
     - 77.76 x 125.28 um, 2,964 um2 synthesized
   * - ``mxe_tile/02_macro_order``: three orders of the macro band
     - route (flow timing)
     - +27.2 kept, +35.2, +13.7
     - 0
     - +9.0 to +9.5
     - 0
     - 0 router
     - 147,724 to 158,868 um of wire
   * - ``mxe_tile/03_final_signoff``: ECO, GDS, whole sign-off
     - sign-off
     - +34.5
     - 0
     - +11.2
     - 0
     - 0
     - 3,802 um2 of cells, 57.7% utilization
   * - ``mxe_tile/04_signoff_pass``: bench and structure fixes, record
     - sign-off, SIGNOFF PASS
     - +34.5
     - 0
     - +11.2
     - 0
     - 0
     - 3,802 um2 of cells, 57.7% utilization
   * - ``mxe_tile/05_hold_buffers``: clock nets out of the early repair,
       chains by clock leaf, station minimum delay
     - final, partial sign-off
     - +46.6
     - 0
     - +13.2
     -
     - not run
     - 978 hold buffers against 3,392, 3,582 um2 of cells
   * - ``mxe_tile/06_outline_signoff``: 54% outline, M5 every 2.7 um, whole
       sign-off
     - sign-off, SIGNOFF PASS
     - +49.4
     - 0
     - +11.2
     - 0
     - 0
     - 77.76 x 120.96 um, 9,405.8 um2, 3,493 um2 of cells
   * - ``mxe_cluster/01_first_route``: first routed top
     - route
     - see record
     - see record
     - see record
     - 0
     - 0 router
     - 195.264 x 259.2 um
   * - ``mxe_cluster/02_reset_budget``: reset input delay
     - route
     - +103.7 on the reset path
     - 0
     - see record
     - 0
     - 0 router
     - 195.264 x 259.2 um
   * - ``mxe_cluster/03_placed_tile_views``: clock root, parasitics, grid
     - final
     - +54.3
     - 0
     - +8.8
     - 0
     - 0 router
     - 195.264 x 259.2 um
   * - ``mxe_cluster/04_routed_tile_views``: routed tile's views
     - final, partial sign-off
     - +27.6
     - 0
     - +3.6
     - 0
     - 0
     - 27,824 cells, 4,272 um2
   * - ``mxe_cluster/05_reset_bypass_edge_rows``: reset bypass in kit cells, edge rows
     - final, partial sign-off
     - +9.8
     - 0
     - +13.2
     - 0
     - 0
     - 28,867 cells, 4,368 um2
   * - ``mxe_cluster/06_signoff_pass``: crossing fix, whole sign-off
     - sign-off, SIGNOFF PASS
     - +9.8
     - 0
     - +13.2
     - 0
     - 0
     - 28,867 cells, 4,368 um2
   * - ``mxe_cluster/07_cell_growth``: the top's growth by kind, the tile's
       hold fix applied to the top
     - final, partial sign-off
     - +49.6
     - 0
     - +12.8
     -
     - not run
     - 1,662 hold buffers against 5,366, 29,985 cells
   * - ``mxe_cluster/08_outline_signoff``: top around the 120.96 um tile,
       whole sign-off
     - sign-off, SIGNOFF PASS
     - +65.2
     - 0
     - +9.1
     - 0
     - 0
     - 195.264 x 250.56 um, 48,925 um2, 25,337 cells
   * - ``flat_timing``: both levels flat at the 54% outline, every mode at
       SS and FF
     - flat timing
     - +49.4
     - 0
     - +9.1
     -
     -
     -
   * - ``bist``: March C- from the control port, RTL and synthesized
       netlists
     - simulation, pass
     -
     -
     -
     -
     -
     - 2,571 cycles, fail bits as planted
   * - ``scan_shift``: shift simulation of both levels' final netlists
     - simulation, PASS at both levels
     -
     -
     -
     -
     -
     - 11 and 64 chains, 4,527 and 24,716 flops
   * - ``rows_sweep``: bench runs at ROWS 6, 7 and 8 on the RTL
     - simulation, 12 of 12 runs pass
     -
     -
     -
     -
     -
     - GEMM 3,383, 2,885 and 2,311 cycles
   * - ``handoff``: views of both levels and their checks
     - hand-off views, 17 of 17 checks passed
     -
     -
     -
     -
     -
     - tile Liberty within 0.58 ps of its own port timing
   * - ``make_signoff``: both levels from a clean checkout
     - sign-off, SIGNOFF PASS at both levels
     - +9.8
     - 0
     - +11.2
     - 0
     - 0
     - as the whole runs above
   * - ``release``: release run from a clean checkout, ``--release``
     - sign-off, SIGNOFF PASS at both levels
     - +49.4, +65.2
     - 0
     - +11.2, +9.1
     - 0
     - 0
     - 9,405.8 and 48,925 um2
   * - ``mxe_cluster/09_spine_stations``: station bands against the free
       placement
     - final layout (flow timing)
     - +2.8 to +77.6
     - 0
     - met
     - 0
     - 0 router
     - 279,811 to 331,585 um of wire; the free placement least
   * - ``mxe_cluster/10_budget_common_path``: the tile's budget model at the
       top's ECO, with the common clock path credited
     - final layout (sign-off slack)
     - +67.6
     - 0
     - +10.4
     -
     - 0 router
     - 1,118 hold buffers at the top, against 2,006
   * - ``release_1_1``: release run of 1.1 from a clean checkout,
       ``--release``
     - sign-off, SIGNOFF PASS at both levels
     - +29.7, +37.9
     - 0
     - +7.4, +13.8
     - 0
     - 0
     - 9,405.8 and 48,925 um2; layouts equal to the recorded runs by SHA-256
   * - ``mxe_cluster_eco1/01_stop_on_error``: stop on error on the spare
       cells, three ways of routing the change
     - sign-off, SIGNOFF PASS ``mxe_cluster_eco1``
     - +37.5
     - 0
     - +13.8
     - 0
     - 0
     - 0 cells added, removed, resized or moved; 24 nets rerouted (39 and 40
       before the other nets were held)
   * - ``release_1_2``: release run of 1.2 from a clean checkout,
       ``--release``
     - sign-off, SIGNOFF PASS at all three levels
     - +29.7, +37.9, +37.5
     - 0
     - +7.4, +13.8, +13.8
     - 0
     - 0
     - layouts of 1.1 equal to its recorded ones by SHA-256
   * - ``power_breakdown_1_2``: sign-off's power of release 1.2 by group of
       cells
     - sign-off tables of the 1.2 release run
     -
     -
     -
     -
     -
     - 43.873 mW tile, 190.769 mW cluster
   * - ``mxe_tile/07_clock_gating``: 15 more clock gates in the tile, setup
       repaired 15 ps past the period
     - sign-off
     - +18.8 first, +37.2 with the margin
     - 0
     - +7.3, +8.6
     - 0
     - 0
     - 41.627 mW, 3,477.2 um2 of cells
   * - ``mxe_cluster/11_clock_gating``: 36 more clock gates at the top, gated
       clock nets kept out of the early repair, hold on the ECO's wires
     - final layout, then sign-off
     - +32.2 at 1,304 hold buffers, +54.6 at 899
     - 0
     - +7.4, +6.4
     - 0
     - 0
     - hold buffers 6,918 first, 899 last
   * - ``power_breakdown_1_3``: sign-off's power of release 1.3 by group, with
       each change's figure
     - sign-off tables of the 1.3 runs
     -
     -
     -
     -
     -
     - 41.627 mW tile, 170.295 mW cluster
   * - ``release_1_3``: release run of 1.3 from a clean checkout,
       ``--release``
     - sign-off, SIGNOFF PASS at both levels
     - +37.2, +54.6
     - 0
     - +8.6, +6.4
     - 0
     - 0
     - 3,477.2 and 3,663.0 um2 of cells; layouts equal to the recorded runs
       by SHA-256
   * - ``mxe_tile/08_grade_1100``: the tile at 909 ps, negation folded into
       the product and dropped, ECO hold under 12 ps
     - sign-off at both grades
     - +33.1 folded, +29.5 at 1.1 GHz and +101.8 at 1.0 GHz last
     - 0
     - +1.7 first, +8.8 last
     - 0
     - 0
     - 3,571.5 um2 of cells, 54.2% placed; 129.60 um of height with the fold
   * - ``mxe_cluster/12_grade_1100``: the top at 909 ps, stream output stage
       kept in synthesis, ``test_mode`` repaired, ECO hold margin 8 ps
     - sign-off at both grades
     - -36.4 on the 1.3 layout, +25.2 at 1.1 GHz and +89.3 at 1.0 GHz last
     - 0
     - +3.7 first, +7.1 last
     - 0
     - 0
     - 3,699 um2 of cells, 1,217 hold buffers
   * - ``release_1_4``: release run of 1.4 from a clean checkout,
       ``--release``, four levels on the same layouts
     - sign-off, SIGNOFF PASS at all four levels
     - +101.8, +89.3 at 1.0 GHz; +29.5, +25.2 at 1.1 GHz
     - 0
     - +8.8, +7.1
     - 0
     - 0
     - 3,571.5 and 3,699 um2 of cells; layouts equal to the recorded runs
       by SHA-256
   * - ``mxe_tile/09_sram_hook_faults``: each macro model hook fails on a
       planted fault, on the RTL and with the tile's netlist
     - four-state simulation
     -
     -
     -
     -
     -
     - 7 of 7 faults on the RTL, 6 of 6 on the netlist
   * - ``mxe_tile/10_macro_clock_gates``: one clock gate per SRAM macro,
       balanced in the tree
     - sign-off at both grades
     - +83.1 at 1.0 GHz, +39.4 at 1.1 GHz
     - 0
     - +11.0
     - 0
     - 0
     - 3,536.4 um2 of cells, 54.3% placed, 908 hold buffers; 30.08 mW
   * - ``mxe_cluster/13_port_reference``: the ECO reads its constraints
       again over the extracted wires
     - sign-off at both grades
     - +107.6 at 1.0 GHz, +23.9 at 1.1 GHz
     - 0
     - +2.4 first, +7.1 last
     - 0
     - 0
     - 3,740.4 um2 of cells, 1,124 hold buffers; 124.16 mW
   * - ``release_1_5``: release run of 1.5 from a clean checkout,
       ``--release``, four levels on the same layouts, power caps checked
     - sign-off, SIGNOFF PASS at all four levels
     - +83.1, +107.6 at 1.0 GHz; +39.4, +23.9 at 1.1 GHz
     - 0
     - +11.0, +7.1
     - 0
     - 0
     - 3,536.4 and 3,740.4 um2 of cells; 124.16 and 135.88 mW; layouts
       equal to the recorded runs by SHA-256
   * - ``mxe_tile/11_scan_port_modes``: scan inputs timed for setup in shift
       alone, the ECO's constraints read again over the extracted wires
     - sign-off timing at both grades
     - +118.1 at 1.0 GHz, +27.1 at 1.1 GHz, both functional
     - 0
     - +11.1
     -
     - not run
     - 1,012 hold buffers against 908
   * - ``mxe_tile/12_contract_assertions``: the sequencer's contract
       assertions behind a guard that waits out the reset path's made-up
       edges, on both parts
     - synthesis, equivalence, sign-off lock, design and bench
     - unchanged
     -
     -
     -
     -
     - netlists the same bytes; 2 of 2 planted breaches caught
   * - ``mxe_tile_r6/01_band_trials``: two macro bands of the six-row tile
     - route and ECO (flow timing at 909 ps)
     - +32.2 kept, +34.7
     - 0
     - +12.0, +12.1
     - 0 and 42 gcell edges over the adjusted capacity
     - 0 router
     - 130,544 and 139,765 um of wire; SRAM paths 144.3 and 186.6 ps
   * - ``mxe_tile_r6/02_signoff`` and ``mxe_cluster_r6/01_signoff``: the
       six-row derivative signed off at 1.0 GHz, recorded
     - sign-off, SIGNOFF PASS at both levels
     - +132.3, +90.7
     - 0
     - +11.3, +6.9
     - 0
     - 0
     - 8,151.7 and 43,132.5 um2 of die; 28.93 and 119.25 mW
   * - ``release_1_6``: release run of 1.6 from a clean checkout,
       ``--release``, both parts, six levels
     - sign-off, SIGNOFF PASS at all six levels
     - +118.1, +99.1 at 1.0 GHz; +27.1, +20.7 at 1.1 GHz; +132.3, +90.7 at
       six rows
     - 0
     - +11.1, +6.8; +11.3, +6.9 at six rows
     - 0
     - 0
     - 124.25, 135.98 and 119.25 mW; layouts equal to the recorded runs by
       SHA-256
