# Scan procedures

proc scan_master_of {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    return "SDFHx${drive}_ASAP7_75t_$vt"
  }
  if {[regexp {^DFFLQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    return "SDFLx${drive}_ASAP7_75t_$vt"
  }
  return ""
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# Swap each flip-flop for the scan flip-flop of the same drive, edge and Vt.
# The instance is made anew under its own name, because the scan master has more pins.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set scan_name [scan_master_of [[$inst getMaster] getName]]
    if {$scan_name eq ""} {
      continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "no scan master $scan_name"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }

    # Keep the flop in its placement group
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    incr swapped
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      puts "no scan twin for [$inst getName] ([[$inst getMaster] getName])"
      incr left
    }
  }
  if {$left > 0} {
    error "$left registers stay without scan"
  }
  puts "scan: $swapped flip-flops swapped to scan flip-flops"
}

# Follow a clock pin back through clock gates, buffers and inverters to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove cells whose outputs no longer reach a pin or port, such as the tie cells of unstitched scan outputs.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "scan: removed [$inst getName] ([[$inst getMaster] getName]), which drove nothing"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

proc compare_x {a b} {
  return [expr {[lindex [$a getLocation] 0] < [lindex [$b getLocation] 0] ? -1 : 1}]
}

proc compare_y {a b} {
  return [expr {[lindex [$a getLocation] 1] < [lindex [$b getLocation] 1] ? -1 : 1}]
}

proc scan_flops_of_clock {clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst] && [clock_root [$inst findITerm CLK]] eq $clock} {
      lappend flops $inst
    }
  }
  return $flops
}

# Stitch the placed scan flip-flops of one clock into chains of horizontal bands, north to south.
# Each chain runs away from the scan ports along the upper half of its band and back along the lower half,
# so it starts and ends near the ports on the given edge.
proc stitch_scan_chains {chains max_length clock enable_port in_prefix out_prefix end_exclude report edge} {
  set block [ord::get_db_block]
  set flops [scan_flops_of_clock $clock]
  set total [llength $flops]
  set length [expr {($total + [llength $chains] - 1) / [llength $chains]}]
  # Stitch over the limit rather than stop, so that the layout goes on and the floorplan check fails on the chains.
  if {$length > $max_length} {
    puts "scan: WARNING $total scan flops of $clock need chains of $length, over the limit of $max_length"
  }
  set flops [lreverse [lsort -command compare_y $flops]]
  set enable [port_net $enable_port]
  set summary [open $report a]
  set band_index 0
  foreach chain $chains {
    set band [lrange $flops [expr {$band_index * $length}] [expr {($band_index + 1) * $length - 1}]]
    incr band_index
    set half [expr {[llength $band] / 2}]
    set outward [lsort -command compare_x [lrange $band 0 [expr {$half - 1}]]]
    set back [lsort -command compare_x [lrange $band $half end]]
    if {$edge eq "east"} {
      set order [concat [lreverse $outward] $back]
    } else {
      set order [concat $outward [lreverse $back]]
    }
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
      set excluded 0
      foreach pattern $end_exclude {
        if {[string match $pattern [[lindex $order $index] getName]]} {
          set excluded 1
        }
      }
      if {!$excluded} {
        break
      }
    }
    if {$index != [llength $order] - 1} {
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    set previous [port_net "$in_prefix\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SE] connect $enable
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    set out [$block findBTerm "$out_prefix\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      remove_dead_drivers $old
    }
    $out connect $previous
    puts $summary "chain $chain ($clock): [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
  close $summary
  puts "scan: $total flops of $clock in [llength $chains] chains of at most $length, enable $enable_port"
}

# Stop on a scan flip-flop that no chain reaches.
proc check_scan_stitched {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst] && [[$inst findITerm SI] getNet] eq "NULL"} {
      incr loose
    }
  }
  if {$loose > 0} {
    error "$loose scan flops are on no chain"
  }
}

# Follow a net through buffers and inverters to the next scan flop on its chain, or to nothing at the chain's end.
proc next_scan_input {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# Name the cell that drives the clock pin of a flop.
proc clock_leaf {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [[$driver getInst] getName]
}

# Stitch each chain again in the order of its clock leaves, so that most links launch and capture on one leaf buffer
# and meet hold without padding. A chain keeps its flops and its two ends. Its leaf groups follow one another in the
# order of their mean place on the old chain, and the flops of a group keep their old order.
proc restitch_by_clock_leaf {chains in_prefix report} {
  set block [ord::get_db_block]
  set summary [open $report a]
  set links 0
  set crossings_before 0
  set crossings_after 0
  foreach chain $chains {
    set order {}
    set in_net [[$block findBTerm "$in_prefix\[$chain\]"] getNet]
    set inst [next_scan_input $in_net]
    while {$inst ne ""} {
      lappend order $inst
      set inst [next_scan_input [output_net $inst QN]]
    }
    if {[llength $order] < 4} {
      continue
    }
    set first [lindex $order 0]
    set last [lindex $order end]
    set groups [dict create]
    set index 0
    foreach inst $order {
      set leaf [clock_leaf $inst]
      if {$index > 0 && $leaf ne [clock_leaf [lindex $order [expr {$index - 1}]]]} {
        incr crossings_before
      }
      if {$inst ne $first && $inst ne $last} {
        dict lappend groups $leaf [list $index $inst]
      }
      incr index
    }
    set ranked {}
    dict for {leaf members} $groups {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      set mean [expr {double($sum) / [llength $members]}]
      if {$leaf eq [clock_leaf $first]} {
        set mean -1
      } elseif {$leaf eq [clock_leaf $last]} {
        set mean [llength $order]
      }
      lappend ranked [list $mean $members]
    }
    set middle {}
    foreach group [lsort -real -index 0 $ranked] {
      foreach member [lindex $group 1] {
        lappend middle [lindex $member 1]
      }
    }
    set new_order [concat [list $first] $middle [list $last]]

    # Take the old links off, then link each flop to the one before it
    set old_nets {}
    foreach inst [lrange $new_order 1 end] {
      set scan_input [$inst findITerm SI]
      lappend old_nets [[$scan_input getNet] getName]
      $scan_input disconnect
    }
    set previous [lindex $new_order 0]
    foreach inst [lrange $new_order 1 end] {
      [$inst findITerm SI] connect [output_net $previous QN]
      if {[clock_leaf $inst] ne [clock_leaf $previous]} {
        incr crossings_after
      }
      set previous $inst
      incr links
    }
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        remove_dead_drivers $net
      }
    }
    puts $summary "chain $chain restitched by clock leaf: [llength $new_order] flops, [[lindex $new_order 0] getName] to [[lindex $new_order end] getName]"
  }
  close $summary
  puts "scan: $links links stitched again by clock leaf, $crossings_before links between leaves before, $crossings_after after"
}
