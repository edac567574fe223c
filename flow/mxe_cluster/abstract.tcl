# Cluster abstract and timing view

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/mxe_cluster/setup.tcl
read_stage final

# Time the final layout with its built tree and extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# Write the timing view of this corner
set view [file join $::env(RESULTS_DIR) abstract $::env(DESIGN_NAME)_$::env(CORNER).lib]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $view
puts "timing view written to $view"

# Write the layout abstract once, from the slow session
if {$::env(CORNER) eq "slow"} {
  set abstract [file join $::env(RESULTS_DIR) abstract $::env(DESIGN_NAME).lef]
  write_abstract_lef -bloat_occupied_layers $abstract
  puts "abstract written to $abstract"
}
