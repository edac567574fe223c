# Final database of the changed top

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/mxe_cluster/setup.tcl
source [file join $::env(MXE_FLOW) common read.tcl]
read_def $::env(ECO_SPLICED_DEF)
source $::env(MXE_FLOW)/common/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Check the wires and the places of the spliced layout
set route_check_report [report_file eco1_route_check.rpt]
source $::env(ROUTE_CHECK)
check_placement -verbose

# Add the wire of each changed net to the record
set record [open [report_file eco1_change.rpt] a]
set names [open [stage_file eco1_nets txt]]
foreach name [split [string trim [read $names]] "\n"] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [um [$wire getLength]]}]
  puts $record [format "net %s: %d pins, %.2f um of wire" $name [llength [$net getITerms]] $length]
}
close $names
close $record

# Write the changed top
write_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [stage_file final v]

# Time the extracted wires at both corners in the functional mode; the other modes have their own sessions
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -context_depth 1
write_spef [stage_file final spef]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file final spef]
}
report_timing_summary final_func
set paths [report_file eco1_paths.rpt]
file delete $paths
foreach endpoint {spare_*_0/D u_ctrl_core.rdata_q\[1\]*/D} {
  foreach pin [get_pins $endpoint] {
    if {[get_nets -of_objects $pin] ne "" && ![string match spare_*_lo [get_full_name [get_nets -of_objects $pin]]]} {
      report_checks -to $pin -path_delay max -corner slow -format full_clock_expanded >> $paths
      report_checks -to $pin -path_delay min -corner fast -format full_clock_expanded >> $paths
    }
  }
}
report_checks -through [get_nets eco1_held_n] -path_delay max -corner slow -format full_clock_expanded >> $paths
report_checks -through [get_nets eco1_held_n] -path_delay min -corner fast -format full_clock_expanded >> $paths
