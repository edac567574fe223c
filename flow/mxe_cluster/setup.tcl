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

# Spine stations held in bands across the spine: at the mean place of the tile pins that a group drives or takes, at
# a port edge, or at a fraction of the way between the places of two others. A member with a bit range takes only those
# bits of a station. The placer closes a band to every cell outside its groups, the stations' own gates and buffers
# among them. Every group held so cost wire, repeaters and hold buffers against the free placement, which keeps each
# station between its source and its destinations (doc/plan.rst, Spine stations), so none is held. An entry reads:
#   south_down2 {g_side[1].u_down2_} {drives {u_tile_sw u_tile_se}}
#   noc_ld      {u_noc_ld.}          {at 0.33 {south south_down2}}
#   south_up1_st {{g_return[2].u_up1_data.q[ 102 149} ...} {takes {u_tile_sw u_tile_se}}
set station_groups {}
set station_density 0.3
set station_min_height 8.64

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
set m8_spacing 1.4
set m8_pitch 6.0
set m8_offset 2.0
set m9_width 1.6
set m9_spacing 1.4
set m9_pitch 6.0
set m9_offset 2.0

# Space the M6 to M7 and M8 to M9 via cuts apart, because the default arrays break the deck's spacing rules.
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Widen the M8 and M9 straps to the layers' widest over the tiles' macro bands, which draw the most current.
set macro_band 44.0
set band_strap_width 2.0

# Bumps of each rail at 50 um in x and y, VSS bumps offset from VDD by 25 um in both
set vdd_bump_origin {10.0 17.0}
set vss_bump_offset 25.0
set bump_pitch 50.0
set bump_pad 16.0

# Feed each strap under a pad at its centre and 6 um to either side, which stand for the pad's area.
set bump_feed_spread 6.0

# Drop analysis of the flow, at the slow corner
set slow_supply 0.63
set m8_m9_resistance 0.01

# Take each tile at the 45.6 mW that its own sign-off run gives on the workload.
set tile_power 0.0456

# Scan
set scan_max_length 450
set scan_clocks {core_clk reg_clk}

# Keep synchronizer first stages off the chain ends, which the crossing check fails.
set scan_end_exclude {*first_q*}

# Placement
set place_density 0.55

# Spare cells as in the tile, on a grid of 10 x 11 that puts two columns into the spine and its middle row into the channels
set spare_pitch_x 19.53
set spare_pitch_y 22.78
set spare_keepout 1.0

# Leave out the grid points of the channel east of the spine. Only wires cross it, but the spine's stations may spill
# into its mouth, within a pitch of its first point.
set spare_skip {5_6 5_7 5_8 5_9}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_flop_cell SDFHx1_ASAP7_75t_L
set spare_cells [list $spare_flop_cell AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R TIEHIx1_ASAP7_75t_R]

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30

# Hold is repaired on the extracted wires of the ECO alone, to 8 ps. The gated branches leave neighbouring stations
# 10 to 20 ps apart, and every ps of margin costs some 120 hold buffers. On the layouts at 909 ps sign-off read the
# top's hold at FF 1 to 2 ps below the flow, and 9 ps took the top to 1,339 hold buffers against its 1,300.
set hold_margin 8

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set routing_adjustment 0.25
set eco_hold_target 0
set fill_cells {}
foreach vt {L R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Settings of a derivative part
if {[info exists ::env(MXE_PART)] && $::env(MXE_PART) ne "full"} {
  source [file join $::env(MXE_FLOW) mxe_cluster setup_$::env(MXE_PART).tcl]
}
