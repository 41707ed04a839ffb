# Parasitics of a routed layout

# Read the layout as DEF, which the open tools take from the router
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(SPEF_DEF)

# Give the cuts their resistance
source [file join [file dirname [info script]] config design.tcl]
foreach {name ohms} $via_resistance {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "the technology has no cut layer $name"
  }
  $layer setResistance $ohms
}

# Extract with the one model of the rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Move the file in last, so that a stop half way leaves none
write_spef $::env(SPEF_OUT).tmp
file rename -force $::env(SPEF_OUT).tmp $::env(SPEF_OUT)
puts "wrote $::env(SPEF_OUT)"
