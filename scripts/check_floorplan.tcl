# Floorplan and scan check

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source $::env(MXE_FLOW)/$::env(CHECK_LEVEL)/setup.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc result {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Find the next scan flop or the scan output, through buffers and inverters
proc next_scan_load {net chain} {
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [list flop [$iterm getInst]]
        }
        if {[[[$iterm getInst] getMaster] isBlock] && [string match {scan_in*} $pin]} {
          return [list block $iterm]
        }
        if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
          lappend further [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          return [list port $bterm]
        }
      }
    }
    set nets $further
  }
  return {none NULL}
}

# Follow a clock pin back to its port
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Check that signals stay up to the routing limit and supplies up to the supply limit
proc check_layers {} {
  set limits [open signoff/$::env(CHECK_LEVEL).limits.toml]
  set text [read $limits]
  close $limits
  set top_layer ""
  set supply_layer ""
  regexp {top_layer = "(M[0-9]+)"} $text -> top_layer
  regexp {top_supply_layer = "(M[0-9]+)"} $text -> supply_layer
  set high {}
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > [layer_number $supply_layer]} {
          lappend high "[$net getName] [[$wire getTechLayer] getName]"
        }
      }
    }
  }
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [layer_number $top_layer]} {
          lappend high "[$bterm getName] [[$box getTechLayer] getName]"
        }
      }
    }
  }
  result layers [expr {[llength $high] == 0 && $::max_routing_layer eq $top_layer && $::min_routing_layer eq "M2"}] \
    "signals $::min_routing_layer to $::max_routing_layer, limit $top_layer, supplies up to $supply_layer; [llength $high] shapes above [lrange $high 0 2]"
}

# Trace each chain from its scan input to its scan output, and count the scan flops on none
proc check_scan {chains clocks all_flops} {
  set lengths {}
  set faults {}
  set stitched {}
  foreach chain $chains {
    set bterm [$::block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set ended 0
    set roots {}
    set seen [dict create]
    while {$net ne "NULL"} {
      lassign [next_scan_load $net $chain] kind load
      if {$kind ne "flop" || [dict exists $seen [$load getName]]} {
        set ended [expr {$kind eq "port"}]
        break
      }
      dict set seen [$load getName] 1
      lappend stitched [$load getName]
      lappend roots [clock_root $load]
      incr length
      set net [[$load findITerm QN] getNet]
    }
    lappend lengths $length
    if {!$ended} {
      lappend faults "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$length > $::scan_max_length} {
      lappend faults "chain $chain holds $length"
    }
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1 || [lsearch -exact $clocks [lindex $roots 0]] < 0} {
      lappend faults "chain $chain is clocked from '$roots'"
    }
  }
  set scan_flops 0
  set plain 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[regexp {^SDF[HL]x} $name]} {
      incr scan_flops
    }
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      incr plain
    }
  }
  set unstitched [expr {$scan_flops - [llength [lsort -unique $stitched]]}]
  result scan [expr {[llength $faults] == 0 && $unstitched == 0}] \
    "[llength $chains] chains of $lengths flops, limit $::scan_max_length, $unstitched of $scan_flops scan flops off the chains; [lrange $faults 0 3]"
  result scan_swap [expr {$plain == 0}] "$plain registers without scan"
  set gates 0
  set loose {}
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    if {[enable_root [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend loose [$inst getName]
    }
  }
  result clock_gates [expr {[llength $loose] == 0}] "$gates clock gates, [llength $loose] with SE not on scan_en [lrange $loose 0 3]"
}

# Follow a net back through buffers to its port
proc enable_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "" : [$bterm getName]}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }

    # Follow buffers, and inverters in pairs, which repair may put into the tree
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(CKINV|INV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^BUF} $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
source [file join [file dirname [info script]] check_floorplan_$::env(CHECK_LEVEL).tcl]

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
