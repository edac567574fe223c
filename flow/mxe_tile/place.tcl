# Tile placement

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/mxe_tile/setup.tcl
source $::env(MXE_FLOW)/common/spares.tcl
read_stage scan

# Build the scan_en tree with scan_en free of case analysis, then hold it at 0 again.
# Repair leaves a net under case analysis with all its loads. The clocks must be known here, or repair buffers the
# clock nets behind the port and the clock gate as data, and the tree then starts deep and uneven.
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Place for timing
global_placement -timing_driven -skip_initial_place -density $place_density

# Add the spare cells
insert_spares $spare_pitch_x $spare_pitch_y $spare_cells $spare_tie_cell $spare_flop_cell core_clk $spare_keepout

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
