# Tile constraints, functional mode

# Core clock
set period 1000
create_clock -name core_clk -period $period [get_ports core_clk]

# Hold the scan enable at 0, since the chains are closed in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Hold the BIST select at 0, so the macros take their functional inputs.
set_case_analysis 0 [get_ports bist_en]

# Hold the select's edge flop at 0 (QN at 1) as well, because a constant does not pass a flop.
set_case_analysis 1 [get_pins {bist_en_q$*/QN}]

# Read the shared constraints from beside this file, or from the checkout where a flow reads a copy
set here [file dirname [info script]]
if {![file exists [file join $here mxe_tile_common.sdc]]} {
  set here constraints
}
source [file join $here mxe_tile_common.sdc]
