# Flow procedures

proc stage_file {stage extension} {
  return [file join $::env(RESULTS_DIR) $stage.$extension]
}

proc write_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  puts "stage $stage written to [stage_file $stage odb]"
}

proc read_stage {stage} {
  source [file join $::env(MXE_FLOW) common read.tcl]
  read_db [stage_file $stage odb]
  source $::env(MXE_FLOW)/common/rc.tcl
}

proc report_file {name} {
  file mkdir $::env(REPORTS_DIR)
  return [file join $::env(REPORTS_DIR) $name]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc ports_with_prefix {prefix} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match "${prefix}*" $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

# Spread pins over free tracks of the given layers along one die edge.
# Tracks inside a keep-out {layer low high} are skipped, so pins stay clear of the supply straps.
proc place_edge_pins {names edge layers low high {keepouts {}}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set candidates {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge eq "east" || $edge eq "west"} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    foreach track $tracks {
      set position [um $track]
      if {$position < $low || $position > $high} {
        continue
      }
      set blocked 0
      foreach keepout $keepouts {
        lassign $keepout keepout_layer keepout_low keepout_high
        if {$keepout_layer eq $layer_name && $position >= $keepout_low && $position <= $keepout_high} {
          set blocked 1
        }
      }
      if {!$blocked} {
        lappend candidates [list $position $layer_name]
      }
    }
  }
  set candidates [lsort -real -index 0 $candidates]
  set count [llength $names]
  if {$count > [llength $candidates]} {
    error "$count pins do not fit in $low to $high um on $edge ($layers)"
  }
  set die [$block getDieArea]
  set step [expr {double([llength $candidates]) / $count}]
  set index 0
  foreach name $names {
    lassign [lindex $candidates [expr {int(($index + 0.5) * $step)}]] position layer_name
    switch $edge {
      east  { set location [list [um [$die xMax]] $position] }
      west  { set location [list [um [$die xMin]] $position] }
      north { set location [list $position [um [$die yMax]]] }
      south { set location [list $position [um [$die yMin]]] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
}

proc add_blockage {box soft} {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  if {$soft} {
    $blockage setSoft
  }
  return $blockage
}

# Stop on a macro outside the core or on top of another.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      puts "macro [$inst getName] is not placed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro [$inst getName] lies outside the core"
      incr faults
    }
    foreach other $macros {
      if {[$other getName] <= [$inst getName]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macro [$inst getName] overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults macro placement faults"
  }
  puts "macros legal: [llength $macros] inside the core, none overlapping"
}

# Stop on an unconstrained endpoint.
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "timing setup check failed"
  }
  puts "constraints: no unconstrained endpoint, unclocked register or loop"
}

# Read the constraints behind a built tree, with the given objects free of case analysis.
proc read_built_constraints {free_objects} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach name $free_objects {
    set port [get_ports -quiet $name]
    if {[llength $port] > 0} {
      unset_case_analysis $port
    } else {
      unset_case_analysis [get_pins $name]
    }
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Stop on a supply net that is not joined to its grid.
proc check_supplies {args} {
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args -error_file [report_file power_grid_$net.rpt]
  }
  puts "supplies: VDD and VSS joined"
}

proc report_timing_summary {name} {
  set file [report_file $name.rpt]
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay max -fields {slew cap input fanout} -digits 3 >> $file
  report_worst_slack -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts "timing $name: wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]] worst hold [format %.3f [sta::worst_slack -min]] (see $file)"
}
