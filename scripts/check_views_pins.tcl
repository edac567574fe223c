# Tile abstract against the cluster's tracks and grid

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEWS_TILE_LEF)
read_def $::env(VIEWS_CLUSTER_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]

proc um {dbu} {
  return [format %.3f [expr {double($dbu) / $::micron}]]
}

# Find the tiles as the cluster places them
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mxe_tile"} {
    lappend tiles $inst
  }
}
set orientations [lsort -unique [lmap inst $tiles {$inst getOrient}]]
puts "views_pins: [llength $tiles] tiles, orientations $orientations"
if {[llength $tiles] != 4 || $orientations ne {MY R0}} {
  puts "FAIL views_pins: expected four tiles at R0 and MY, found [llength $tiles] at $orientations"
  exit 1
}

# Map a box of the abstract into the cluster
proc place_box {inst box} {
  set bbox [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { }
    MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    default { error "orientation [$inst getOrient] of [$inst getName] is not handled" }
  }
  return [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]]
}

# Collect the cluster's tracks of each layer across the pins' direction, every pattern included
proc tracks_of {layer} {
  global block
  if {[info exists ::tracks($layer)]} {
    return $::tracks($layer)
  }
  set grid [$block findTrackGrid [$::tech findLayer $layer]]
  set found [dict create]
  if {$grid ne "NULL" && $grid ne ""} {
    if {[[$::tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
      set coordinates [$grid getGridY]
    } else {
      set coordinates [$grid getGridX]
    }
    foreach coordinate $coordinates {
      dict set found $coordinate 1
    }
  }
  set ::tracks($layer) $found
  return $found
}

# Check every signal pin of every tile on a track, at the edge that faces the spine
set master [[lindex $tiles 0] getMaster]
set signal_pins 0
set failures 0
foreach inst $tiles {
  set orient [$inst getOrient]
  set bbox [$inst getBBox]
  set faces_east [expr {[$bbox xMax] < $die_middle}]
  set on_track 0
  set off_track {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        lassign [place_box $inst $box] x0 y0 x1 y1
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {($y0 + $y1) / 2}]
        } else {
          set centre [expr {($x0 + $x1) / 2}]
        }
        set edge [expr {$faces_east ? $x1 == [$bbox xMax] : $x0 == [$bbox xMin]}]
        if {[dict exists [tracks_of [$layer getName]] $centre] && $edge} {
          incr on_track
        } else {
          lappend off_track "[$mterm getName] on [$layer getName] at [um $centre] um[expr {$edge ? {} : {, away from the spine edge}}]"
        }
      }
    }
  }
  incr signal_pins $on_track
  if {[llength $off_track]} {
    incr failures
    puts "FAIL views_pins: [$inst getName] at $orient has [llength $off_track] pin shapes off the cluster's tracks, such as [join [lrange $off_track 0 2] {; }]"
  } else {
    puts "PASS views_pins: [$inst getName] at $orient has all $on_track signal pin shapes on the cluster's tracks, at the spine edge"
  }
}

# Collect the cluster's M7 straps and M6 to M7 vias of each supply
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  set vias($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
          lappend vias($net_name) [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M7"} {
        lappend straps($net_name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  puts "views_pins: cluster $net_name has [llength $straps($net_name)] M7 strap shapes and [llength $vias($net_name)] M6 to M7 vias"
}

# Check every M6 supply strap of every tile crossed and joined by an M7 strap of its own net, and by none of the other
foreach inst $tiles {
  set joined 0
  set faults {}
  foreach mterm [$master getMTerms] {
    set net_name [$mterm getName]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]

    # Merge the pin's boxes into straps, one for each track of M6
    set bands [dict create]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        lassign [place_box $inst $box] x0 y0 x1 y1
        set key [list $y0 $y1]
        if {[dict exists $bands $key]} {
          lassign [dict get $bands $key] old0 old1
          dict set bands $key [list [expr {min($x0, $old0)}] [expr {max($x1, $old1)}]]
        } else {
          dict set bands $key [list $x0 $x1]
        }
      }
    }
    dict for {key span} $bands {
      lassign $key y0 y1
      lassign $span x0 x1
      set crossings 0
      foreach strap $straps($net_name) {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
          incr crossings
        }
      }
      set own 0
      foreach via $vias($net_name) {
        lassign $via vx vy
        if {$vx >= $x0 && $vx <= $x1 && $vy >= $y0 && $vy <= $y1} {
          incr own
        }
      }
      set foreign 0
      foreach via $vias($other) {
        lassign $via vx vy
        if {$vx >= $x0 && $vx <= $x1 && $vy >= $y0 && $vy <= $y1} {
          incr foreign
        }
      }
      if {$crossings == 0 || $own == 0 || $foreign > 0} {
        lappend faults "$net_name strap at [um $y0] um: $crossings M7 crossings, $own vias of its own, $foreign of $other"
      } else {
        incr joined
      }
    }
  }
  if {[llength $faults] || $joined == 0} {
    incr failures
    puts "FAIL views_grid: [$inst getName] at [$inst getOrient] has [llength $faults] supply straps off the cluster's grid, such as [join [lrange $faults 0 2] {; }]"
  } else {
    puts "PASS views_grid: [$inst getName] at [$inst getOrient] has all $joined M6 supply straps crossed by M7 straps of their own net and joined by vias"
  }
}

puts "views_pins: $signal_pins signal pin shapes on track over [llength $tiles] tiles, $failures tiles with faults"
exit [expr {$failures > 0}]
