# Final database of a metal-only change

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/$::env(DESIGN_NAME)/setup.tcl
source [file join $::env(MXE_FLOW) common read.tcl]
read_def $::env(ECO_SPLICED_DEF)
source $::env(MXE_FLOW)/common/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Check the wires and the places of the spliced layout
set route_check_report [report_file change_route_check.rpt]
source $::env(ROUTE_CHECK)
check_placement -verbose

# Add the wire of each changed net to the record
set names [open [stage_file changed_nets txt]]
set changed [split [string trim [read $names]] "\n"]
close $names
set record [open [report_file change.rpt] a]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "final: the spliced layout has no net $name"
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [um [$wire getLength]]}]
  puts $record [format "net %s: %d pins, %.2f um of wire" $name [llength [$net getITerms]] $length]
}
close $record

# Write the changed level
write_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [stage_file final v]

# Time the extracted wires at both corners in the functional mode; the other modes have their own sessions
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -context_depth 1
write_spef [stage_file final spef]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file final spef]
}
report_timing_summary final_func

# Report the worst paths through each changed net. The spare groups' tie nets carry constants and are left out.
set paths [report_file change_paths.rpt]
file delete $paths
foreach name $changed {
  if {[string match spare_*_lo $name]} {
    continue
  }
  report_checks -through [get_nets $name] -path_delay max -corner slow -format full_clock_expanded >> $paths
  report_checks -through [get_nets $name] -path_delay min -corner fast -format full_clock_expanded >> $paths
}
