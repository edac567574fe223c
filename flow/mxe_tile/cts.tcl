# Tile clock tree

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/common/scan.tcl
source $::env(MXE_FLOW)/mxe_tile/setup.tcl
read_stage place
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Estimate clock wires on the layer of the trunk
set_wire_rc -clock -layer $clock_wire_layer

# Build the tree from buffers of the flops' Vt
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Stitch the chains again along the clock leaves
set chains {}
foreach name [ports_with_prefix scan_in] {
  regexp {\[([0-9]+)\]} $name -> chain
  lappend chains $chain
}
file delete [report_file scan_restitch.rpt]
restitch_by_clock_leaf $chains scan_in [report_file scan_restitch.rpt]

# Read the constraints again, so that port budgets count from the built tree
read_built_constraints $free_case_objects

# Repair setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
source $::env(HOLD_REPAIR)
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
connect_supplies

# Report the tree and the timing
report_clock_skew > [report_file cts_skew.rpt]
report_timing_summary cts
write_stage cts
