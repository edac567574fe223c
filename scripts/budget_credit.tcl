# Common path credit of one budget check, in the sign-off timer

set corner $::env(CREDIT_CORNER)
set platform $::env(PLATFORM_DIR)
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64}
puts "budget_credit: $corner, through $::env(CREDIT_THROUGH) to $::env(CREDIT_TO)"

# Read the cells of the corner in every flavour, the macros and the tile's budget model
foreach flavour {L R SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(CREDIT_MODEL)

# Link the top and read its parasitics
read_verilog $::env(CREDIT_NETLIST)
link_design mxe_cluster
read_spef $::env(CREDIT_SPEF)

# Constrain the functional mode with the tile budgets, as the layout flow's ECO does
set ::clock_tree_built 1
set ::tile_budgets 1
read_sdc $::env(CREDIT_SDC)

# Report the check with and without the credit
set through [get_pins $::env(CREDIT_THROUGH)]
set to [get_pins $::env(CREDIT_TO)]
foreach credit {1 0} {
  sta::set_crpr_enabled $credit
  puts "budget_credit: common path credit [expr {$credit ? "on" : "off"}]"
  report_checks -path_delay min -through $through -to $to -format full_clock_expanded -digits 2
}
