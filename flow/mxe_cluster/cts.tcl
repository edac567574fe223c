# Cluster clock tree

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/common/scan.tcl
source $::env(MXE_FLOW)/mxe_cluster/setup.tcl
read_stage place
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Estimate clock wires on the layer of the trunk
set_wire_rc -clock -layer $clock_wire_layer

# Place the core_clk root buffer where the west channel crosses the spine, equally far from the four tile clock pins
set south_top 0
set north_bottom [um [[$block getDieArea] yMax]]
foreach inst [insts_of_master $tile_master] {
  set box [$inst getBBox]
  if {[um [$box yMin]] < 1} {
    set south_top [expr {max($south_top, [um [$box yMax]])}]
  } else {
    set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
  }
}
set root_x [expr {[um [[$block getDieArea] xMax]] / 2}]
set root_y [expr {($south_top + $north_bottom) / 2}]
set root [insert_buffer -net core_clk -buffer_cell $clock_root_buffer -location [list $root_x $root_y] \
  -buffer_name core_clk_root -net_name core_clk_root]
$root setPlacementStatus FIRM
set_dont_touch [list [$root getName]]
puts "clock root [$root getName] at $root_x $root_y um"

# Build both trees, core_clk through the held root, balanced against the tiles' own insertion delay
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Stitch the top's own chains again along the clock leaves; a chain into a tile has no flop here and stays
set chains {}
foreach name [ports_with_prefix scan_in] {
  regexp {\[([0-9]+)\]} $name -> chain
  lappend chains $chain
}
file delete [report_file scan_restitch.rpt]
restitch_by_clock_leaf $chains scan_in [report_file scan_restitch.rpt]

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report the tree before repair
estimate_parasitics -placement
report_clock_skew > [report_file cts_skew.rpt]
report_clock_latency > [report_file cts_latency.rpt]

# Repair setup; hold waits for the routes
repair_timing -setup
detailed_placement
check_placement -verbose
connect_supplies

report_timing_summary cts
write_stage cts
