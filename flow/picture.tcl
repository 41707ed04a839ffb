# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Keep the picture small
save_image -resolution 0.25 $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
