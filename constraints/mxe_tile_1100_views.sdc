# Tile constraints for the budget model of the 1.1 GHz grade: those of the timing views at a core period of 909 ps
set grade_period 909

# Read the views' constraints from beside this file, or from the checkout where a flow reads a copy
set here [file dirname [info script]]
if {![file exists [file join $here mxe_tile_views.sdc]]} {
  set here constraints
}
source [file join $here mxe_tile_views.sdc]
