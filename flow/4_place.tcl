# Placement

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/config/place.tcl
load_stage 3_scan
set_layers

# Tie the constant macro inputs through one tree a macro and value
source $flow_dir/macro_ties.tcl

# Keep the smallest buffers out of placement repair
set_dont_use $place_repair_dont_use

# Place for timing and routability
set_placement_padding -global -left $place_padding -right $place_padding
global_placement -timing_driven -routability_driven -density $place_density

# Let repair size the scan enable tree from here on. Held, the tree kept
# its buffers while repair added its own around them, and more nets ended
# over the slew limit after routing.
foreach inst [[block] getInsts] {
  if {[string match scan_enable_tree_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Drop the half-density strips in front of the macro pins. They only steer
# global placement, and the legality check refuses the taps under them.
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -max_utilization $repair_max_utilization

# Legalize, improve, and repair once more what the moves broke
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design -max_utilization $repair_max_utilization
detailed_placement
global_connect
check_stage 4_place

# Report area, timing at the flow's corners and congestion
estimate_parasitics -placement
report_into $report_dir/4_place.rpt {
  report_design_area
  {report_worst_slack -max}
  {report_tns -max}
  {report_worst_slack -min}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -group_path_count 5 -format end}
}
global_route -congestion_report_file $report_dir/4_place_congestion.rpt -allow_congestion

save_stage 4_place
