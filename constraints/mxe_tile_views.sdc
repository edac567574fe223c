# Tile constraints for the timing views

# Leave out the input drivers, which a timing model would count into every arc
set drive_inputs 0

# Keep the setup arcs of the scan inputs, because the top times its own scan paths into the tile pins in func too
set time_scan_setup 1

# Read the functional constraints from beside this file, or from the checkout where a flow reads a copy
set here [file dirname [info script]]
if {![file exists [file join $here mxe_tile_func.sdc]]} {
  set here constraints
}
source [file join $here mxe_tile_func.sdc]
