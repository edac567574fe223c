# Tile settings

# Floorplan
set aspect_ratio 1.6
set utilization 0.54
set growth 1.15
set x_grid 1.728
# A height on the 8.64 um grid puts a tile at any row of the top on its rows and on its M4 and M6 tracks at once.
set y_grid 8.64
set core_margin 0.54
set macro_grid 2.16
set macro_halo 1.08
set channel_width 8.64
set mouth_depth 4.32
set min_mouth_depth 2.16
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Macro band, west to east. Each column gives its gap from the one before (edge, channel or back), its orientation,
# where it stands (middle, north or south), and its macros north to south by master and index.
set macro_columns {
  {edge MY middle {fakeram7_256x32 0 fakeram_256x64 0 fakeram7_128x64 0}}
  {channel R0 middle {fakeram7_256x32 1 fakeram_256x64 1 fakeram7_128x64 1}}
}

# Pins, north to south on the east edge
set pin_edge east
set pin_layers {M4 M6}
set pins_north {ld_ op_ tin_}
set pins_middle {core_clk core_rst_n}
set pins_south {bist_ scan_ tout_ st_}
set pin_margin 0.032

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
# Strap M5 every 2.7 um, as over the macros, because at 54% the rows beside the narrow B macros ended 3 um from a strap.
set m5_pitch 2.7
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set macro_m5_pitch 2.7

# Start the macro straps 1 um in, so that every VDD and VSS pair lands on the macros' M4 pins.
set macro_m5_offset 1.0

# Keep the macro grid's halo under the row halo, so that the rails beside a macro still get vias.
set macro_grid_halo 0.54

# Scan
set scan_max_length 450
set scan_clock core_clk

# Keep synchronizer first stages off the chain ends, which the crossing check fails.
set scan_end_exclude {*first_q*}

# Placement
set place_density 0.62

# Spare cells, one group at each point of the grid: a scan flop on the clock, a mux, two NANDs, two NORs, two
# inverters, a buffer and a tie-high, tied low by the group's own tie cell
set spare_pitch_x 19.44
set spare_pitch_y 19.44
set spare_keepout 1.0
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_flop_cell SDFHx1_ASAP7_75t_L
set spare_cells [list $spare_flop_cell AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R TIEHIx1_ASAP7_75t_R]

# Reserve the spares' share of the cell area in the outline
set spare_share 0.0075

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set hold_margin 10

# Repair setup 15 ps past the period in the tree and route steps. The gated array and drain branches leave the
# multiplier paths about 10 ps of skew against them, and the tile must keep 25 ps of setup at sign-off.
set setup_margin 15

# Repair hold in the ECO on the routed database wherever it is under 12 ps on the flow's extraction. Sign-off
# derates the early arrival at the budgets' reference pin too, which reads the station inputs about 6 ps tighter
# than the flow does, and the tile must keep 5 ps of hold at FF.
set eco_hold_target 12
set eco_hold_margin 12

# Repair
# Objects that the functional constraints hold but repair and the timing views must see free: none, since the
# functional mode leaves the BIST select free.
set free_case_objects {}

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set routing_adjustment 0.25
set fill_cells {}
foreach vt {L R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Settings of a derivative part
if {[info exists ::env(MXE_PART)] && $::env(MXE_PART) ne "full"} {
  source [file join $::env(MXE_FLOW) mxe_tile setup_$::env(MXE_PART).tcl]
}
