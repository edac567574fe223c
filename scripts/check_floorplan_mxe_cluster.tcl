# Cluster floorplan checks

set tile [[ord::get_db] findMaster $tile_master]
set tile_width [um [$tile getWidth]]
set tile_height [um [$tile getHeight]]

# Check the outline: two tiles, the spine and the channel
set spine [expr {$width - 2 * $tile_width}]
set channel [expr {$height - 2 * $tile_height}]
set on_grid [expr {abs($width / $x_grid - round($width / $x_grid)) < 1e-6 && abs($height / $y_grid - round($height / $y_grid)) < 1e-6}]
result outline [expr {$on_grid && abs($spine - $spine_width) <= $x_grid && $channel > 0 && $channel <= $channel_limit}] \
  "die $width x $height um, spine [format %.3f $spine] um (plan $spine_width), channel [format %.3f $channel] um (limit $channel_limit)"

# Check the tiles: corners, orientation and grid
set faults {}
foreach {name side level orientation} $tile_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name missing"
    continue
  }
  set box [$inst getBBox]
  set x [expr {$side eq "west" ? 0 : $width - $tile_width}]
  set y [expr {$level eq "south" ? 0 : $height - $tile_height}]
  if {[$inst getOrient] ne $orientation || abs([um [$box xMin]] - $x) > 0.001 || abs([um [$box yMin]] - $y) > 0.001} {
    lappend faults "$name [$inst getOrient] at [um [$box xMin]] [um [$box yMin]], wanted $orientation at $x $y"
  }
  if {abs($x / $x_grid - round($x / $x_grid)) > 1e-6 || abs($y / $y_grid - round($y / $y_grid)) > 1e-6} {
    lappend faults "$name off the grid"
  }
}
result tiles [expr {[llength $faults] == 0}] "[expr {[llength $tile_places] / 4}] tiles; [lrange $faults 0 3]"

# Check pin sides and layers
proc pin_box {name} {
  set pin [lindex [[$::block findBTerm $name] getBPins] 0]
  return [lindex [$pin getBoxes] 0]
}
set spine_x0 $tile_width
set spine_x1 [expr {$width - $tile_width}]
set faults {}
set counts {}
foreach {side prefixes layers} [list north $pins_north $vertical_pin_layers south $pins_south $vertical_pin_layers west $pins_west $horizontal_pin_layers] {
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set member 0
    foreach prefix $prefixes {
      if {[string match "$prefix*" $name]} {
        set member 1
      }
    }
    if {!$member || [$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
      continue
    }
    incr count
    set box [pin_box $name]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $side {
      north { set inside [expr {[$box yMax] == [$die yMax] && $x > $spine_x0 && $x < $spine_x1}] }
      south { set inside [expr {[$box yMin] == [$die yMin] && $x > $spine_x0 && $x < $spine_x1}] }
      west  { set inside [expr {[$box xMin] == [$die xMin] && $y > $tile_height && $y < $height - $tile_height}] }
    }
    if {!$inside || [lsearch -exact $layers $layer] < 0} {
      lappend faults "$name on $layer at $x $y"
    }
  }
  lappend counts "$count $side"
}
result pins [expr {[llength $faults] == 0}] "[join $counts {, }]: DSP in the spine's north end, NoC in its south end, the rest at the west channel's mouth; [lrange $faults 0 3]"

check_layers

# Check that the tile chains pass through the tiles, and the top's own chains
set tile_chains 0
set own {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  lassign [next_scan_load [$bterm getNet] $chain] kind load
  if {$kind eq "block"} {
    incr tile_chains
  } else {
    lappend own $chain
  }
}
set tile_inputs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match {scan_in*} [[$iterm getMTerm] getName]]} {
        incr tile_inputs
      }
    }
  }
}
result tile_chains [expr {$tile_chains > 0 && $tile_chains == $tile_inputs}] "$tile_chains chains reach the $tile_inputs scan inputs of the tiles"
check_scan [lsort -integer $own] $scan_clocks 1

# Check the spare cells: whole groups, tied and placed, spread over the logic
set spare_clock core_clk
set spare_regions_x 3
set spare_regions_y 6
set spare_region_min_cells 200
set spare_share_min 0.005
set spare_share_max 0.012
set spare_reach_max 25
source [file join [file dirname [info script]] check_spares.tcl]

