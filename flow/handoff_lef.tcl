# LEF abstract

source [file join [file dirname [info script]] handoff_common.tcl]
load_handoff_design

# Block every layer in use over the whole outline. Signals take M2 to M7
# and the grid M8 and M9, so no wire of the SoC may cross the block, and
# the SoC reaches each pin at the edge.
set lef $handoff_dir/$top.lef
write_abstract_lef -bloat_occupied_layers $lef.written
finish_view $lef.written $lef {^VERSION }
