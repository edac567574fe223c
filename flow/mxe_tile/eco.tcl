# Tile ECO on the routed database

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/mxe_tile/setup.tcl
read_stage route
read_built_constraints $free_case_objects
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Time the routed tile on extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_timing_summary eco_start

# Repair what the routed wires broke, then route the touched nets again
remove_fillers
repair_routed_timing -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]

# Fill the rows again
filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_supplies

# Check the wires and the router's rules
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  error "$wiring_faults wiring faults after the ECO"
}
detailed_route -check_only -output_drc [report_file final_drc.rpt]
if {[file size [report_file final_drc.rpt]] > 0} {
  error "the router's checker finds violations, see [report_file final_drc.rpt]"
}

# Write the final database before extraction, which drops the router's patches
write_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [stage_file final v]

# Report timing on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef [stage_file final spef]
read_spef [stage_file final spef]
report_timing_summary final
report_clock_skew > [report_file final_skew.rpt]
report_design_area
