# Tile floorplan

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/mxe_tile/setup.tcl
source $::env(MXE_FLOW)/common/read.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(MXE_FLOW)/common/rc.tcl
set block [ord::get_db_block]

# Measure the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Measure the macro columns
set columns {}
set stack_height 0.0
foreach column $macro_columns {
  lassign $column gap orient align members
  set width 0.0
  set height [expr {-2 * $macro_halo}]
  set insts {}
  foreach {master index} $members {
    set found [insts_of_master $master]
    if {[llength $found] != 2} {
      error "expected two instances of $master, found [llength $found]"
    }
    set inst [lindex $found $index]
    lappend insts $inst
    set width [expr {max($width, [um [[$inst getMaster] getWidth]])}]
    set height [expr {$height + [um [[$inst getMaster] getHeight]] + 2 * $macro_halo}]
  }
  lappend columns [list $gap $orient $align $insts $width $height]
  set stack_height [expr {max($stack_height, $height)}]
}
if {[llength [concat {*}[lmap column $columns {lindex $column 3}]]] != [llength [insts_of_master fakeram*]]} {
  error "the macro band does not hold every macro"
}

# Derive the outline
set core_area [expr {$cell_area * $growth * (1 + $spare_share) / $utilization + $macro_area}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set die_width [format %.3f [snap_up [expr {$core_width + 2 * $core_margin}] $x_grid]]
# The width follows the aspect ratio, the height the core area on that width, so the utilization stays at its target.
set area_height [expr {$core_area / ($die_width - 2 * $core_margin) + 2 * $core_margin}]
set stack_room [expr {$stack_height + 2 * ($core_margin + $macro_halo + $min_mouth_depth)}]
set die_height [format %.3f [snap_up [expr {max($area_height, $stack_room)}] $y_grid]]
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
set planned_utilization [expr {$cell_area * $growth * (1 + $spare_share) / (($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin) - $macro_area)}]
set derivation [report_file floorplan.rpt]
set summary [open $derivation w]
puts $summary "synthesized cell area [format %.1f $cell_area] um2"
puts $summary "macro area [format %.1f $macro_area] um2"
puts $summary "growth $growth"
puts $summary "spare share $spare_share"
puts $summary "utilization $utilization"
puts $summary "core area needed [format %.1f $core_area] um2"
puts $summary "height for the area [format %.3f $area_height] um, for the macro stack [format %.3f $stack_room] um"
puts $summary "die $die_width x $die_height um"
puts $summary "core [join [lmap value $core_box {format %.3f $value}] { }]"
puts $summary "planned utilization after growth [format %.3f $planned_utilization]"
close $summary
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2, die $die_width x $die_height um"

# Make rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
lassign $core_box core_x0 core_y0 core_x1 core_y1

# Place the macro columns, each macro's pins toward the cells that serve it
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set x $core_x0
set previous {}
set channels {}
foreach column $columns {
  lassign $column gap orient align insts width height
  switch $gap {
    edge {set x $core_x0}
    channel {set x [snap_up [expr {$x + [lindex $previous 4] + $channel_width}] $site_width]}
    back {set x [snap_up [expr {$x + [lindex $previous 4] + 2 * $macro_halo}] $site_width]}
  }
  switch $align {
    middle {set bottom [expr {round(($core_y0 + $core_y1 - $height) / 2 / $macro_grid) * $macro_grid}]}
    north {set bottom [expr {floor(($core_y1 - $macro_halo - $mouth_depth - $height) / $macro_grid) * $macro_grid}]}
    south {set bottom [expr {ceil(($core_y0 + $macro_halo + $mouth_depth) / $macro_grid) * $macro_grid}]}
  }
  set top [expr {$bottom + $height}]
  set y $top
  foreach inst $insts {
    set y [expr {$y - [um [[$inst getMaster] getHeight]]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set y [expr {$y - 2 * $macro_halo}]
  }
  puts "macro column at x [format %.3f $x] from [format %.2f $bottom] to [format %.2f $top] um, $orient"

  # Note the channel between facing columns, over the span that both share
  if {$gap eq "channel"} {
    lassign [lrange $previous 6 7] previous_bottom previous_top
    lappend channels [list [expr {[lindex $previous 5] + [lindex $previous 4] + $macro_halo}] [expr {$x - $macro_halo}] \
      [expr {max($bottom, $previous_bottom)}] [expr {min($top, $previous_top)}]]
  }
  set previous [list $gap $orient $align $insts $width $x $bottom $top]
}
foreach inst [insts_of_master fakeram*] {
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] at [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] [$inst getOrient]"
}
check_macros

# Keep cells off the macro edges
foreach inst [insts_of_master fakeram*] {
  set box [$inst getBBox]
  add_blockage [list \
    [expr {max($core_x0, [um [$box xMin]] - $macro_halo)}] \
    [expr {max($core_y0, [um [$box yMin]] - $macro_halo)}] \
    [expr {min($core_x1, [um [$box xMax]] + $macro_halo)}] \
    [expr {min($core_y1, [um [$box yMax]] + $macro_halo)}]] 0
}

# Keep the channel mouths open for routes
foreach channel $channels {
  lassign $channel mouth_x0 mouth_x1 stack_bottom stack_top
  set north_mouth [expr {min($mouth_depth, $core_y1 - $stack_top - $macro_halo)}]
  set south_mouth [expr {min($mouth_depth, $stack_bottom - $macro_halo - $core_y0)}]
  if {min($north_mouth, $south_mouth) < $min_mouth_depth - 0.001} {
    error "channel mouths of [format %.2f $north_mouth] and [format %.2f $south_mouth] um, least $min_mouth_depth um"
  }
  puts "channel from x [format %.2f $mouth_x0] to [format %.2f $mouth_x1], mouths [format %.2f $north_mouth] um north and [format %.2f $south_mouth] um south"
  add_blockage [list $mouth_x0 [expr {$stack_top + $macro_halo}] $mouth_x1 [expr {$stack_top + $macro_halo + $north_mouth}]] 1
  add_blockage [list $mouth_x0 [expr {$stack_bottom - $macro_halo - $south_mouth}] $mouth_x1 [expr {$stack_bottom - $macro_halo}]] 1
}

# Find the supply straps that pins must avoid: each pair has its VDD strap centred at the offset and its VSS strap one
# width and one spacing above.
set keepouts {}
for {set strap [expr {$core_y0 + $m6_offset}]} {$strap < $die_height} {set strap [expr {$strap + $m6_pitch}]} {
  lappend keepouts [list M6 [expr {$strap - 0.5 * $m6_width - $m6_spacing - $pin_margin}] [expr {$strap + 1.5 * $m6_width + 2 * $m6_spacing + $pin_margin}]]
}

# Group the pins by interface
set middle [expr {$die_height / 2}]
set north {}
foreach prefix $pins_north {
  set north [concat $north [ports_with_prefix $prefix]]
}
set south {}
foreach prefix $pins_south {
  set south [concat $south [ports_with_prefix $prefix]]
}
place_edge_pins [lreverse $north] $pin_edge $pin_layers [expr {$middle + 1.0}] [expr {$core_y1 - 0.5}] $keepouts
place_edge_pins [lreverse $south] $pin_edge $pin_layers [expr {$core_y0 + 0.5}] [expr {$middle - 1.0}] $keepouts
place_edge_pins $pins_middle $pin_edge $pin_layers [expr {$middle - 0.5}] [expr {$middle + 0.5}] $keepouts
set grouped [concat $north $south $pins_middle]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [lsearch -exact $grouped [$bterm getName]] < 0} {
    error "port [$bterm getName] belongs to no pin group"
  }
}
puts "pins: [llength $north] north, [llength $south] south, [llength $pins_middle] middle, on $pin_edge"

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

write_stage floorplan
