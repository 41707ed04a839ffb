# Placement

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/config/floorplan.tcl
source $flow_dir/config/place.tcl
load_stage 3_scan
set_layers

# Tie the constant macro inputs through one tree a macro and value
source $flow_dir/macro_ties.tcl

# Keep the small buffers out of placement repair
set_dont_use $place_repair_dont_use

# Take every RVT cell to its LVT twin. The twin drives about 15% harder on
# the same footprint, so more nets meet the 100 ps limit without a buffer.
set swapped 0
foreach inst [[block] getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {_ASAP7_75t_L} twin]} {
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr swapped
  }
}
puts "threshold: $swapped cells from RVT to LVT"

# Take out the buffers of synthesis, which built its fan-out trees of
# BUFx2 for loads without wires. Repair put 4,900 buffers behind them
# after placement, and builds whole trees of its own with fewer.
remove_buffers

# Place the spare cell groups, fixed and held, before anything else moves
source $flow_dir/spare_cells.tcl

# Cap the density of the logic and east bands during global placement, so
# that the cells that the west band cannot hold do not crowd the nets
# across column A. The caps go with the pin strips after placement.
set columns [dict create]
foreach inst [macro_insts] {
  foreach {pattern column} [list $operand_macro_pattern a $retire_macro_pattern b] {
    if {[regexp $pattern [$inst getName]]} {
      dict set columns $column [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
    }
  }
}
set core [[block] getCoreArea]
set fence [lindex [[[block] findRegion fill_fence] getBoundaries] 0]
foreach {band density} $band_max_density {
  lassign [dict get $columns a] a_x0 a_x1
  lassign [dict get $columns b] b_x0 b_x1
  switch $band {
    logic {
      set boxes [list [list [expr {$a_x1 + $macro_halo_x}] [um [$core yMin]] \
        [expr {$b_x0 - $macro_halo_x - $pin_strip_width}] [um [$core yMax]]]]
    }
    east {
      set boxes [list [list [expr {$b_x1 + $macro_halo_x}] [um [$core yMin]] [um [$core xMax]] [um [$fence yMin]]] \
        [list [expr {$b_x1 + $macro_halo_x}] [um [$fence yMax]] [um [$core xMax]] [um [$core yMax]]]]
    }
    default {
      error "band_max_density names no band $band"
    }
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set cap [odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $cap setMaxDensity $density
    puts [format "band cap: %s band at %d%% from %.2f %.2f to %.2f %.2f um" $band $density $x0 $y0 $x1 $y1]
  }
}

# Place for timing and routability. The placer's own repair passes are not
# kept: they rebuffered every net at overflows of 0.3 and 0.18, where the
# wires are still far from their final length, and added 36,000 buffers.
set_placement_padding -global -left $place_padding -right $place_padding
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

# Let repair size the scan enable tree and the scan output buffers from
# here on. Held, the tree kept its buffers while repair added its own
# around them, and more nets ended over the slew limit after routing.
foreach inst [[block] getInsts] {
  if {[regexp {^scan_(enable_tree|out_buffer)_} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Drop the half-density strips in front of the macro pins and the band
# caps. They only steer global placement, and the legality check refuses
# the taps under them.
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Buffer every input at its pin, so that the neighbour drives one small
# load and the timing models hold. Without these buffers the models missed
# the block by up to 25 ps on inputs that are read far apart. The buffers
# keep their size: hold repair made one a delay cell, whose delay follows
# the input ramp, and the models then missed by 18 ps.
estimate_parasitics -placement
unset_dont_use $input_port_buffer
buffer_ports -inputs -buffer_cell $input_port_buffer
set_dont_use $input_port_buffer
foreach inst [[block] getInsts] {
  if {[regexp {^input[0-9]+$} [$inst getName]] && [[$inst getMaster] getName] eq $input_port_buffer} {
    $inst setDoNotTouch 1
  }
}

# Put a buffer in front of each output that the block also reads. Without
# it the parent's load on the port slows the block's own paths through the
# same net, which a timing model cannot express: the model's writer takes
# the pin's largest load for them. apb_pready, read back by the APB
# control, put 19 ps of setup on apb_penable's model at 92 fF above the
# block at its 5 fF. The port keeps its net and the buffer its size, as
# at the inputs.
set isolated 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  set driver {}
  set readers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend readers $iterm
    }
  }
  if {$readers eq {}} {
    continue
  }
  if {[llength $driver] != 1} {
    error "output [$bterm getName] has [llength $driver] drivers"
  }
  incr isolated
  set inner [odb::dbNet_create [block] "output_isolation_net_$isolated"]
  foreach iterm [concat $driver $readers] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $output_isolation_buffer] \
    "output_isolation_$isolated"]
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  $buffer setDoNotTouch 1
  puts "ports: [$bterm getName] read by [llength $readers] pins inside, buffered by [$buffer getName]"
}
puts "ports: $isolated outputs buffered from their internal readers"

# Size the scan flops for their loads. Repair may not use the scan flops,
# which only the scan swap puts in, so it buffered every flop whose load
# an SDFHx1 cannot drive within 100 ps (about 6 fF).
set sized 0
set over 0
foreach inst [get_cells -filter "ref_name =~ SDFHx*"] {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  if {[get_property $output slew_max] <= $flop_slew_target} {
    continue
  }
  regexp {^SDFH(x[0-9])_ASAP7_75t_(L|R|SL)$} [get_property $inst ref_name] -> size flavour
  foreach step [lrange $flop_ladder [expr {[lsearch $flop_ladder $size] + 1}] end] {
    replace_cell $inst SDFH${step}_ASAP7_75t_$flavour
    if {[get_property $output slew_max] <= $flop_slew_target} {
      break
    }
  }
  incr sized
  if {[get_property $output slew_max] > $flop_slew_target} {
    incr over
  }
}
puts "flop sizing: $sized flops sized up, $over still over $flop_slew_target ps"

# Size the other drivers for their loads, then repair slew, load and
# fanout
run_hook size_drivers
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
