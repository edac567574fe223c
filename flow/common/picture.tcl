# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.05 $::env(PICTURE_FILE)
puts "picture written to $::env(PICTURE_FILE)"
