# Picture of the change

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Draw the wires of the changed nets alone over the cells of the area that they span. The other nets' wires are
# taken out of this session's copy of the layout.
set names [open $::env(PICTURE_NETS)]
set nets [split [string trim [read $names]] "\n"]
close $names
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture: no net $name"
  }
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
}
set changed [dict create]
foreach name $nets {
  dict set changed $name 1
}
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set margin 3.0
set area [list [expr {[ord::dbu_to_microns $x0] - $margin}] [expr {[ord::dbu_to_microns $y0] - $margin}] \
  [expr {[ord::dbu_to_microns $x1] + $margin}] [expr {[ord::dbu_to_microns $y1] + $margin}]]
set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Pins {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $control false]
}
save_image -area $area -resolution 0.08 {*}$options $::env(PICTURE_FILE)
puts "picture: $::env(PICTURE_FILE) of the area $area um"
