# Tile scan insertion

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/common/scan.tcl
source $::env(MXE_FLOW)/mxe_tile/setup.tcl
read_stage pdn

# Swap the flip-flops
swap_scan_flops

# Place roughly to find where the flops sit
global_placement -density $place_density

# Stitch by location, one chain for each scan port
set chains {}
foreach name [ports_with_prefix scan_in] {
  regexp {\[([0-9]+)\]} $name -> chain
  lappend chains $chain
}
file delete [report_file scan_chains.rpt]
stitch_scan_chains $chains $scan_max_length $scan_clock scan_en scan_in scan_out $scan_end_exclude [report_file scan_chains.rpt] east
check_scan_stitched

write_stage scan
