# Synthesis script

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# Read libraries
set_thread_count $env(SYNTH_THREADS)
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# Set register rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
set rtl_options [list -top $top]
foreach define $env(SYNTH_DEFINES) {
  lappend rtl_options -define $define
}
foreach module $env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)

# Keep wrappers whose structure the timing modes rely on
foreach module $env(SYNTH_KEEP) {
  set_keep_hierarchy $module
}
link_design

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Build the netlist
synthesize -stages $out/stages

# Write reports and netlist
report_results
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks > $out/worst_path.rpt
report_check_types -violators > $out/check_types.rpt
report_self_check > $out/self_check.rpt
write_netlist $out/synth.v
