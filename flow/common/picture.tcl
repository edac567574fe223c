# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw one pixel a row unless the caller sets the resolution. Cells less than a pixel high are not drawn.
set block [ord::get_db_block]
set resolution [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}

# Leave out the supply nets, the pins of instances, the fill and the wires, which would cover the cells, the macros,
# the tiles and the ports. The tiles' supply pins cross them on M6.
set hidden {
  Nets/Power
  Nets/Ground
  Misc/Instances/Pins
  {Instances/Physical/Fill cell}
  {Shape Types/Routing/Segments}
  {Shape Types/Routing/Vias}
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution $resolution {*}$options $::env(PICTURE_FILE)
puts "picture: $::env(PICTURE_FILE) at $resolution um a pixel"
