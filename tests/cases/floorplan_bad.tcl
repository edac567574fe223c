# Spoiled tile floorplan

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Turn a west macro to face the die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    puts "spoiled: [$inst getName] turned to R0"
    break
  }
}

# Move a cell next to a macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$macro xMax] + 54}] [$macro yMin]
    puts "spoiled: [$inst getName] moved against a macro"
    break
  }
}

# Put a pin on the north edge on M5
set pin [lindex [[$block findBTerm op_valid] getBPins] 0]
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer M5]
foreach box [$pin getBoxes] {
  odb::dbBox_destroy $box
}
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 200}] [expr {[$die xMax] / 2 + 24}] [$die yMax]
puts "spoiled: op_valid moved to the north edge on M5"

# Break scan chain 3
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL"} {
    set count [incr found]
    if {$count == 900} {
      $si disconnect
      puts "spoiled: [$inst getName]/SI cut"
      break
    }
  }
}

write_def $::env(BAD_DEF)
