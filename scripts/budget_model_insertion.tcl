# Tile insertion delay for the budget model

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/mxe_tile/setup.tcl
set corner $::env(CORNER)
set out $::env(BUDGET_INSERTION_OUT)
puts "budget_model_insertion: $::env(DESIGN_NAME) at $corner"

# Read the final layout with its built tree and the extracted wires of the views
read_stage final
read_built_constraints $free_case_objects
read_spef $::env(VIEWS_SPEF)

# Take the budget figures and the station ports from the tile's own constraints
foreach name {period outside station_min station_hold inputs outputs} {
  if {![info exists ::$name]} {
    error "budget_model_insertion: the tile's constraints set no $name"
  }
}
set clock_pin [get_ports core_clk]
if {[llength [get_clocks core_clk]] != 1} {
  error "budget_model_insertion: no clock core_clk"
}

# Measure the mean clock arrival at the registers for each slew at the clock pin
set slews {0 5 10 20 40 80 160 320}
set insertion {}
foreach slew $slews {
  set_input_transition $slew $clock_pin
  set mean [mean_clock_arrival core_clk]
  if {$mean <= 0} {
    error "budget_model_insertion: no clock arrival at the registers at $slew ps"
  }
  lappend insertion [format %.2f $mean]
  puts [format "budget_model_insertion: %s, clock slew %g ps, mean arrival %.2f ps" $corner $slew $mean]
}

# Write the figures for scripts/budget_model.py
set channel [open $out.new w]
puts $channel "corner $corner"
puts $channel "period $::period"
puts $channel "spine_share $::outside"
puts $channel "station_min $::station_min"
puts $channel "station_hold $::station_hold"
puts $channel "inputs [join [lsort [lmap port $::inputs {get_full_name $port}]]]"
puts $channel "outputs [join [lsort [lmap port $::outputs {get_full_name $port}]]]"
puts $channel "slews $slews"
puts $channel "insertion $insertion"
close $channel
file rename -force $out.new $out
puts "budget_model_insertion: wrote $out"
