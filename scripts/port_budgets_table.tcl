# Tile port budget tables

set folders $::env(PORT_BUDGETS_DIR)
set target $::env(PORT_BUDGETS_RST)
set root [file normalize [file join [file dirname [info script]] ..]]
set share 0.6

# The scan inputs come from the cluster's own ports, and their budget gives the spine 70% of the period
set scan_input_share 0.7

# Minimum delays of the tile's constraints: station inputs change no earlier than 25 ps after the tile's edge, scan
# inputs at the edge, station outputs no earlier than 30 ps after it, and scan outputs at the edge
set station_min 25.0
set station_hold 30.0
set tiles {
  u_tile_nw north-west R0
  u_tile_sw south-west R0
  u_tile_ne north-east MY
  u_tile_se south-east MY
}
set interfaces {
  op_ func
  ld_ func
  st_ func
  tin_ func
  tout_ func
  bist_ bist
  scan_ shift
  reset func
}

proc interface_of {port} {
  if {$port eq "core_rst_n"} {
    return reset
  }
  foreach prefix {op_ ld_ st_ tin_ tout_ bist_ scan_} {
    if {[string match $prefix* $port]} {
      return $prefix
    }
  }
  puts "FAIL port_budgets: port $port belongs to no interface"
  exit 1
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc shown {path} {
  global root
  if {[file pathtype $path] eq "relative"} {
    return $path
  }
  set path [file normalize $path]
  if {[string first $root/ $path] == 0} {
    return [string range $path [string length $root/] end]
  }
  return $path
}

proc ps {value} {
  format %.1f $value
}

proc signed {value} {
  format %+.1f $value
}

# Name a grade by the functional mode's core clock, such as 1.1 GHz for 909 ps
proc grade_of {period} {
  format "%.1f GHz" [expr {1000.0 / $period}]
}

# Read the measurements of every mode at both corners, one folder for each grade
set inputs {}
set grades {}
foreach folder $folders {
  foreach mode {func bist shift} {
    foreach corner {SS FF} {
      set file [file join $folder $mode.$corner.txt]
      if {![file exists $file]} {
        puts "FAIL port_budgets: no measurement $file"
        exit 1
      }
      set channel [open $file]
      while {[gets $channel line] >= 0} {
        switch [lindex $line 0] {
          inputs {
            lassign $line - tile_netlist tile_spef cluster_netlist cluster_spef sdc
            lappend inputs [list $folder $mode $corner $tile_netlist $tile_spef $cluster_netlist $cluster_spef $sdc]
          }
          period {
            set period($folder,$mode,$corner) [lindex $line 1]
          }
          clock {
            set edge($folder,$mode,$corner,[lindex $line 1]) [lindex $line 2]
          }
          pin {
            lassign $line - tile port direction arrival_max arrival_min required_max required_min slack_max slack_min
            set group [interface_of $port]
            dict lappend pins($folder,$mode,$corner,$tile) $group,$direction \
              [list $port $arrival_max $arrival_min $required_max $required_min $slack_max $slack_min]
          }
          default {
            puts "FAIL port_budgets: unreadable line in $file: $line"
            exit 1
          }
        }
      }
      close $channel
      puts "port_budgets: read $file"
    }
  }

  # Name the folder's grade, and stop on two folders of one grade, whose tables would carry one name
  if {![info exists period($folder,func,SS)]} {
    puts "FAIL port_budgets: no period in [file join $folder func.SS.txt]"
    exit 1
  }
  set grade($folder) [grade_of $period($folder,func,SS)]
  if {$grade($folder) in $grades} {
    puts "FAIL port_budgets: two folders measure the $grade($folder) grade"
    exit 1
  }
  lappend grades $grade($folder)
  puts "port_budgets: $folder holds the $grade($folder) grade, core period [ps $period($folder,func,SS)] ps"
}

# Work out each interface of each tile at each grade
set rows {}
set failures {}
foreach folder $folders {
  foreach {tile place orientation} $tiles {
    foreach {group mode} $interfaces {
      set found 0
      foreach direction {input output} {
        if {![dict exists $pins($folder,$mode,SS,$tile) $group,$direction]} continue
        incr found
        set slow [dict get $pins($folder,$mode,SS,$tile) $group,$direction]
        set fast [dict get $pins($folder,$mode,FF,$tile) $group,$direction]
        set total [llength $slow]
        set setup_pins 0
        set hold_pins 0
        set outside [expr {($group eq "scan_" && $direction eq "input" ? $scan_input_share : $share) * $period($folder,$mode,SS)}]
        if {$direction eq "input"} {
          set setup -Inf
          foreach item $slow {
            lassign $item port arrival_max - - - slack_max
            if {[finite $slack_max] && [finite $arrival_max]} {
              incr setup_pins
              set setup [expr {max($setup, $arrival_max - $edge($folder,$mode,SS,$tile))}]
            }
          }
          set hold Inf
          foreach item $fast {
            lassign $item port - arrival_min - - - slack_min
            if {[finite $slack_min] && [finite $arrival_min]} {
              incr hold_pins
              set hold [expr {min($hold, $arrival_min - $edge($folder,$mode,FF,$tile))}]
            }
          }
          set setup_budget $outside
          set setup_margin [expr {$setup_budget - $setup}]
          set hold_budget [expr {$group eq "scan_" ? 0.0 : $station_min}]
          set hold_margin [expr {$hold - $hold_budget}]
        } else {
          set setup Inf
          foreach item $slow {
            lassign $item port - - required_max - slack_max
            if {[finite $slack_max] && [finite $required_max]} {
              incr setup_pins
              set setup [expr {min($setup, $required_max - $edge($folder,$mode,SS,$tile))}]
            }
          }
          set hold -Inf
          foreach item $fast {
            lassign $item port - - - required_min - slack_min
            if {[finite $slack_min] && [finite $required_min]} {
              incr hold_pins
              set hold [expr {max($hold, $required_min - $edge($folder,$mode,FF,$tile))}]
            }
          }
          set setup_budget [expr {$period($folder,$mode,SS) - $outside}]
          set setup_margin [expr {$setup - $setup_budget}]
          set hold_budget [expr {$group eq "scan_" ? 0.0 : $station_hold}]
          set hold_margin [expr {$hold_budget - $hold}]
        }
        if {!$setup_pins || !$hold_pins} {
          lappend failures "$grade($folder) $tile $group $direction: $setup_pins pins timed at SS and $hold_pins at FF, of $total"
          continue
        }
        set timed [expr {$setup_pins == $hold_pins ? "$setup_pins of $total" : "$setup_pins (SS), $hold_pins (FF) of $total"}]
        lappend rows [list $folder $tile $group $direction $timed $mode \
          [ps $setup_budget] [ps $setup] [signed $setup_margin] [ps $hold_budget] [ps $hold] [signed $hold_margin]]
      }
      if {!$found} {
        lappend failures "$grade($folder) $tile $group: no pin"
      }
    }
  }
}

# Stop before writing when an interface has no timed pin
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL port_budgets: $failure"
  }
  puts "FAIL port_budgets: [llength $failures] interfaces without a timed pin, no table written"
  exit 1
}

