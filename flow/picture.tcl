# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Leave the supply wires and the M9 supply pins over them out, so that the
# cells and signal wires show
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net destroySWires
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# Keep the picture small
save_image -resolution 0.4 $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
