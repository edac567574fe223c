# Shared steps of the view checks

proc read_corner_libraries {libraries} {
  foreach library $libraries {
    read_liberty $library
  }
}

# Stop on a loaded net that the parasitics leave out
proc parasitics_complete {check} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated} $annotation]} {
    puts "FAIL $check: no annotation report"
    return 0
  }
  set missing {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {![llength $net] || $net eq "NULL"} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    puts "FAIL $check: [llength $missing] loaded nets without parasitics, such as [lrange $missing 0 4]"
    return 0
  }
  puts "$check: every loaded net carries parasitics"
  return 1
}
