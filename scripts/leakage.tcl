# Leakage power of a level's final layout at the slow corner (SS, 0.63 V, 100 C)
#
# The session reads the slow Liberty alone, so report_power gives the leakage of that corner. Leakage needs no
# activity. The tiles of the top are blocks whose timing views carry no power, so the top's figure is its own
# cells' alone; the SRAM macros' views carry their planned leakage, so the tile's figure is an estimate.

source $::env(MXE_FLOW)/common/procs.tcl
read_stage final
read_sdc $::env(SDC_FILE)
with_output_to_variable report { report_power }
set leakage ""
foreach line [split $report "\n"] {
  if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leak total]} {
    set leakage $leak
  }
}
if {$leakage eq "" || ![string is double -strict $leakage]} {
  puts $report
  puts "FAIL leakage $::env(DESIGN_NAME): no total in the power report"
  exit 1
}
puts [format "leakage %s SS: %.3f mW" $::env(DESIGN_NAME) [expr {$leakage * 1e3}]]
