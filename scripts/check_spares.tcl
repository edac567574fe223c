# Spare cell check

# Sort the spare cells into their groups
set groups [dict create]
set logic {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(spare_[0-9]+_[0-9]+)_} $name -> group]} {
    dict lappend groups $group $inst
  } elseif {[[$inst getMaster] isCore] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend logic $inst
  }
}
set expected [lsort [concat [list $spare_tie_cell] $spare_cells]]
set faults {}
set spare_area 0.0
set centres {}
dict for {group members} $groups {
  set masters [lsort [lmap inst $members {[$inst getMaster] getName}]]
  if {$masters ne $expected} {
    lappend faults "$group holds $masters"
  }
  set tie_net ""
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    if {![$inst isPlaced]} {
      lappend faults "[$inst getName] not placed"
    }
    if {[$master getName] eq $spare_tie_cell} {
      set tie_net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
  }
  lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]

  # Inputs on the group's tie net, the flop's clock on the clock, outputs open
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          if {[clock_root $inst] ne $spare_clock} {
            lappend faults "[$inst getName]/$pin not on $spare_clock"
          }
        } elseif {$tie_net eq "" || $tie_net eq "NULL" || $net ne $tie_net} {
          lappend faults "[$inst getName]/$pin not tied"
        }
      } elseif {[$iterm isOutputSignal] && [[$inst getMaster] getName] ne $spare_tie_cell && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          lappend faults "[$inst getName]/$pin drives a load"
        }
      }
    }
  }
}

# Measure the reach: the distance from each logic cell to the nearest group
set farthest 0.0
set far_cell ""
foreach inst $logic {
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest 1e9
  foreach centre $centres {
    lassign $centre cx cy
    set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set far_cell [$inst getName]
  }
}

# Count the groups in each region of a grid over the die, where there is logic to serve
set bins_x $spare_regions_x
set bins_y $spare_regions_y
set counts [dict create]
set served [dict create]
foreach centre $centres {
  lassign $centre x y
  dict incr counts [expr {min($bins_x - 1, int($x / $width * $bins_x))}],[expr {min($bins_y - 1, int($y / $height * $bins_y))}]
}
foreach inst $logic {
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr served [expr {min($bins_x - 1, int($x / $width * $bins_x))}],[expr {min($bins_y - 1, int($y / $height * $bins_y))}]
}
set empty {}
for {set row [expr {$bins_y - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column < $bins_x} {incr column} {
    set count [expr {[dict exists $counts $column,$row] ? [dict get $counts $column,$row] : 0}]
    set cells [expr {[dict exists $served $column,$row] ? [dict get $served $column,$row] : 0}]
    lappend line [format "%3d/%-5d" $count $cells]
    if {$count == 0 && $cells >= $spare_region_min_cells} {
      lappend empty "$column,$row"
    }
  }
  puts "spares by region, groups/logic cells, north row first: [join $line { }]"
}

set logic_area 0.0
foreach inst $logic {
  set logic_area [expr {$logic_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set share [expr {$logic_area > 0 ? $spare_area / $logic_area : 0}]
result spares [expr {[dict size $groups] > 0 && [llength $faults] == 0}] \
  "[dict size $groups] groups of [llength $expected] cells, [format %.1f $spare_area] um2; [lrange $faults 0 3]"
result spare_share [expr {$share >= $spare_share_min && $share <= $spare_share_max}] \
  "[format %.2f [expr {100 * $share}]]% of the logic cell area, window [format %.1f [expr {100 * $spare_share_min}]]% to [format %.1f [expr {100 * $spare_share_max}]]%"
# The reach decides. A region of the grid may hold logic but no group where a group sits just across its edge.
result spare_reach [expr {[dict size $groups] > 0 && $farthest <= $spare_reach_max}] \
  "farthest logic cell [format %.1f $farthest] um from a group ($far_cell), limit $spare_reach_max um; regions with $spare_region_min_cells logic cells or more and no group: [expr {[llength $empty] ? $empty : {none}}]"
