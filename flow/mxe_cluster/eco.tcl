# Cluster ECO on the routed database

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/mxe_cluster/setup.tcl
source $::env(MXE_FLOW)/mxe_cluster/budget_model.tcl

# Time the tile pins against the tiles' budgets, through the tile's budget model in place of its timing views
use_budget_model
read_stage route
set ::clock_tree_built 1
set ::tile_budgets 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] @ [[$iterm getInst] getLocation]}]]
}

# Time the routed wires at both corners.
# The extracted wires are read back from SPEF into each corner, because the incremental router drops those of extract_parasitics.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -context_depth 1
write_spef [stage_file route spef]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file route spef]
}

# Read the constraints again over the extracted wires, so that the port delays take their reference register from the
# same arrivals as sign-off. Read before the wires, the mean arrival named another register, and the repair left the
# DSP input ports with +2.4 ps of hold at FF in sign-off against +8 ps here.
read_built_constraints {}
report_timing_summary eco_before
set setup_before [sta::worst_slack -max]

# Free scan_en for hold only, so that every chain link also meets hold as in shift, where the scan flops ask more
# hold of their scan input. Setup stays functional, since scan_en timed at 1 GHz is no functional path.
unset_case_analysis [get_ports scan_en]
set hold_before [sta::worst_slack -min]

# Repair only what the extracted wires still miss, and leave a clean database alone
if {$setup_before < 0 || $hold_before < $eco_hold_target} {
  remove_fillers
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }
  global_route -start_incremental
  if {$setup_before < 0} {
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup
    unset_case_analysis [get_ports scan_en]
  }
  # Pad only the ends that miss the margin. The repair otherwise also pads ends that meet it narrowly, and the budget
  # checks leave some 380 tile outputs 0 to 10 ps above the margin at FF, whose padding took 1,282 buffers that no
  # check asks for (runs/mxe_cluster/10_budget_common_path.rst).
  source $::env(HOLD_REPAIR)
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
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
  check_placement -verbose
  check_supplies
} else {
  puts "eco: setup [format %.1f $setup_before] ps and hold [format %.1f $hold_before] ps met, nothing to repair"
}

write_stage eco
