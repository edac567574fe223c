# Cluster constraints, scan shift mode, 1.1 GHz grade: those of the 1.0 GHz grade at a core period of 909 ps
# Shift runs at 200 MHz in both grades; the grade sets the one-cycle bounds on crossings and resets.
set grade_period 909

# Read the grade's mode from beside this file, or from the checkout where a flow reads a copy
set here [file dirname [info script]]
if {![file exists [file join $here mxe_cluster_shift.sdc]]} {
  set here constraints
}
source [file join $here mxe_cluster_shift.sdc]
