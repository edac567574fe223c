# Timing of one mode

source $::env(MXE_FLOW)/common/procs.tcl
read_stage $::env(STAGE)
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
check_constraints
report_timing_summary $::env(STAGE)_$::env(MODE)
