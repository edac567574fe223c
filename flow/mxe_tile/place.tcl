# Tile placement

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/mxe_tile/setup.tcl
read_stage scan

# Build the scan_en tree by the library's limits before the constraints are read.
# Repair leaves a net under case analysis with all its loads, and the constraints hold scan_en at 0.
buffer_ports
estimate_parasitics -placement
repair_design

read_sdc $::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Place for timing
global_placement -timing_driven -skip_initial_place -density $place_density

# Repair slew, load and fan-out
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

# Check macros, supplies and constraints
connect_supplies
check_macros
check_supplies
check_constraints

# Report setup at the slow corner
estimate_parasitics -placement
report_timing_summary place
report_design_area

write_stage place
write_verilog -remove_cells [list $tap_cell] [stage_file place v]
