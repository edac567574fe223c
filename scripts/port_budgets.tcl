# Tile port timing, flat

set corner $::env(PORT_BUDGETS_CORNER)
set mode $::env(PORT_BUDGETS_MODE)
set platform $::env(PLATFORM_DIR)
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64}
puts "port_budgets: $mode at $corner, with $::env(PORT_BUDGETS_SDC)"

# Read the cells of the corner in every flavour, and the macros
foreach flavour {L R SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Link the cluster over the tile's own netlist
read_verilog $::env(PORT_BUDGETS_TILE_NETLIST)
read_verilog $::env(PORT_BUDGETS_CLUSTER_NETLIST)
link_design mxe_cluster
set tiles [lsort [lmap tile [get_cells -filter "ref_name == mxe_tile" *] {get_full_name $tile}]]
if {$tiles ne {u_tile_ne u_tile_nw u_tile_se u_tile_sw}} {
  puts "FAIL port_budgets: tile instances '$tiles', expected u_tile_ne u_tile_nw u_tile_se u_tile_sw"
  exit 1
}

# Read the parasitics, the tile's once for each copy
read_spef $::env(PORT_BUDGETS_CLUSTER_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(PORT_BUDGETS_TILE_SPEF)
}

# Constrain the cluster's mode with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(PORT_BUDGETS_SDC)

# Give the macros the tile's own derate, which the cluster's constraints do not carry
set_timing_derate -early 0.90 -cell_delay [get_lib_cells [lmap macro $macros {string cat */ $macro}]]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells [lmap macro $macros {string cat */ $macro}]]

# Drop the clock uncertainty. The tile's analysis and the flat one subtract the same amount, and without it a
# required time at a tile pin compares with the budget directly.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Stop on a loaded net that the parasitics leave out
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated} $annotation]} {
  puts "FAIL port_budgets: no annotation report"
  exit 1
}
set missing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    incr missing
  }
}
if {$missing} {
  puts "FAIL port_budgets: $missing loaded nets without parasitics"
  exit 1
}

# Open the record of this mode and corner
set out [open $::env(PORT_BUDGETS_OUT).new w]
puts $out "inputs $::env(PORT_BUDGETS_TILE_NETLIST) $::env(PORT_BUDGETS_TILE_SPEF) $::env(PORT_BUDGETS_CLUSTER_NETLIST) $::env(PORT_BUDGETS_CLUSTER_SPEF) $::env(PORT_BUDGETS_SDC)"
puts $out "period [get_property [get_clocks core_clk] period]"

# Take each tile's clock edge as the mean clock arrival at its registers, midway between early and late, as the
# tile's own constraints do
set clock_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
foreach tile $tiles {
  set sum 0.0
  set count 0
  set unclocked 0
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    if {![string match $tile/* $name]} continue
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]] || [string match ICG* [get_property $cell ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
      incr unclocked
      continue
    }
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
  if {!$count || $unclocked} {
    puts "FAIL port_budgets: $tile has $count registers that the clock reaches and $unclocked that it does not"
    exit 1
  }
  puts $out "clock $tile [format %.2f [expr {$sum / $count}]] $count"
  puts "port_budgets: $tile clock edge [format %.1f [expr {$sum / $count}]] ps over $count registers"
}

# Record every signal pin of every tile
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port eq "core_clk"} continue
    set values {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                      required_max_rise required_max_fall required_min_rise required_min_fall slack_max slack_min} {
      lappend values [get_property $pin $property]
    }
    # Write a pin that no path reaches, such as an unconnected command bit, as untimed
    if {"" in $values} {
      puts $out [list pin $tile $port [get_property $pin direction] - - - - - -]
      continue
    }
    lassign $values arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall \
      required_max_rise required_max_fall required_min_rise required_min_fall slack_max slack_min
    puts $out [list pin $tile $port [get_property $pin direction] \
      [expr {max($arrival_max_rise, $arrival_max_fall)}] [expr {min($arrival_min_rise, $arrival_min_fall)}] \
      [expr {min($required_max_rise, $required_max_fall)}] [expr {max($required_min_rise, $required_min_fall)}] \
      $slack_max $slack_min]
  }
}
close $out
file rename -force $::env(PORT_BUDGETS_OUT).new $::env(PORT_BUDGETS_OUT)
puts "port_budgets: $mode at $corner written to $::env(PORT_BUDGETS_OUT)"
