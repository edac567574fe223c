# Cluster power grid

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/mxe_cluster/setup.tcl
read_stage floorplan
set block [ord::get_db_block]

# Join the supply pins
connect_supplies
set_voltage_domain -power VDD -ground VSS

# Build the grid of the spine and channel, with M8 and M9 for power only
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Run the M5 straps out to the north and south edges, so that the rails of the edge rows get their vias.
# The DSP and NoC pins on M5 keep clear of them.
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset -extend_to_boundary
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

# Widen the M8 and M9 straps over the macro bands along the west and east edges.
# pdngen draws a strap in one width along its whole length, so each strap gets a second, wider box of its own net over the band, centred on it.
set die [$block getDieArea]
set die_width [um [$die xMax]]
set bands [list [list 0 $macro_band] [list [expr {$die_width - $macro_band}] $die_width]]
set widened 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set band_wire [odb::dbSWire_create $net ROUTED]
  foreach swire [$net getSWires] {
    if {$swire eq $band_wire} {
      continue
    }
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getName] ni {M8 M9}} {
        continue
      }
      set x0 [um [$wire xMin]]
      set x1 [um [$wire xMax]]
      set y0 [um [$wire yMin]]
      set y1 [um [$wire yMax]]
      foreach band $bands {
        lassign $band band_x0 band_x1
        set left [expr {max($x0, $band_x0)}]
        set right [expr {min($x1, $band_x1)}]
        if {$right - $left < $band_strap_width} {
          continue
        }
        if {[$layer getName] eq "M9"} {
          set middle [expr {($x0 + $x1) / 2}]
          set box [list [expr {$middle - $band_strap_width / 2}] $y0 [expr {$middle + $band_strap_width / 2}] $y1]
        } else {
          set middle [expr {($y0 + $y1) / 2}]
          set box [list $left [expr {$middle - $band_strap_width / 2}] $right [expr {$middle + $band_strap_width / 2}]]
        }
        lassign $box bx0 by0 bx1 by1
        odb::dbSBox_create $band_wire $layer [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1] STRIPE
        incr widened
      }
    }
  }
}
puts "grid: $widened M8 and M9 strap segments widened to $band_strap_width um over the macro bands"
check_supplies -floorplanning

# List the bump feed points on the M9 straps of each rail under its pads
set die_height [um [$die yMax]]
set feeds [dict create VDD {} VSS {}]
set vsrc [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  lassign $vdd_bump_origin x_first y_first
  if {$net_name eq "VSS"} {
    set x_first [expr {$x_first + $vss_bump_offset}]
    set y_first [expr {$y_first + $vss_bump_offset}]
  }
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [um [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  for {set y $y_first} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x $x_first} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
      foreach strap $straps {
        if {abs($strap - $x) > $bump_pad / 2} {
          continue
        }
        foreach dy [list [expr {-$bump_feed_spread}] 0 $bump_feed_spread] {
          set feed_y [expr {$y + $dy}]
          dict lappend feeds $net_name [format {["M9", %g, %g]} $strap $feed_y]
          dict lappend vsrc $net_name [format {%g, %g, %g, %g} $strap $feed_y $m9_width [expr {$net_name eq "VDD" ? $slow_supply : 0}]]
        }
      }
    }
  }
}

# Write the feed points for the sign-off configuration and for the flow's own drop analysis
set summary [open [report_file bumps.rpt] w]
puts $summary "# [join $vdd_bump_origin {, }] um first VDD bump, $bump_pitch um pitch, $bump_pad um pads, VSS offset $vss_bump_offset um"
foreach net_name {VDD VSS} {
  puts $summary "$net_name = \[[join [dict get $feeds $net_name] {, }]\]"
  set source_file [open [stage_file bumps_$net_name txt] w]
  puts $source_file [join [dict get $vsrc $net_name] "\n"]
  close $source_file
}
close $summary
puts "bumps: [llength [dict get $feeds VDD]] VDD and [llength [dict get $feeds VSS]] VSS feed points"

write_stage pdn
