# Macro band figures of a placed tile

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Find the mean place of a macro's signal pins
proc pin_centre {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + [um $pin_x]}]
      set y [expr {$y + [um $pin_y]}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Find the mean place of the cells whose names match a pattern
proc cell_centre {pattern} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lassign [$inst getLocation] cell_x cell_y
      set x [expr {$x + [um $cell_x]}]
      set y [expr {$y + [um $cell_y]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cell matches $pattern"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Find the mean place of the ports with a prefix
proc port_centre {prefix} {
  set x 0.0
  set y 0.0
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match ${prefix}* [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {$x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set y [expr {$y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Report the A banks against every row
set rows 0
while {![catch {cell_centre "u_array.g_col*.g_row\\\[$rows\\\].*"}]} {
  incr rows
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins [pin_centre $inst]
  if {[string match *u_bank_a* $name]} {
    set far 0.0
    set near 1e9
    for {set row 0} {$row < $rows} {incr row} {
      set reach [distance $pins [cell_centre "u_array.g_col*.g_row\\\[$row\\\].*"]]
      set far [expr {max($far, $reach)}]
      set near [expr {min($near, $reach)}]
    }
    puts [format "band: %s to the rows %.1f to %.1f um" $name $near $far]
  }
  if {[string match *u_bank_r* $name]} {
    puts [format "band: %s to the st_ pins %.1f um, to the tout_ pins %.1f um" $name \
      [distance $pins [port_centre st_]] [distance $pins [port_centre tout_]]]
  }
  if {[string match *u_bank_b* $name]} {
    puts [format "band: %s to the array %.1f um" $name [distance $pins [cell_centre "u_array.*"]]]
  }
}
