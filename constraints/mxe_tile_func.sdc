# Tile constraints, functional mode

# Core clock: the 1.0 GHz grade's period, unless a grade's constraints set grade_period before reading this file
if {![info exists grade_period]} {
  set grade_period 1000
}
set period $grade_period
create_clock -name core_clk -period $period [get_ports core_clk]

# Hold the scan enable at 0, since the chains are closed in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Time the scan inputs for hold alone, except in the timing views
if {![info exists time_scan_setup] || !$time_scan_setup} {
  # Cut setup from the scan inputs. They reach only the SI pins of scan flops, through buffers and inverters, and with
  # scan_en at 0 each of these flops takes its D pin, so no scan input value is captured (make check-scan-inputs).
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

# Leave the BIST select (the bist_en port and its edge flop) free. The BIST controller writes it while the clock runs, so the
# select of every macro input mux is timed as a single-cycle path here, with the functional and the BIST inputs behind it.

# Read the shared constraints from beside this file, or from the checkout where a flow reads a copy
set here [file dirname [info script]]
if {![file exists [file join $here mxe_tile_common.sdc]]} {
  set here constraints
}
source [file join $here mxe_tile_common.sdc]

# Leave no grade behind for a later read in the same session
unset -nocomplain grade_period
