# Flow parasitics and timing of a routed stage

source $::env(MXE_FLOW)/common/procs.tcl
set task $::env(RC_TASK)
set spef $::env(RC_SPEF)

read_stage $::env(STAGE)
source $::env(RC_SETTINGS)
puts "rc_correlation: layer RC from $::env(RC_SETTINGS)"

# Extract as the flow does and stop
if {$task eq "extract"} {
  set options $::env(RC_EXTRACT_ARGS)
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$options
  write_spef $spef
  puts "rc_correlation: extracted with options {$options} into $spef"
  exit 0
}

# Constrain the grade's mode with the clock tree built
set mode $::env(MODE)
set grade $::env(RC_GRADE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Read the parasitics into each corner
if {![file readable $spef]} {
  puts "FAIL rc_correlation: no parasitics $spef"
  exit 1
}
set corners [lmap corner [sta::corners] {$corner name}]
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Stop on a net with loads that the file leaves out
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated} $annotation]} {
  puts "FAIL rc_correlation: no annotation report"
  exit 1
}
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
    puts "rc_correlation: no parasitics for [get_full_name $net]"
  }
}
if {$loaded > 0} {
  puts "FAIL rc_correlation: $grade $mode: $loaded loaded nets without parasitics in $spef"
  exit 1
}

# Report the worst setup and hold slack of each corner in ps
set result [open $::env(RC_RESULT) w]
foreach corner $corners {
  set scene [sta::find_corner $corner]
  set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  foreach value [list $setup $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      puts "FAIL rc_correlation: $grade $mode $corner slack '$value' is no figure"
      exit 1
    }
  }
  puts [format "rc_correlation: %s %s %s %s setup %.1f ps hold %.1f ps" $::env(DESIGN_NAME) $grade $mode $corner $setup $hold]
  puts $result [format "%s\t%s\t%.2f\t%.2f" $mode $corner $setup $hold]
}
close $result

# Keep the worst setup and hold path of each group at each corner
set paths [open $::env(RC_PATHS) w]
foreach corner $corners {
  foreach side {max min} {
    with_output_to_variable report { report_checks -path_delay $side -corner $corner -group_path_count 1 -fields {slew cap} }
    puts $paths $report
  }
}
close $paths
