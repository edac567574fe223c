# Cluster constraints, scan shift mode

# Core clock: the 1.0 GHz grade's period for the bounds on crossings and resets, unless a grade's constraints set grade_period before reading this file
if {![info exists grade_period]} {
  set grade_period 1000
}

# Clocks, at the shift rate
set core_period 5000
set control_period 5000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $control_period [get_ports reg_clk]

# Settings of this mode
set dsp_budget [expr {0.5 * $core_period}]
set noc_budget [expr {0.5 * $core_period}]
set test_mode 1

# Hold the scan enable of every scan flop at 1, so the flops take their scan inputs. The BIST clock gate's test
# enable stays free: held at 1 it would pass no edge in the timer, which would leave the registers behind it untimed.
# Before scan insertion no scan flop exists, and the port itself is held.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
if {[llength $scan_enables]} {
  set_case_analysis 1 $scan_enables
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# Hold test_mode at 1, as the tester does, which bypasses both reset synchronizers.
set_case_analysis $test_mode [get_ports test_mode]

# Hold both resets inactive, as the tester does while it shifts. Every flop takes its scan input then, and the resets would otherwise reach the gated handshake outputs through the bypass.
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]

# Read the shared constraints from beside this file, or from the checkout where a flow reads a copy
set here [file dirname [info script]]
if {![file exists [file join $here mxe_cluster_common.sdc]]} {
  set here constraints
}
source [file join $here mxe_cluster_common.sdc]

# Leave no grade behind for a later read in the same session
unset -nocomplain grade_period
