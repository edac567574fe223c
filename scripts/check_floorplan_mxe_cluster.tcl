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
