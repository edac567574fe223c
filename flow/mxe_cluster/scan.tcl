# Cluster scan insertion

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/common/scan.tcl
source $::env(MXE_FLOW)/mxe_cluster/setup.tcl
read_stage pdn

# Swap the flip-flops
swap_scan_flops

# Place roughly to find where the flops sit
global_placement -density $place_density

# Find the top's own chains, whose scan inputs reach no tile
set own {}
foreach name [ports_with_prefix scan_in] {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set into_tile 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set into_tile 1
      }
    }
  }
  if {!$into_tile} {
    regexp {\[([0-9]+)\]} $name -> chain
    lappend own $chain
  }
}
set own [lsort -integer $own]

# Share them between the clocks by their flop counts
set left [llength $own]
set shares {}
foreach clock [lrange $scan_clocks 1 end] {
  set count [expr {max(1, ([llength [scan_flops_of_clock $clock]] + $scan_max_length - 1) / $scan_max_length)}]
  lappend shares $clock $count
  incr left -$count
}
set shares [concat [list [lindex $scan_clocks 0] $left] $shares]

# Stitch by location, one clock a chain
file delete [report_file scan_chains.rpt]
set first 0
foreach {clock count} $shares {
  set chains [lrange $own $first [expr {$first + $count - 1}]]
  stitch_scan_chains $chains $scan_max_length $clock scan_en scan_in scan_out $scan_end_exclude [report_file scan_chains.rpt] west
  incr first $count
}
check_scan_stitched

write_stage scan
