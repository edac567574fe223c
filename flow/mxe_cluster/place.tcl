# Cluster placement

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/mxe_cluster/setup.tcl
source $::env(MXE_FLOW)/common/spares.tcl
read_stage scan

# Build the scan_en tree by the library's limits before the constraints are read.
# Repair leaves a net under case analysis with all its loads, and the constraints hold scan_en at 0.
# The clock nets are kept out of this repair, which cannot tell them from data, so the trees start at the clock ports.
set clock_ports [get_nets {core_clk reg_clk}]
set_dont_touch $clock_ports

# Keep the gated clock nets out too, or repair chains buffers into them and the gated branches start deep and uneven
set gated_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_clocks [[$inst findITerm GCLK] getNet]
  }
}
foreach net $gated_clocks {
  $net setDoNotTouch 1
}
buffer_ports

# Keep the reset synchronizers' bypass cells as the RTL builds them, so that repair cannot add a consensus term that case analysis on test_mode does not cut
set_dont_touch [get_cells {u_core_reset/u_bypass u_reg_reset/u_bypass}]
estimate_parasitics -placement
repair_design
unset_dont_touch $clock_ports
foreach net $gated_clocks {
  $net setDoNotTouch 0
}

read_sdc $::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Place for timing
global_placement -timing_driven -skip_initial_place -density $place_density

# Add the spare cells
insert_spares $spare_pitch_x $spare_pitch_y $spare_cells $spare_tie_cell $spare_flop_cell core_clk $spare_keepout \
  $spare_skip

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