# Format a simple table
proc table {header body} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $body {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  lappend lines [string trimright [join [lmap width $widths cell $header {format %-*s $width $cell}] "  "]]
  lappend lines $rule
  foreach row $body {
    lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
  }
  lappend lines $rule
  join $lines "\n"
}

# Write the tables
set text {}
lappend text ".. This file is generated by scripts/port_budgets.tcl and scripts/port_budgets_table.tcl"
lappend text "   (make port-budgets). Do not edit it by hand."
lappend text ""
lappend text "The figures below were measured by flat timing across both levels on these netlists and"
lappend text "parasitics:"
lappend text ""
set listed {}
foreach item $inputs {
  lassign $item folder mode corner tile_netlist tile_spef cluster_netlist cluster_spef sdc
  foreach path [list $tile_netlist $cluster_netlist $tile_spef $cluster_spef] {
    if {$path ni $listed} {
      lappend listed $path
      lappend text "- ``[shown $path]``"
    }
  }
}
lappend text ""
foreach folder $folders {
  set constraints [lsort -unique [lmap item $inputs {
    if {[lindex $item 0] ne $folder} continue
    shown [lindex $item 7]
  }]]
  lappend text "At the $grade($folder) grade, the constraints of each mode are those of the cluster (``[join $constraints {``, ``}]``)."
}
lappend text ""
lappend text "Every time is counted from the instance's clock edge, the mean clock arrival at its registers at the same"
lappend text "corner, without clock uncertainty, which the tile's analysis and the flat one subtract alike. An input's setup"
lappend text "figure is the latest arrival at any of its pins at SS, and its hold figure the earliest arrival at FF. An"
lappend text "output's setup figure is the earliest required time at SS, the latest that the tile may deliver, and its hold"
lappend text "figure the latest time at FF that the spine needs the old value held. A positive margin means that the"
lappend text "spine uses less than the tile's budget. The setup budgets are shares of each grade's period, while the"
lappend text "station minimum and hold budgets are delays of a flop and stay the same at every grade. Pins that no path"
lappend text "reaches are not timed: the command bits that the tile ignores, the sign extension of ``st_data`` and"
lappend text "``tout_data``, which the top does not read, ``st_valid`` of every tile but ``u_tile_nw``, since the tiles store"
lappend text "in lockstep. ``scan_en`` is timed in shift mode alone, as a scan input, since the functional and BIST modes"
lappend text "hold it."

