# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw at 0.05 um a pixel unless the caller asks for a smaller picture
set resolution 0.05
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(PICTURE_FILE)
puts "picture written to $::env(PICTURE_FILE)"
