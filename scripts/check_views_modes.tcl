# Cluster views under the constraints of one mode

source [file join [file dirname [info script]] check_views_read.tcl]
suppress_message STA 1212
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set check "views_modes $mode $corner $::env(VIEWS_GRADE)"

# Link the cluster's netlist over the tile's Liberty view, and read its parasitics
read_corner_libraries $::env(VIEWS_LIBS)
read_liberty $::env(VIEWS_TILE_LIBERTY)
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEWS_TILE_LEF)
read_verilog $::env(VIEWS_CLUSTER_NETLIST)
link_design mxe_cluster
set tiles [get_cells -filter "ref_name == mxe_tile" *]
puts "$check: [llength $tiles] tiles linked to [get_full_name [get_lib_cells */mxe_tile]]"
if {[llength $tiles] != 4} {
  puts "FAIL $check: [llength $tiles] tile instances, 4 expected"
  exit 1
}
read_spef $::env(VIEWS_CLUSTER_SPEF)
if {![parasitics_complete $check]} {
  exit 1
}

# Read the hand-off SDC as it stands, with nothing else sourced
read_sdc $::env(VIEWS_CLUSTER_SDC)
set clocks [lmap clock [all_clocks] {get_full_name $clock}]
set propagated [llength [lsearch -all -inline [lmap clock [all_clocks] {get_property $clock is_propagated}] 1]]
puts "$check: clocks $clocks, $propagated propagated"

# Count the endpoints that no constraint reaches
with_output_to_variable report { set ::constraints_clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks] }
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $report -> unconstrained
set unclocked 0
regexp {There (?:are|is) (\d+) unclocked register} $report -> unclocked
set endpoints [llength [sta::endpoints]]
puts [format "%s: worst setup %.1f ps, worst hold %.1f ps (informative, the sign-off run judges slack)" $check \
  [sta::worst_slack -max] [sta::worst_slack -min]]
if {!$::constraints_clean || $unconstrained > 0 || $unclocked > 0 || $propagated != [llength $clocks]} {
  set named [lrange [lsearch -all -inline -not -regexp [lmap line [split $report "\n"] {string trim $line}] {^(Warning|$)}] 0 2]
  puts "FAIL $check: $unconstrained of $endpoints endpoints unconstrained, $unclocked registers unclocked, $propagated of [llength $clocks] clocks propagated, such as [join $named {, }]"
  puts [string trim $report]
  exit 1
}
puts "PASS $check: all $endpoints endpoints constrained, every register clocked, [llength $clocks] clocks propagated"
