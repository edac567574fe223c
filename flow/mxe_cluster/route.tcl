# Cluster routing

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/mxe_cluster/setup.tcl
read_stage cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Route globally and repair setup on the routes; hold waits for the extracted wires
global_route -congestion_report_file [report_file congestion.rpt]
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
connect_supplies
global_route -congestion_report_file [report_file congestion.rpt]

# Route in detail, signals no higher than M7
detailed_route -output_drc [report_file route_drc.rpt] -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# Fill the rows
filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_supplies

# Write the database before extraction, which drops the router's patches
write_stage route

# Report timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -context_depth 1
report_timing_summary route
