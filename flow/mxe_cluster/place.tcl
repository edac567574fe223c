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

# Repair test_mode's net on the placed cells as well. Case analysis holds it in every functional mode, so the repair
# above leaves it with all its loads, and sign-off still limits the slew at the synchronizers' bypass cells. The
# repair skips a net into cells under dont_touch, so the bypass cells are freed for it; it only buffers and sizes.
# The estimate leaves out the wires of a net under case analysis, so it is made again first. The net runs from the
# west edge to the core synchronizer in the north of the spine, whose routed slew came 1% over the limit, so the
# repair keeps a 20% margin.
set bypass_cells [get_cells {u_core_reset/u_bypass u_reg_reset/u_bypass}]
unset_dont_touch $bypass_cells
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 20
set_case_analysis 0 [get_ports test_mode]
set_dont_touch $bypass_cells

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
