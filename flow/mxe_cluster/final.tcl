# Cluster final database and reports

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/mxe_cluster/setup.tcl
read_stage eco
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the final database, layout and netlist
write_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [stage_file final v]

# Report timing on extracted wires, read into each corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -context_depth 1
write_spef [stage_file final spef]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file final spef]
}

# Read the constraints again, so that the port delays take their reference register from the extracted wires
read_built_constraints {}
report_timing_summary final
set corners [report_file final_corners.rpt]
file delete $corners
foreach corner {slow fast} {
  foreach delay {max min} {
    set file [open $corners a]
    puts $file "\n$corner corner, $delay paths"
    close $file
    report_checks -path_delay $delay -corner $corner -group_path_count 3 -format end >> $corners
  }
}
report_clock_skew > [report_file final_skew.rpt]
report_clock_latency > [report_file final_latency.rpt]
report_clock_latency -include_internal_latency >> [report_file final_latency.rpt]

# Give M8 and M9 the resistance that sign-off takes, since the platform leaves them without one and the drop analysis stops.
set_layer_rc -layer M8 -resistance $m8_m9_resistance
set_layer_rc -layer M9 -resistance $m8_m9_resistance

# Estimate the static drop of each rail from the bump feed points, with each tile drawing its own estimated power
foreach inst [insts_of_master $tile_master] {
  set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
}
set summary [open [report_file final_ir.rpt] w]
foreach net_name {VDD VSS} {
  set voltages [report_file final_ir_$net_name.csv]
  analyze_power_grid -net $net_name -corner slow -vsrc [stage_file bumps_$net_name txt] -voltage_file $voltages

  # Take the worst node of the rail from the voltage file
  set worst [expr {$net_name eq "VDD" ? $slow_supply : 0.0}]
  set file [open $voltages]
  foreach line [split [read $file] "\n"] {
    set voltage [string trim [lindex [split $line ,] end]]
    if {![string is double -strict $voltage]} {
      continue
    }
    set worst [expr {$net_name eq "VDD" ? min($worst, $voltage) : max($worst, $voltage)}]
  }
  close $file
  set drop [expr {abs(($net_name eq "VDD" ? $slow_supply : 0.0) - $worst)}]
  puts $summary [format "%s worst drop %.2f mV, %.2f%% of %.2f V" $net_name [expr {1000 * $drop}] [expr {100 * $drop / $slow_supply}] $slow_supply]
}
close $summary
puts "ir: [string map {"\n" "; "} [string trim [exec cat [report_file final_ir.rpt]]]]"
