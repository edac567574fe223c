# Tile floorplan checks

set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# Check utilization, cells and taps over the core less the macros
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set placed [expr {$cell_area / $free_area}]
set lowest [expr {$utilization - 0.01}]
set highest [expr {$utilization + 0.01}]
result utilization [expr {$placed >= $lowest && $placed <= $highest}] \
  "[format %.1f [expr {100 * $placed}]]% placed, [format %.0f $cell_area] um2 of cells on [format %.0f $free_area] um2, window [format %.0f [expr {100 * $lowest}]]% to [format %.0f [expr {100 * $highest}]]%"

# Check the die on the common grid
set on_grid [expr {abs($width / $x_grid - round($width / $x_grid)) < 1e-6 && abs($height / $y_grid - round($height / $y_grid)) < 1e-6}]
result grid $on_grid "die $width x $height um, width on $x_grid, height on $y_grid"
set ratio [expr {$height / $width}]
result aspect [expr {$ratio >= 0.9 * $aspect_ratio && $ratio <= 1.1 * $aspect_ratio}] "height over width [format %.2f $ratio], plan $aspect_ratio"

# Check the macros: inside the core, apart, turned MY or R0, with their pins toward the cells on their nets
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
  set pin_x 0.0
  set pins 0
  set cell_x 0.0
  set cells 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin_x [expr {$pin_x + [um [lindex [$iterm getAvgXY] 1]]}]
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        set location [[$other getInst] getLocation]
        set cell_x [expr {$cell_x + [um [lindex $location 0]]}]
        incr cells
      }
    }
  }
  set pin_x [expr {$pin_x / max($pins, 1)}]
  set cell_x [expr {$cell_x / max($cells, 1)}]
  set middle_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[lsearch {MY R0} [$inst getOrient]] < 0 || $cells == 0 || ($pin_x - $middle_x) * ($cell_x - $middle_x) <= 0} {
    lappend faults "[$inst getName] [$inst getOrient] with pins at x [format %.2f $pin_x] and its cells at x [format %.2f $cell_x], middle [format %.2f $middle_x]"
  }
}
result macros [expr {[llength $macros] == 6 && [llength $faults] == 0}] "[llength $macros] macros; [lrange $faults 0 3]"

# Check the keep-outs around macros
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    set reach [ord::microns_to_dbu [expr {$macro_halo - 0.001}]]
    if {[$box xMax] > [$halo xMin] - $reach && [$box xMin] < [$halo xMax] + $reach && [$box yMax] > [$halo yMin] - $reach && [$box yMin] < [$halo yMax] + $reach} {
      lappend intruders [$inst getName]
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result keepouts [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"
result mouths [expr {$soft >= 2}] "$soft soft blockages at the channel mouths"

# Check pin sides and layers
set off_edge {}
set strap_boxes {}
set full_straps 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
          lappend strap_boxes [list [$wire yMin] [$wire yMax]]
          if {[$wire xMin] <= [$die xMin] && [$wire xMax] >= [$die xMax]} {
            incr full_straps
          }
        }
      }
    }
  }
}
set signal_pins 0
set spanning 0
set on_strap {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne "M6"} {
          lappend off_edge "[$bterm getName] on $layer"
        }
        if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
          incr spanning
        }
        continue
      }
      incr signal_pins
      if {[lsearch -exact $pin_layers $layer] < 0 || [$box xMax] != [$die xMax]} {
        lappend off_edge "[$bterm getName] on $layer at [um [$box xMin]] [um [$box yMin]]"
      }
      if {$layer eq "M6"} {
        foreach strap $strap_boxes {
          if {[$box yMax] > [lindex $strap 0] && [$box yMin] < [lindex $strap 1]} {
            lappend on_strap [$bterm getName]
          }
        }
      }
    }
  }
}
result pins [expr {[llength $off_edge] == 0}] "$signal_pins signal pins on the $pin_edge edge on $pin_layers; [lrange $off_edge 0 4]"
result supply_pins [expr {$spanning > 0 && $spanning == $full_straps}] "$spanning supply pins on the $full_straps M6 straps across the die"
result pin_straps [expr {[llength $on_strap] == 0}] "[llength $on_strap] pins on M6 supply straps [lrange $on_strap 0 4]"
set clock_pin [$block findBTerm [lindex $pins_middle 0]]
set clock_box [lindex [[lindex [$clock_pin getBPins] 0] getBoxes] 0]
set clock_y [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
result clock_pin [expr {abs($clock_y - $height / 2) < 1.0}] "[lindex $pins_middle 0] at y $clock_y, middle [expr {$height / 2}]"

check_layers

# Check the scan chains, one for each scan port
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    lappend chains $chain
  }
}
check_scan $chains [list $scan_clock] 1

# Check the spare cells: whole groups, tied and placed, spread over the logic
set spare_clock core_clk
set spare_regions_x 2
set spare_regions_y 4
set spare_region_min_cells 200
set spare_share_min 0.005
set spare_share_max 0.012
set spare_reach_max 25
source [file join [file dirname [info script]] check_spares.tcl]
