# Cluster constraints, functional mode

# Core clock: the 1.0 GHz grade's period, unless a grade's constraints set grade_period before reading this file
if {![info exists grade_period]} {
  set grade_period 1000
}

# Clocks
set core_period $grade_period
set control_period 5000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $control_period [get_ports reg_clk]

# Settings of this mode
set dsp_budget 650
set noc_budget 450
set test_mode 0

# Hold the scan enable at 0, since the chains are closed in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Hold test_mode at 0, so both resets pass their synchronizers.
set_case_analysis $test_mode [get_ports test_mode]

# Leave the BIST controller's select flop free. A register write sets and clears it while the clock runs, so the paths
# it starts, into every tile's select flop, are timed as single-cycle paths.

# Read the shared constraints from beside this file, or from the checkout where a flow reads a copy
set here [file dirname [info script]]
if {![file exists [file join $here mxe_cluster_common.sdc]]} {
  set here constraints
}
source [file join $here mxe_cluster_common.sdc]

# Leave no grade behind for a later read in the same session
unset -nocomplain grade_period
