# Spoiled cluster floorplan

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Turn the north-east tile to R0, so its pins face the die edge
set tile [$block findInst u_tile_ne]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setOrient R0
$tile setLocation $x $y
puts "spoiled: u_tile_ne turned to R0"

# Put a DSP pin on the south edge
set pin [lindex [[$block findBTerm dsp_in_valid] getBPins] 0]
set south [lindex [[lindex [[$block findBTerm noc_ld_valid] getBPins] 0] getBoxes] 0]
set layer [$south getTechLayer]
foreach box [$pin getBoxes] {
  odb::dbBox_destroy $box
}
set x [expr {[$south xMin] + 2000}]
odb::dbBox_create $pin $layer $x [$south yMin] [expr {$x + [$south getDX]}] [$south yMax]
puts "spoiled: dsp_in_valid moved to the south edge on [$layer getName]"

# Cut one of the top's own chains
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL"} {
    if {[incr found] == 500} {
      $si disconnect
      puts "spoiled: [$inst getName]/SI cut"
      break
    }
  }
}

# Move the south tiles' second stations to the north end of the spine, beyond the first stations that feed them
set moved 0
set top [expr {[[$block getDieArea] yMax] - [ord::microns_to_dbu 10]}]
foreach inst [$block getInsts] {
  if {[string first {g_side[1].u_down2_} [string map {\\ {}} [$inst getName]]] == 0} {
    $inst setLocation [lindex [$inst getLocation] 0] $top
    incr moved
  }
}
puts "spoiled: $moved cells of the south tiles' second stations moved to the north end"

# Take out the spare groups of the two southmost grid levels, which leaves the NoC stations without spares nearby
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_[0-9]+_} [$inst getName] -> level] && $level < 2} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "spoiled: $removed spare cells of the two southmost levels removed"

write_def $::env(BAD_DEF)
