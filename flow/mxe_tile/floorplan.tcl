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
set widest 0.0
set stack_height [expr {-2 * $macro_halo}]
foreach master $macro_masters {
  set pair [insts_of_master $master]
  if {[llength $pair] != 2} {
    error "expected two instances of $master, found [llength $pair]"
  }
  set master_box [[lindex $pair 0] getMaster]
  set widest [expr {max($widest, [um [$master_box getWidth]])}]
  set stack_height [expr {$stack_height + [um [$master_box getHeight]] + 2 * $macro_halo}]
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

# Stack the macro columns
set stack_bottom [expr {round(($core_y0 + $core_y1 - $stack_height) / 2 / $macro_grid) * $macro_grid}]
set stack_top [expr {$stack_bottom + $stack_height}]
set north_mouth [expr {min($mouth_depth, $core_y1 - $stack_top - $macro_halo)}]
set south_mouth [expr {min($mouth_depth, $stack_bottom - $macro_halo - $core_y0)}]
if {min($north_mouth, $south_mouth) < $min_mouth_depth - 0.001} {
  error "channel mouths of [format %.2f $north_mouth] and [format %.2f $south_mouth] um, least $min_mouth_depth um"
}
puts "macro stack from [format %.2f $stack_bottom] to [format %.2f $stack_top] um, mouths [format %.2f $north_mouth] um north and [format %.2f $south_mouth] um south"
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set east_x [snap_up [expr {$core_x0 + $widest + $channel_width}] $site_width]

# Place the macros, pins facing the channel
set y $stack_top
foreach master $macro_masters {
  lassign [insts_of_master $master] west east
  set height [um [[$west getMaster] getHeight]]
  set y [expr {$y - $height}]
  place_macro -macro_name [$west getName] -location [list $core_x0 $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
  set y [expr {$y - 2 * $macro_halo}]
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
set mouth_x0 [expr {$core_x0 + $widest + $macro_halo}]
set mouth_x1 [expr {$east_x - $macro_halo}]
add_blockage [list $mouth_x0 [expr {$stack_top + $macro_halo}] $mouth_x1 [expr {$stack_top + $macro_halo + $north_mouth}]] 1
add_blockage [list $mouth_x0 [expr {$stack_bottom - $macro_halo - $south_mouth}] $mouth_x1 [expr {$stack_bottom - $macro_halo}]] 1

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
