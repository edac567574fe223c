# Cluster floorplan

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/mxe_cluster/setup.tcl
source $::env(MXE_FLOW)/common/read.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(MXE_FLOW)/common/rc.tcl
set block [ord::get_db_block]

# Derive the outline from two tiles, the spine and the channel
set tile [[ord::get_db] findMaster $tile_master]
set tile_width [um [$tile getWidth]]
set tile_height [um [$tile getHeight]]
set spine [expr {round($spine_width / $x_grid) * $x_grid}]
set channel [snap_down $channel_limit $y_grid]
set die_width [expr {2 * $tile_width + $spine}]
set die_height [expr {2 * $tile_height + $channel}]
set summary [open [report_file floorplan.rpt] w]
puts $summary "tile $tile_width x $tile_height um"
puts $summary "spine $spine um"
puts $summary "channel $channel um"
puts $summary "die $die_width x $die_height um"
close $summary
puts "floorplan: tiles $tile_width x $tile_height um, spine $spine um, channel $channel um, die $die_width x $die_height um"

# Make rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Take out the rows along the north and south edges.
# Their outer rails lie on the die's edge, where the grid can place no via, so cells there would hang on a long thin rail.
foreach row [$block getRows] {
  set row_y [um [lindex [$row getOrigin] 1]]
  set row_height [um [[$row getSite] getHeight]]
  if {$row_y < 0.001 || $row_y + $row_height > $die_height - 0.001} {
    odb::dbRow_destroy $row
  }
}

# Give M6 a second track pattern through the north tiles' M6 pins where the north row is not a whole number of M6
# pitches above the south one. At a tile height on the 8.64 um grid it is, and no second pattern is made.
set m6_grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M6]]
lassign [$m6_grid getGridPatternY 0] m6_origin m6_count m6_step
set m6_shift [expr {fmod($tile_height + $channel, [um $m6_step])}]
if {$m6_shift > 0.001 && [um $m6_step] - $m6_shift > 0.001} {
  $m6_grid addGridPatternY [expr {$m6_origin + [dbu $m6_shift]}] [expr {$m6_count - 1}] $m6_step
  puts "tracks: second M6 pattern [format %.3f $m6_shift] um above the first, for the north tiles' pins"
}

# Place the tiles, east ones mirrored so all pins face the spine
foreach {name side level orientation} $tile_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $tile_master} {
    error "no tile $name"
  }
  set x [expr {$side eq "west" ? 0 : $die_width - $tile_width}]
  set y [expr {$level eq "south" ? 0 : $tile_height + $channel}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
if {[llength [insts_of_master $tile_master]] != 4} {
  error "expected four tiles"
}
check_macros

# Find the supply straps that pins must avoid: each pair is centred at the offset and one width and spacing above it
set keepouts {}
for {set strap $m6_offset} {$strap < $die_height} {set strap [expr {$strap + $m6_pitch}]} {
  lappend keepouts [list M6 [expr {$strap - 0.5 * $m6_width - $m6_spacing - $pin_margin}] [expr {$strap + 2 * $m6_width + 2 * $m6_spacing + $pin_margin}]]
}
for {set strap $m5_offset} {$strap < $die_width} {set strap [expr {$strap + $m5_pitch}]} {
  lappend keepouts [list M5 [expr {$strap - $m5_width - $m5_spacing - $pin_margin}] [expr {$strap + 2 * $m5_width + 2 * $m5_spacing + $pin_margin}]]
}
for {set strap $m7_offset} {$strap < $die_width} {set strap [expr {$strap + $m7_pitch}]} {
  lappend keepouts [list M7 [expr {$strap - $m7_spacing - $pin_margin}] [expr {$strap + 2 * $m7_width + 2 * $m7_spacing + $pin_margin}]]
}

# Place the DSP pins in the spine's north end and the NoC pins in its south end
set spine_x0 [expr {$tile_width + 0.5}]
set spine_x1 [expr {$die_width - $tile_width - 0.5}]
set north {}
foreach prefix $pins_north {
  set north [concat $north [ports_with_prefix $prefix]]
}
set south {}
foreach prefix $pins_south {
  set south [concat $south [ports_with_prefix $prefix]]
}
place_edge_pins $north north $vertical_pin_layers $spine_x0 $spine_x1 $keepouts
place_edge_pins $south south $vertical_pin_layers $spine_x0 $spine_x1 $keepouts

# Place control, test, clock and reset pins at the west channel's mouth
set west {}
foreach prefix $pins_west {
  set west [concat $west [ports_with_prefix $prefix]]
}
set west [lsort -unique $west]
place_edge_pins [lreverse $west] west $horizontal_pin_layers [expr {$tile_height + 0.3}] [expr {$tile_height + $channel - 0.3}] $keepouts
set grouped [concat $north $south $west]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [lsearch -exact $grouped [$bterm getName]] < 0} {
    error "port [$bterm getName] belongs to no pin group"
  }
}
puts "pins: [llength $north] north, [llength $south] south, [llength $west] west"

