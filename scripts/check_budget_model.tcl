# Budget model check of the top

source $::env(MXE_FLOW)/common/procs.tcl
source $::env(MXE_FLOW)/mxe_cluster/setup.tcl
source $::env(MXE_FLOW)/mxe_cluster/budget_model.tcl
set corner $::env(CORNER)
set stage $::env(BUDGET_CHECK_STAGE)
puts "check_budget_model: $stage layout at $corner, with $::env(SDC_FILE)"

proc fail {message} {
  puts "FAIL check_budget_model $::corner: $message"
  exit 1
}

# Read the layout of one corner with the budget model, as the ECO times it
use_budget_model
read_stage $stage
set ::clock_tree_built 1
set ::tile_budgets 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef [stage_file $stage spef]

# Take the budgets as the top's constraints state them
foreach name {core_period tile_spine_share tile_station_min tile_station_hold setup_allowance hold_allowance} {
  if {![info exists ::$name]} {
    fail "the constraints set no $name"
  }
}
set tile_share [expr {$core_period - $tile_spine_share}]

# Read the station pins from the model's figures
set figures [open $::env(BUDGET_FIGURES)]
set station_inputs {}
set station_outputs {}
while {[gets $figures line] >= 0} {
  switch [lindex $line 0] {
    inputs { set station_inputs [lrange $line 1 end] }
    outputs { set station_outputs [lrange $line 1 end] }
  }
}
close $figures
if {![llength $station_inputs] || ![llength $station_outputs]} {
  fail "no station pins in $::env(BUDGET_FIGURES)"
}

set tiles [lsort [lmap cell [get_cells -filter "ref_name == mxe_tile" *] {get_full_name $cell}]]
if {![llength $tiles]} {
  fail "no tile instance"
}
set top_mean [mean_clock_arrival core_clk]
set credit_enabled [sta::crpr_enabled]
puts [format "check_budget_model: %d tiles, the top's mean clock arrival %.2f ps, credit %s" \
  [llength $tiles] $top_mean [expr {$credit_enabled ? "on" : "off"}]]

proc worst_end {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [lindex $ends 0]
}

# Measure each station arc without the credit, and infer the insertion delay it holds
sta::set_crpr_enabled 0
set faults {}
foreach tile $tiles {
  set clock_pin [get_pins $tile/core_clk]
  set clock_early [get_property $clock_pin arrival_min_rise]
  set clock_late [get_property $clock_pin arrival_max_rise]
  set implied {}
  set untimed 0
  foreach name $station_outputs {
    set pin [get_pins $tile/$name]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {abs($early) > 1e20 || abs($late) > 1e20} {
      incr untimed
      continue
    }
    lappend implied [expr {$early - $clock_early - $tile_station_hold - $hold_allowance}]
    lappend implied [expr {$late - $clock_late - $tile_share + $setup_allowance}]
  }
  foreach name $station_inputs {
    set pin [get_pins $tile/$name]
    set hold [worst_end -path_delay min -to $pin]
    set setup [worst_end -path_delay max -to $pin]
    if {$hold eq "" || $setup eq ""} {
      incr untimed
      continue
    }
    set hold_check [expr {[get_property $hold required] - $clock_late - $hold_allowance}]
    set setup_check [expr {$core_period + $clock_early - $setup_allowance - [get_property $setup required]}]
    lappend implied [expr {$hold_check - $tile_station_min + $hold_allowance}]
    lappend implied [expr {$tile_share - $setup_allowance - $setup_check}]
  }
  if {$untimed} {
    lappend faults "$tile has $untimed station pins that no budget check reaches"
    continue
  }
  set low [tcl::mathfunc::min {*}$implied]
  set high [tcl::mathfunc::max {*}$implied]
  set edge [expr {($clock_early + $clock_late) / 2 + $low}]
  dict set insertion $tile $low
  puts [format "check_budget_model: %s insertion %.2f to %.2f ps over %d arcs, edge %.2f ps, %+.2f ps from the top's mean" \
    $tile $low $high [llength $implied] $edge [expr {$edge - $top_mean}]]

  # Every arc counts from one edge: the four kinds must hold the same insertion delay
  if {$high - $low > 0.5} {
    lappend faults [format "%s arcs hold insertion delays from %.2f to %.2f ps" $tile $low $high]
  }

  # The edge is where the tree balances the tile's registers against the top's, within its skew bound
  if {abs($edge - $top_mean) > $clock_max_skew} {
    lappend faults [format "%s edge %.2f ps lies %+.2f ps from the top's mean arrival, over the tree's %g ps" \
      $tile $edge [expr {$edge - $top_mean}] $clock_max_skew]
  }
}

# Every budget hold check must carry the credit of its common clock path, as the ECO times it
sta::set_crpr_enabled $credit_enabled
foreach tile $tiles {
  set credited 0
  set checks 0
  set least 1e30
  set most 0
  set worst 1e30
  foreach name [concat $station_outputs $station_inputs] {
    set pin [get_pins $tile/$name]
    if {$name in $station_outputs} {
      set end [worst_end -path_delay min -through $pin]
    } else {
      set end [worst_end -path_delay min -to $pin]
    }
    if {$end eq ""} continue
    incr checks
    set credit [expr {abs([sta::time_sta_ui [$end check_crpr]])}]
    if {$credit > 0.01} {
      incr credited
    }
    set least [expr {min($least, $credit)}]
    set most [expr {max($most, $credit)}]
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  puts [format "check_budget_model: %s credit %.2f to %.2f ps on %d of %d hold checks, worst budget hold %+.2f ps" \
    $tile $least $most $credited $checks $worst]
  if {$credited < $checks} {
    lappend faults "$tile has [expr {$checks - $credited}] of $checks budget hold checks without credit"
  }
}

if {[llength $faults]} {
  fail "[llength $faults] faults: [join $faults {; }]"
}
puts "PASS check_budget_model $corner: every station arc counts from the tile's edge and every budget hold check is credited"
