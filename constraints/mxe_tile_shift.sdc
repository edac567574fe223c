# Tile constraints, scan shift mode

# Core clock
set period 5000
create_clock -name core_clk -period $period [get_ports core_clk]

# Hold the scan enable at 1, so the flops take their scan inputs.
set_case_analysis 1 [get_ports scan_en]

# Read the shared constraints from beside this file, or from the checkout where a flow reads a copy
set here [file dirname [info script]]
if {![file exists [file join $here mxe_tile_common.sdc]]} {
  set here constraints
}
source [file join $here mxe_tile_common.sdc]
