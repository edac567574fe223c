# Cluster power grid

source $::env(FLOW_HOME)/common/procs.tcl
source $::env(FLOW_HOME)/mxe_cluster/setup.tcl
read_stage floorplan
set block [ord::get_db_block]

# Join the supply pins
connect_supplies
set_voltage_domain -power VDD -ground VSS

# Build the grid of the spine and channel, with M8 and M9 for power only
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Reach the tiles' M6 supply pins from the M7 straps
define_pdn_grid -name tiles -macro -cells $tile_master -halo [lrepeat 4 0]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
check_supplies -floorplanning

# List the bump feed points on the M9 straps under each pad
set die [$block getDieArea]
set feeds [dict create VDD {} VSS {}]
set row 0
for {set y [expr {$bump_pitch / 2}]} {$y < [um [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
  set column 0
  for {set x [expr {$bump_pitch / 2}]} {$x < [um [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
          continue
        }
        set strap_x [um [expr {([$wire xMin] + [$wire xMax]) / 2}]]
        if {abs($strap_x - $x) <= $bump_pad / 2} {
          dict lappend feeds $net_name [format {["M9", %.3f, %.3f]} $strap_x $y]
        }
      }
    }
    incr column
  }
  incr row
}
set summary [open [report_file bumps.rpt] w]
puts $summary "# bumps at $bump_pitch um pitch, $bump_pad um pads, VDD and VSS alternating"
foreach net_name {VDD VSS} {
  puts $summary "sources.$net_name = \[[join [dict get $feeds $net_name] {, }]\]"
}
close $summary
puts "bumps: [llength [dict get $feeds VDD]] VDD and [llength [dict get $feeds VSS]] VSS feed points"

write_stage pdn
