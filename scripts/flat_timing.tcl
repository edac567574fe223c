# Flat timing across both levels

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set check "flat_timing $mode $corner $::env(FLAT_GRADE)"
set platform $::env(PLATFORM_DIR)
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64}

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
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_CLUSTER_NETLIST)
link_design mxe_cluster
set tiles [get_cells -filter "ref_name == mxe_tile" *]
if {[llength $tiles] != 4} {
  puts "FAIL $check: [llength $tiles] tile instances linked, 4 expected"
  exit 1
}
puts "$check: tiles [lmap tile $tiles {get_full_name $tile}]"

# Read the parasitics, the tile's once for each copy
read_spef $::env(FLAT_CLUSTER_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# Constrain the cluster's mode with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Apply the tile's own constraint that the cluster's do not carry: the macros' derate. The BIST select is free in every mode.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells [lmap macro $macros {string cat */ $macro}]]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells [lmap macro $macros {string cat */ $macro}]]

# Stop on a loaded net that the parasitics leave out
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated} $annotation]} {
  puts "FAIL $check: no annotation report"
  exit 1
}
set missing {}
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
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "FAIL $check: [llength $missing] loaded nets without parasitics, such as [lrange $missing 0 4]"
  exit 1
}
puts "$check: every loaded net carries parasitics"

# Report the worst paths of both kinds
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input fanout}
report_checks -path_delay min -fields {slew cap input fanout}

# Judge setup and hold together against the grade's bars at this corner
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
foreach {kind slack} [list setup $setup hold $hold] {
  if {abs($slack) > 1e20} {
    puts "FAIL $check: no constrained $kind path"
    exit 1
  }
}
set setup_bar $::env(FLAT_SETUP_BAR)
set hold_bar $::env(FLAT_HOLD_BAR)
set verdict [expr {$setup >= $setup_bar && $hold >= $hold_bar ? "PASS" : "FAIL"}]
puts [format "%s %s: setup %+.1f ps (bar %+g ps), hold %+.1f ps (bar %+g ps), setup total %.1f ps" \
  $verdict $check $setup $setup_bar $hold $hold_bar [sta::total_negative_slack -max]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
