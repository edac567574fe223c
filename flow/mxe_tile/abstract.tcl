# Tile abstract and timing view

source $::env(FLOW_HOME)/common/procs.tcl
read_stage place
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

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