# Hold each spine station near the pins that it serves, in a band across the spine
set spine_left [expr {$tile_width + $tile_halo}]
set spine_right [expr {$die_width - $tile_width - $tile_halo}]
set rows_bottom 1e9
set rows_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_bottom [expr {min($rows_bottom, [um [$box yMin]])}]
  set rows_top [expr {max($rows_top, [um [$box yMax]])}]
}
set centres [dict create north $die_height south 0.0]
set bands {}
foreach {name prefixes place} $station_groups {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach member $prefixes {
      lassign $member prefix low high
      if {![string equal -length [string length $prefix] $prefix $inst_name]} {
        continue
      }
      # A prefix with a bit range takes only the bits of that range
      if {$low ne ""} {
        if {![regexp {^([0-9]+)\]} [string range $inst_name [string length $prefix] end] -> bit] || $bit < $low || $bit > $high} {
          continue
        }
      }
      lappend members $inst
      set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
      break
    }
  }
  if {![llength $members]} {
    error "station group $name matches no cell"
  }

  # Take in the inverter or buffer that each station flop drives, since the scan flop has only QN and the placer closes
  # the band to cells outside its groups
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && [regexp {^_[0-9]+_$} [$cell getName]] && [regexp {^(INV|BUF)} [[$cell getMaster] getName]] \
              && [$cell getGroup] eq "NULL" && [lsearch -exact $members $cell] < 0} {
          lappend members $cell
          set area [expr {$area + [um [[$cell getMaster] getWidth]] * [um [[$cell getMaster] getHeight]]}]
        }
      }
    }
  }
  lassign $place kind what other
  switch $kind {
    edge {
      set centre [dict get $centres $what]
    }
    drives - takes {
      set sum 0.0
      set pins 0
      foreach tile $what {
        foreach iterm [[$block findInst $tile] getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[string match scan_* $pin] || $pin eq "core_clk" || [$iterm getNet] eq "NULL"} {
            continue
          }
          if {($kind eq "drives" && [$iterm isInputSignal]) || ($kind eq "takes" && [$iterm isOutputSignal])} {
            set box [$iterm getBBox]
            set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set sum [expr {$sum + $pin_y}]
            incr pins
          }
        }
      }
      set centre [expr {$sum / $pins}]
    }
    between {
      set centre [expr {([dict get $centres $what] + [dict get $centres $other]) / 2}]
    }
    at {
      lassign $other from to
      set centre [expr {[dict get $centres $from] + $what * ([dict get $centres $to] - [dict get $centres $from])}]
    }
  }
  dict set centres $name $centre
  set height [expr {max($station_min_height, $area / (($spine_right - $spine_left) * $station_density))}]
  set low [expr {max($rows_bottom, min($centre - $height / 2, $rows_top - $height))}]
  lappend bands [list $low [expr {$low + $height}] $name $members $centre]
}

# Join overlapping bands into one region
set regions {}
foreach band [lsort -real -index 0 $bands] {
  lassign $band low high
  if {[llength $regions] && $low < [lindex $regions end 1]} {
    set last [lindex $regions end]
    lset regions end [list [lindex $last 0] [expr {max([lindex $last 1], $high)}] [concat [lindex $last 2] [list $band]]]
  } else {
    lappend regions [list $low $high [list $band]]
  }
}
set summary [open [report_file stations.rpt] w]
set index 0
foreach region $regions {
  lassign $region low high members
  set box [odb::dbRegion_create $block stations_$index]
  odb::dbBox_create $box [dbu $spine_left] [dbu $low] [dbu $spine_right] [dbu $high]
  foreach band $members {
    lassign $band band_low band_high name cells centre
    set group [odb::dbGroup_create $box $name]
    foreach inst $cells {
      $group addInst $inst
    }
    puts $summary [format "%-12s %4d cells, centre %6.1f um, region %d from %6.1f to %6.1f um" $name [llength $cells] $centre $index $low $high]
  }
  incr index
}
close $summary
puts "stations: [llength $bands] groups in $index regions across the spine"

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $tile_halo -halo_width_y $tile_halo

write_stage floorplan