# Check that each spine station lies on its data flow: its mean place, along the spine, between the places of its
# sources and its destinations, within a tolerance. A place is a group's mean, a die edge, or the mean of the tile pins
# that the group drives or takes (in: or out: with the tiles). A member with a bit range takes only those bits.
set station_tolerance 10.0
set station_ends {
  gemm  {u_gemm.}
  store {u_store.}
}
set station_flow {
  dsp_in         {u_dsp_in.}                              {north}                          {down1_data}
  dsp_out        {u_dsp_out.}                             {gemm}                           {north}
  down1_data     {u_down1_data. u_down1_ctrl.}            {dsp_in}                         {north_down2 south_down2}
  noc_ld         {u_noc_ld.}                              {south}                          {down1_lanes}
  down1_lanes    {u_down1_lanes.}                         {noc_ld}                         {north_down2 south_down2}
  north_down2    {g_side[0].u_down2_}                     {down1_data down1_lanes}         {in:u_tile_nw,u_tile_ne}
  south_down2    {g_side[1].u_down2_}                     {down1_data down1_lanes}         {in:u_tile_sw,u_tile_se}
  north_up1      {g_return[0].u_up1_ g_return[1].u_up1_}  {out:u_tile_nw,u_tile_ne}        {gemm north_up2}
  south_up1_tout {{g_return[2].u_up1_data.q[ 6 101} {g_return[3].u_up1_data.q[ 6 101} {g_return[2].u_up1_ctrl.q[ 1 1}
                  {g_return[3].u_up1_ctrl.q[ 1 1}}        {out:u_tile_sw,u_tile_se}        {gemm}
  south_up1_st   {{g_return[2].u_up1_data.q[ 102 149} {g_return[2].u_up1_data.q[ 0 5} {g_return[2].u_up1_ctrl.q[ 0 0}
                  {g_return[3].u_up1_data.q[ 102 149} {g_return[3].u_up1_data.q[ 0 5} {g_return[3].u_up1_ctrl.q[ 0 0}}
                                                          {out:u_tile_sw,u_tile_se}        {south_up2}
  north_up2      {g_return[0].u_up2_ g_return[1].u_up2_}  {north_up1}                      {store}
  south_up2      {g_return[2].u_up2_ g_return[3].u_up2_}  {south_up1_st}                   {store}
  noc_st         {u_noc_st.}                              {store}                          {south}
}

proc station_member {name specs} {
  foreach spec $specs {
    lassign $spec prefix low high
    if {![string equal -length [string length $prefix] $prefix $name]} {
      continue
    }
    if {$low eq ""} {
      return 1
    }
    if {[regexp {^([0-9]+)\]} [string range $name [string length $prefix] end] -> bit] && $bit >= $low && $bit <= $high} {
      return 1
    }
  }
  return 0
}

# Mean place of every group and end
set station_specs [dict create]
foreach {name specs} $station_ends {
  dict set station_specs $name $specs
}
foreach {name specs sources destinations} $station_flow {
  dict set station_specs $name $specs
}
set sums [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  # Name the cells of kept modules (u_dsp_out/...) as flat ones
  set inst_name [string map {\\ {} / .} [$inst getName]]
  dict for {name specs} $station_specs {
    if {[station_member $inst_name $specs]} {
      set box [$inst getBBox]
      dict lappend sums $name [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}
set places [dict create north $height south 0.0]
set faults {}
dict for {name specs} $station_specs {
  if {![dict exists $sums $name]} {
    lappend faults "$name has no placed cell"
    continue
  }
  set ys [dict get $sums $name]
  dict set places $name [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Mean place of the tile pins that a group drives or takes
proc tile_pin_place {spec} {
  lassign [split $spec :] direction tiles
  set sum 0.0
  set count 0
  foreach tile [split $tiles ,] {
    foreach iterm [[$::block findInst $tile] getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match scan_* $pin] || $pin eq "core_clk" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
        set box [$iterm getBBox]
        set sum [expr {$sum + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : -1e9}]
}

foreach {name specs sources destinations} $station_flow {
  if {![dict exists $places $name]} {
    continue
  }
  set ends {}
  foreach end [concat $sources $destinations] {
    if {[string match *:* $end]} {
      lappend ends [tile_pin_place $end]
    } elseif {[dict exists $places $end]} {
      lappend ends [dict get $places $end]
    } else {
      lappend faults "$name: no place for $end"
    }
  }
  set low [tcl::mathfunc::min {*}$ends]
  set high [tcl::mathfunc::max {*}$ends]
  set place [dict get $places $name]
  puts [format "station %-15s %4d cells, mean y %6.1f um, between its sources and destinations %6.1f to %6.1f um" \
    $name [llength [dict get $sums $name]] $place $low $high]
  if {$place < $low - $station_tolerance || $place > $high + $station_tolerance} {
    lappend faults "$name at [format %.1f $place] um, outside [format %.1f $low] to [format %.1f $high] um"
  }
}
result stations [expr {[llength $faults] == 0}] \
  "[expr {[llength $station_flow] / 4}] station groups on their data flow within $station_tolerance um; [lrange $faults 0 3]"
