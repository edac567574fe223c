# SRAM path slack

set margin 60
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64}
set platform $::env(PLATFORM_DIR)

# Macro signal pins that may have no timed path, each a glob on the pin's full name followed by its reason. The list is
# empty because every address, data, enable and read data pin of the tile's macros is timed in the functional mode. An
# entry that matches no untimed pin fails the check, so that a reason never outlives its pin.
set untimed_allowed {}

# Read the kit at the slow corner, the macros and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(CHECK_DEF)

# Constrain the functional mode, with the clock tree where it is built
if {$::env(CHECK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Collect the worst slack at every signal pin of every macro
set worst {}
set timed 0
set untimed {}
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock] || [string match */clk [get_full_name $pin]]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e20} {
      lappend untimed [get_full_name $pin]
      continue
    }
    incr timed
    set direction [get_property $pin direction]
    set key [get_full_name $cell],$direction
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name $pin]]
    }
  }
}
if {$timed == 0} {
  puts "FAIL sram_slack $::env(CHECK_LEVEL): no macro pin is timed"
  exit 1
}
puts "check_sram_slack: $timed macro pins timed, [llength $untimed] without a path"

# Match each untimed pin to its written reason
set unexplained {}
set used {}
foreach pin $untimed {
  set reason ""
  foreach {pattern text} $untimed_allowed {
    if {[string match $pattern $pin]} {
      set reason $text
      dict set used $pattern 1
      break
    }
  }
  if {$reason eq ""} {
    lappend unexplained $pin
  } else {
    puts "untimed $pin: $reason"
  }
}
set stale {}
foreach {pattern text} $untimed_allowed {
  if {![dict exists $used $pattern]} {
    lappend stale $pattern
  }
}

# Judge each macro's inputs and outputs against the margin
set short 0
set least 1e30
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] slack pin
  lassign [split $key ,] cell direction
  set kind [expr {$direction eq "input" ? "into" : "out of"}]
  if {$slack < $margin} {
    puts [format "FAIL %s: worst path %s the macro %.1f ps at %s" $cell $kind $slack $pin]
    incr short
  } else {
    puts [format "pass %s: worst path %s the macro %.1f ps" $cell $kind $slack]
  }
  set least [expr {min($least, $slack)}]
}

# Judge the untimed pins and the reasons
foreach pin [lrange $unexplained 0 9] {
  puts "FAIL $pin: no timed path and no written reason"
}
if {[llength $stale] > 0} {
  puts "FAIL reasons for untimed pins that match none: $stale"
}
if {$short > 0 || [llength $unexplained] > 0 || [llength $stale] > 0} {
  puts [format "FAIL sram_slack %s: %d macro sides under %d ps (worst %.1f ps), %d untimed pins without a reason, %d stale reasons" \
    $::env(CHECK_LEVEL) $short $margin $least [llength $unexplained] [llength $stale]]
  exit 1
}
puts [format "PASS sram_slack %s: every SRAM path keeps %.1f ps or more (margin %d ps), %d untimed pins, each with its reason" \
  $::env(CHECK_LEVEL) $least $margin [llength $untimed]]
