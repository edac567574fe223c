# Hand-off constraints of one mode

suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_OUT)
