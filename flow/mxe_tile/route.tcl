# Tile routing

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/mxe_tile/setup.tcl
read_stage cts
read_built_constraints $free_case_objects
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Route globally and repair on the routes
global_route -congestion_report_file [report_file congestion.rpt]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
source $::env(HOLD_REPAIR)
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
connect_supplies
global_route -congestion_report_file [report_file congestion.rpt]

# Route in detail
detailed_route -output_drc [report_file route_drc.rpt] -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# Fill the rows
filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_supplies

# Write the database before extraction, which drops the router's patches
write_stage route
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [stage_file route v]

# Report timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -context_depth 1
write_spef [stage_file route spef]
read_spef [stage_file route spef]
report_timing_summary route
