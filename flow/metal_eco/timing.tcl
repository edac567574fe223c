# Timing of one mode on extracted wires

source $::env(MXE_FLOW)/common/procs.tcl
read_stage $::env(STAGE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file $::env(STAGE) spef]
}
report_timing_summary $::env(STAGE)_$::env(MODE)_timing
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "$::env(MODE) $corner $delay: worst slack [format %.1f [sta::worst_slack -corner $corner -$delay]] ps"
  }
}
