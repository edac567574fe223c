# Tile constraints, memory BIST mode

# Core clock: the 1.0 GHz grade's period, unless a grade's constraints set grade_period before reading this file
if {![info exists grade_period]} {
  set grade_period 1000
}
set period $grade_period
create_clock -name core_clk -period $period [get_ports core_clk]

# Hold the scan enable at 0, since BIST runs at speed with the chains closed.
set_case_analysis 0 [get_ports scan_en]

# Cut setup from the scan inputs. They reach only the SI pins of scan flops, through buffers and inverters, and with
# scan_en at 0 each of these flops takes its D pin, so no scan input value is captured (make check-scan-inputs).
set_false_path -setup -from [get_ports {scan_in[*]}]

# Hold the BIST select port at 1, as it stands through a BIST run. Its edge flop stays free, so the select of every
# macro input mux is timed here as in the functional mode, which times the port's own path into that flop as well.
set_case_analysis 1 [get_ports bist_en]

# Read the shared constraints from beside this file, or from the checkout where a flow reads a copy
set here [file dirname [info script]]
if {![file exists [file join $here mxe_tile_common.sdc]]} {
  set here constraints
}
source [file join $here mxe_tile_common.sdc]

# Leave no grade behind for a later read in the same session
unset -nocomplain grade_period
