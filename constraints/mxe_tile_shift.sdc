# Tile constraints, scan shift mode

# Core clock
set period 5000
create_clock -name core_clk -period $period [get_ports core_clk]

# Hold the scan enable of every scan flop at 1, so the flops take their scan inputs. The array clock gate's test
# enable stays free: held at 1 it would pass no edge in the timer, which would leave the registers behind it untimed.
# Before scan insertion no scan flop exists, and the port itself is held.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
if {[llength $scan_enables]} {
  set_case_analysis 1 $scan_enables
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# Read the shared constraints from beside this file, or from the checkout where a flow reads a copy
set here [file dirname [info script]]
if {![file exists [file join $here mxe_tile_common.sdc]]} {
  set here constraints
}
source [file join $here mxe_tile_common.sdc]

# Leave no grade behind for a later read in the same session
unset -nocomplain grade_period
