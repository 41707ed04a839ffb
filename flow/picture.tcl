# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Leave the supply wires out, so that the cells and signal wires show
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net destroySWires
  }
}

# Keep the picture small
save_image -resolution 0.4 $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
