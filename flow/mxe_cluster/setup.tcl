# Cluster settings

# Floorplan
set spine_width 40.0
set channel_limit 10.0
set x_grid 1.728
set y_grid 4.32
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tile_master mxe_tile
set tile_halo 0.54
set tile_places {
  u_tile_nw west north R0
  u_tile_ne east north MY
  u_tile_sw west south R0
  u_tile_se east south MY
}

# Pins
set pins_north {dsp_}
set pins_south {noc_}
set pins_west {core_clk core_rst_n reg_clk reg_rst_n reg_ test_mode scan_}
set vertical_pin_layers {M5 M7}
set horizontal_pin_layers {M4 M6}
set pin_margin 0.032

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.192
set m7_pitch 5.4
set m7_offset 1.0
set m8_width 1.6
set m8_spacing 2.4
set m8_pitch 8.0
set m8_offset 2.0
set m9_width 1.6
set m9_spacing 2.4
set m9_pitch 8.0
set m9_offset 2.0

# Space the M6 to M7 and M8 to M9 via cuts apart, because the default arrays break the deck's spacing rules.
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Bumps
set bump_pitch 50.0
set bump_pad 16.0

# Scan
set scan_max_length 450
set scan_clocks {core_clk reg_clk}

# Keep synchronizer first stages off the chain ends, which the crossing check fails.
set scan_end_exclude {*first_q*}

# Placement
set place_density 0.55

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
