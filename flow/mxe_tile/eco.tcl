# Tile ECO on the routed database

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/mxe_tile/setup.tcl
read_stage route
read_built_constraints $free_case_objects
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] @ [[$iterm getInst] getLocation]}]]
}

# Extract with one layer of surroundings, which brings the wire capacitance to sign-off's within 3%
set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -context_depth 1]

# Time the routed tile on extracted wires at both corners.
# The extracted wires are read back from SPEF into each corner, because the incremental router drops those of extract_parasitics.
extract_parasitics {*}$extraction
write_spef [stage_file route spef]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file route spef]
}

# Read the constraints again over the extracted wires, so that the port delays take their reference register from the
# same arrivals as sign-off
read_built_constraints $free_case_objects
report_timing_summary eco_start
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# Repair only what the extracted wires still miss, route the touched nets again and fill the rows, and leave a clean
# database alone
if {$setup_before < 0 || $hold_before < $eco_hold_target} {
  remove_fillers
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }
  global_route -start_incremental
  if {$setup_before < 0} {
    repair_timing -setup
  }
  source $::env(HOLD_REPAIR)
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
  detailed_placement

  # Take up the wires of every net whose pins changed, so the router joins them again
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]
  puts "eco: $rerouted nets to route again"
  detailed_route -output_drc [report_file eco_drc.rpt] -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  filler_placement $fill_cells
  connect_supplies
} else {
  puts "eco: setup [format %.1f $setup_before] ps and hold [format %.1f $hold_before] ps met, nothing to repair"
}
check_placement -verbose
check_supplies

# Check the wires and the router's rules, by the layout tool's own checks
set route_check_report [report_file final_drc.rpt]
source $::env(ROUTE_CHECK)

# Write the final database before extraction, which drops the router's patches
write_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [stage_file final v]

# Report timing on extracted wires
extract_parasitics {*}$extraction
write_spef [stage_file final spef]
read_spef [stage_file final spef]

# Read the constraints again, so that the port delays take their reference register from the extracted wires
read_built_constraints $free_case_objects
report_timing_summary final
report_clock_skew > [report_file final_skew.rpt]
report_design_area
