# Tile on its previous outline

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Raise the die to 77.76 x 125.28 um, the height that the 4.32 um grid gave, with the cells where they are
set height [ord::microns_to_dbu 125.28]
set die [$block getDieArea]
set core [$block getCoreArea]
set margin [expr {[$die yMax] - [$core yMax]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $height]

# Fill the new height with rows like the full-width rows below it
set model NULL
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] == [$core xMin] && [[$row getBBox] xMax] == [$core xMax]} {
    if {$model eq "NULL" || [[$row getBBox] yMin] > [[$model getBBox] yMin]} {
      set model $row
    }
  }
}
set site [$model getSite]
set row_height [$site getHeight]
set orient [expr {[$model getOrient] eq "R0" ? "MX" : "R0"}]
set count 0
for {set y [[$model getBBox] yMax]} {$y + $row_height <= $height - $margin} {incr y $row_height} {
  odb::dbRow_create $block ROW_OUTLINE_$count $site [$core xMin] $y $orient HORIZONTAL [$model getSiteCount] [$site getWidth]
  set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
  incr count
}
puts "spoiled: die raised to [ord::dbu_to_microns $height] um, $count rows added above the core"

write_def $::env(BAD_DEF)
