# Routed netlist

source [file join [file dirname [info script]] handoff_common.tcl]
load_handoff_design

# Leave out the fill and tap cells, which have no function. The macros
# stay as instances of their master, with no module body.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
puts "handoff: [llength $physical] fill and tap masters left out"

set netlist $handoff_dir/$top.v
write_verilog -remove_cells $physical $netlist.part
file rename -force $netlist.part $netlist
puts "handoff: wrote $netlist"
