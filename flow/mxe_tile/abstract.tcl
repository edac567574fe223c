# Tile abstract and timing view

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/mxe_tile/setup.tcl
read_stage final

# Time the final layout with its built tree and extracted wires, and keep the arcs of the BIST select for the top's other modes
read_built_constraints $free_case_objects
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
