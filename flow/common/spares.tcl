# Spare cells

# Place one group of spare cells at each point of a grid over the standard-cell area that has logic within its pitch.
# Each group has its own tie-low cell on every input and leaves its outputs open. The flop hangs on the clock, so
# that a change can use it without a new clock route. The gates and the tie net are dont_touch, so that no repair sizes
# or removes them. The flop stays free, because the clock tree builder stops on a dont_touch register.
proc insert_spares {pitch_x pitch_y cells tie_cell flop_cell clock keepout {skip {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set clock_net [[$block findBTerm $clock] getNet]

  # Blocks and their keep-out
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[um [$box xMin]] - $keepout}] [expr {[um [$box yMin]] - $keepout}] \
        [expr {[um [$box xMax]] + $keepout}] [expr {[um [$box yMax]] + $keepout}]]
    }
  }

  # Group width, to keep a whole group off the blocks
  set width 0.0
  foreach name [concat [list $tie_cell] $cells] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no spare cell $name"
    }
    set width [expr {$width + [um [$master getWidth]]}]
  }

  # Rows by their lower edge
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [um [$box yMin]] [um [$box yMax]] [um [$box xMin]] [um [$box xMax]] [$row getOrient]]
  }

  set x0 [um [$core xMin]]
  set y0 [um [$core yMin]]

  # Logic cells by their centres, so that a grid point with no logic within its pitch, such as a channel that only
  # wires cross, gets no group
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
      set box [$inst getBBox]
      lappend logic [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }

  # Stretch the pitch to a whole number of steps across the core, so the outer groups sit half a step from its edges
  set columns [expr {max(1, round(([um [$core xMax]] - $x0) / $pitch_x))}]
  set levels [expr {max(1, round(([um [$core yMax]] - $y0) / $pitch_y))}]
  set pitch_x [expr {([um [$core xMax]] - $x0) / $columns}]
  set pitch_y [expr {([um [$core yMax]] - $y0) / $levels}]
  set groups 0
  set cell_count 0
  set unserved 0
  for {set level 0} {$level < $levels} {incr level} {
    for {set column 0} {$column < $columns} {incr column} {
      set centre_x [expr {$x0 + ($column + 0.5) * $pitch_x}]
      set centre_y [expr {$y0 + ($level + 0.5) * $pitch_y}]
      if {"${level}_${column}" in $skip} {
        incr unserved
        continue
      }
      set served 0
      foreach point $logic {
        lassign $point lx ly
        if {abs($lx - $centre_x) <= $pitch_x / 2 && abs($ly - $centre_y) <= $pitch_y / 2} {
          set served 1
          break
        }
      }
      if {!$served} {
        incr unserved
        continue
      }

      # Take the free place nearest the grid point within its pitch, off the blocks and inside a row
      set row [free_spare_place $centre_x $centre_y $pitch_x $pitch_y $width $rows $blocked]
      if {$row eq ""} {
        continue
      }
      lassign $row x ry0 ry1 rx0 rx1 orient

      # Tie cell and its net
      set prefix "spare_${level}_${column}"
      set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${prefix}_tie]
      set net [odb::dbNet_create $block ${prefix}_lo]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      set placed [list $tie]

      # Cells with every input on the tie net
      set index 0
      foreach name $cells {
        set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_$index]
        foreach iterm [$inst getITerms] {
          if {$name eq $flop_cell && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm connect $clock_net
          } elseif {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
        lappend placed $inst
        incr index
      }

      # Place them side by side in the row
      set cursor $x
      foreach inst $placed {
        $inst setOrient $orient
        $inst setLocation [dbu $cursor] [dbu $ry0]
        $inst setPlacementStatus PLACED
        if {[[$inst getMaster] getName] ne $flop_cell} {
          $inst setDoNotTouch 1
        }
        set cursor [expr {$cursor + [um [[$inst getMaster] getWidth]]}]
      }
      $net setDoNotTouch 1
      lappend blocked [list $x $ry0 $cursor $ry1]
      incr groups
      incr cell_count [llength $placed]
    }
  }
  puts "spares: $groups groups of [expr {[llength $cells] + 1}] cells, $cell_count cells, grid $columns x $levels at [format %.2f $pitch_x] x [format %.2f $pitch_y] um, $unserved grid points without logic left out"
  return $groups
}

# Nearest place to a grid point where a group of the given width fits in a row and clear of every block
proc free_spare_place {centre_x centre_y pitch_x pitch_y width rows blocked} {
  set best ""
  set best_distance 1e9
  foreach candidate $rows {
    lassign $candidate ry0 ry1 rx0 rx1 orient
    set dy [expr {abs(($ry0 + $ry1) / 2 - $centre_y)}]
    if {$dy > $pitch_y / 2 || $dy >= $best_distance} {
      continue
    }
    for {set step 0} {$step <= $pitch_x} {set step [expr {$step + 0.216}]} {
      foreach sign {1 -1} {
        set x [expr {$centre_x + $sign * $step / 2 - $width / 2}]
        if {$x < $rx0 || $x + $width > $rx1} {
          continue
        }
        set free 1
        foreach box $blocked {
          lassign $box bx0 by0 bx1 by1
          if {$x + $width > $bx0 && $x < $bx1 && $ry1 > $by0 && $ry0 < $by1} {
            set free 0
            break
          }
        }
        set distance [expr {$dy + $step / 2}]
        if {$free && $distance < $best_distance} {
          set best [list $x $ry0 $ry1 $rx0 $rx1 $orient]
          set best_distance $distance
        }
      }
      if {$best ne "" && $step / 2 >= $best_distance} {
        break
      }
    }
  }
  return $best
}