foreach folder $folders {
  set title "$grade($folder) grade"
  lappend text ""
  lappend text $title
  lappend text [string repeat ~ [string length $title]]
  lappend text ""

  # Show the clock edges of one mode where every mode has the same
  set columns {func}
  foreach {tile place orientation} $tiles {
    foreach mode {bist shift} {
      foreach corner {SS FF} {
        if {abs($edge($folder,$mode,$corner,$tile) - $edge($folder,func,$corner,$tile)) > 0.05} {
          set columns {func bist shift}
        }
      }
    }
  }
  set header {Instance}
  foreach mode $columns {
    foreach corner {SS FF} {
      lappend header [expr {[llength $columns] > 1 ? "$mode, $corner" : $corner}]
    }
  }
  set body {}
  foreach {tile place orientation} $tiles {
    set row [list "``$tile``"]
    foreach mode $columns {
      foreach corner {SS FF} {
        lappend row [ps $edge($folder,$mode,$corner,$tile)]
      }
    }
    lappend body $row
  }
  lappend text "The core period is [ps $period($folder,func,SS)] ps. The clock edge of each instance lies this long after the"
  lappend text "edge at the cluster's ``core_clk`` pin (ps):"
  lappend text ""
  lappend text [table $header $body]

  # List each tile's interfaces
  foreach {tile place orientation} $tiles {
    lappend text ""
    set title "``$tile`` ($place, $orientation), $grade($folder)"
    lappend text $title
    lappend text [string repeat ^ [string length $title]]
    lappend text ""
    set body {}
    foreach row $rows {
      lassign $row row_folder name group direction timed mode setup_budget setup setup_margin hold_budget hold hold_margin
      if {$row_folder ne $folder || $name ne $tile} continue
      set label [expr {$group eq "reset" ? "reset" : "``$group``"}]
      set time [expr {$direction eq "input" ? "arrival" : "required"}]
      lappend body [list $label $direction $timed $mode $time $setup_budget $setup $setup_margin $hold_budget $hold $hold_margin]
    }
    lappend text [table {Interface Direction {Pins timed} Mode Time {Budget, SS} SS Margin {Budget, FF} FF Margin} $body]
  }
}
set channel [open $target.new w]
puts $channel [join $text "\n"]
close $channel
file rename -force $target.new $target
puts "port_budgets: [llength $rows] rows for [expr {[llength $tiles] / 3}] instances at [join $grades { and }] written to $target"

# Fail on any budget that the spine breaks
set broken 0
foreach row $rows {
  lassign $row folder tile group direction timed mode setup_budget setup setup_margin hold_budget hold hold_margin
  if {$setup_margin < 0} {
    puts "FAIL port_budgets: $grade($folder) $tile $group $direction uses $setup ps at SS against a budget of $setup_budget ps"
    incr broken
  }
  if {$hold_margin < 0} {
    puts "FAIL port_budgets: $grade($folder) $tile $group $direction holds $hold ps at FF against a budget of $hold_budget ps"
    incr broken
  }
}
if {$broken} {
  puts "FAIL port_budgets: $broken budgets broken"
  exit 1
}
puts "port_budgets: every budget met at [join $grades { and }]"
