# Cluster constraints for the timing views

# Read the functional constraints from the checkout
set here [file dirname [file dirname [info script]]]
if {![file exists [file join $here mxe_cluster_func.sdc]]} {
  set here constraints
}
source [file join $here mxe_cluster_func.sdc]

# Drive the inputs ideally, since a timing model would count the drivers into every arc
set_drive 0 [all_inputs]
