# Tile port timing from the netlist and from the Liberty view

source [file join [file dirname [info script]] check_views_read.tcl]
suppress_message STA 1212
set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set table $::env(VIEWS_OUT)/ports_$corner.$side.tsv

# Give the worst path end of the given kind as {end_arrival start_arrival clock_latency check_margin role}, in ps,
# or nothing where no constrained path exists. The timer frees its path ends at the next search, so read them at once.
proc worst_end {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  set times [lmap time [list [$worst data_arrival_time] [[[$worst path] start_path] arrival] [$worst target_clk_delay] [$worst margin]] {
    expr {$time * 1e12}
  }]
  return [concat $times [list [$worst check_role]]]
}

# Give each port its times against the clock pin: setup and hold of an input, the earliest and latest output change
proc port_times {clock_ports} {
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set late [worst_end -from $port -path_delay max]
      if {[llength $late]} {
        lassign $late arrival start latency margin role
        lappend rows [list $name setup [expr {$arrival - $start - $latency + $margin}] $role]
      }
      set early [worst_end -from $port -path_delay min]
      if {[llength $early]} {
        lassign $early arrival start latency margin role
        lappend rows [list $name hold [expr {$latency + $margin - ($arrival - $start)}] $role]
      }
    } else {
      set late [worst_end -to $port -path_delay max]
      if {[llength $late]} {
        lappend rows [list $name clock_to_output_max [lindex $late 0] [lindex $late 4]]
      }
      set early [worst_end -to $port -path_delay min]
      if {[llength $early]} {
        lappend rows [list $name clock_to_output_min [lindex $early 0] [lindex $early 4]]
      }
    }
  }
  return $rows
}

if {$side eq "netlist"} {
  # Time the tile's own netlist on its parasitics under the views' constraints
  read_corner_libraries $::env(VIEWS_LIBS)
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(VIEWS_TILE_NETLIST)
  link_design mxe_tile
  read_spef $::env(VIEWS_TILE_SPEF)
  if {![parasitics_complete "views_ports $corner"]} {
    exit 1
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_TILE_SDC)
  set_propagated_clock [all_clocks]
  set clock [lindex [all_clocks] 0]
  set clock_ports [lmap source [get_property $clock sources] {get_full_name $source}]
  set rows [port_times $clock_ports]
  set file [open $table w]
  puts $file "# clock [get_full_name $clock] period [get_property $clock period] ports $clock_ports load $::env(VIEWS_LOAD_FF)"
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
  puts "views_ports: $corner netlist gives [llength $rows] port times, written to $table"
  exit 0
}

# Read what the netlist side measured
set measured [dict create]
set file [open $::env(VIEWS_OUT)/ports_$corner.netlist.tsv]
gets $file header
if {![regexp {^# clock (\S+) period (\S+) ports (.+) load (\S+)$} $header -> clock_name period clock_ports load]} {
  puts "FAIL views_ports $corner: no header in the netlist's table"
  exit 1
}
while {[gets $file line] >= 0} {
  lassign [split $line \t] name kind value role
  dict set measured $name,$kind [list $value $role]
}
close $file

# Wrap the Liberty cell in a top with the tile's own ports, taken from the netlist's declarations
set netlist [open $::env(VIEWS_TILE_NETLIST)]
set declarations {}
set ports {}
set inside 0
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*module\s+mxe_tile\s*\(} $line]} {
    set inside 1
    continue
  }
  if {!$inside} {
    continue
  }
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend ports $name
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line] || ([llength $ports] > 0 && [string trim $line] ne "")} {
    break
  }
}
close $netlist
set wrapper $::env(VIEWS_OUT)/mxe_tile_model_$corner.v
set file [open $wrapper w]
puts $file "module mxe_tile_model ([join $ports {, }]);"
puts $file [join $declarations \n]
puts $file "  mxe_tile u_tile ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
puts $file "endmodule"
close $file

# Time the Liberty view alone: ideal clock at its pin, every input at the edge, the views' load on every output
read_liberty $::env(VIEWS_TILE_LIBERTY)
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEWS_TILE_LEF)
read_verilog $wrapper
link_design mxe_tile_model
create_clock -name $clock_name -period $period [get_ports $clock_ports]
set_propagated_clock [all_clocks]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock $clock_name $data_inputs
set_output_delay 0 -clock $clock_name [all_outputs]
set_load $load [all_outputs]

# Derate the view's delays early and late as the cluster does. The view holds its setup and hold times derated
# already, and its delays without a derate, so that the cluster's own derate of cell delays completes them.
lassign $::env(VIEWS_DERATE) early late
set_timing_derate -early $early -cell_delay
set_timing_derate -late $late -cell_delay
set rows [port_times $clock_ports]
set file [open $::env(VIEWS_OUT)/ports_$corner.liberty.tsv w]
foreach row $rows {
  puts $file [join $row \t]
}
close $file

# Compare both sides within 5 ps or 2%, whichever is larger
set tolerance_ps $::env(VIEWS_TOLERANCE_PS)
set tolerance_pct $::env(VIEWS_TOLERANCE_PCT)
set modelled [dict create]
foreach row $rows {
  lassign $row name kind value role
  dict set modelled $name,$kind [list $value $role]
}
set compared 0
set worst_gap 0
set worst_key ""
set faults {}
foreach key [lsort -unique [concat [dict keys $measured] [dict keys $modelled]]] {
  if {![dict exists $measured $key]} {
    lappend faults [list 1e9 "[string map {, " "} $key] in the Liberty only"]
    continue
  }
  if {![dict exists $modelled $key]} {
    lappend faults [list 1e9 "[string map {, " "} $key] missing from the Liberty"]
    continue
  }
  set netlist_value [lindex [dict get $measured $key] 0]
  set liberty_value [lindex [dict get $modelled $key] 0]
  set gap [expr {abs($liberty_value - $netlist_value)}]
  set allowed [expr {max($tolerance_ps, 0.01 * $tolerance_pct * abs($netlist_value))}]
  incr compared
  if {$gap > $worst_gap} {
    set worst_gap $gap
    set worst_key $key
  }
  if {$gap > $allowed} {
    lappend faults [list $gap [format "%s %.1f ps in the Liberty, %.1f ps in the netlist" [string map {, " "} $key] $liberty_value $netlist_value]]
  }
}
set faults [lmap fault [lsort -real -decreasing -index 0 $faults] {lindex $fault 1}]
foreach fault $faults {
  puts "views_ports $corner: outside $fault"
}
set kinds [dict create]
foreach key [dict keys $measured] {
  dict incr kinds [lindex [split $key ,] 1]
}
puts "views_ports: $corner compared [join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }]"
if {$compared == 0 || [llength $faults]} {
  puts "FAIL views_ports $corner: [llength $faults] of [dict size $measured] port times outside ${tolerance_ps} ps or ${tolerance_pct}%, the largest [join [lrange $faults 0 2] {; }]"
  exit 1
}
puts [format "PASS views_ports %s: %d port times of the Liberty within %s ps or %s%% of the netlist's, largest gap %.2f ps (%s)" \
  $corner $compared $tolerance_ps $tolerance_pct $worst_gap [string map {, " "} $worst_key]]
