# Tile floorplan without its spare cells

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Remove every spare cell and the tie nets of their groups, as a layout from before the spares had them
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set nets 0
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    odb::dbNet_destroy $net
    incr nets
  }
}
if {$removed == 0} {
  error "spoiled: the layout has no spare cells to remove"
}
puts "spoiled: $removed spare cells and $nets tie nets removed"

write_def $::env(BAD_DEF)
