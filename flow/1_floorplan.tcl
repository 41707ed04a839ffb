# Floorplan

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/config/floorplan.tcl
source $flow_dir/pins.tcl

# Read the netlist
read_layout_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $top
read_constraints 0

# Sum cell and macro area, with every flop taken at its scan twin's size
set db [ord::get_db]
set twins [dict create {*}$scan_twins]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  if {[dict exists $twins [$master getName]]} {
    set master [$db findMaster [dict get $twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cell_count
}
puts [format "scan netlist: %d cells, %.1f um2 of cells, %.1f um2 of macros" $cell_count $cell_area $macro_area]

# Take the core that was frozen with the outline at RTL freeze, inside the
# margins
set m $core_margin
lassign $frozen_core core_width core_height
set die_width [expr {$core_width + 2.0 * $m}]
set die_height [expr {$core_height + 2.0 * $m}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "die %.3f x %.3f um (%.3f to 1), core %.3f x %.3f um, utilization %.2f %%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height [expr {100.0 * $utilization}]]

set channel [open $report_dir/synthesized_area.txt w]
puts $channel "cells $cell_count"
puts $channel [format "cell_area_um2 %.3f" $cell_area]
puts $channel [format "macro_area_um2 %.3f" $macro_area]
puts $channel [format "core_area_um2 %.3f" [expr {$core_width * $core_height}]]
puts $channel [format "utilization_pct %.2f" [expr {100.0 * $utilization}]]
close $channel

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $::env(TRACKS_TCL)

# Sort the macros by role
set operand_macros [dict create]
set retire_macros [dict create]
set destination_macros {}
foreach inst [macro_insts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $macro_master} {
    error "macro $name is a [[$inst getMaster] getName], not a $macro_master"
  }
  if {[regexp $operand_macro_pattern $name -> bank]} {
    dict set operand_macros $bank $inst
  } elseif {[regexp $retire_macro_pattern $name -> bank]} {
    dict set retire_macros $bank $inst
  } elseif {[regexp $destination_macro_pattern $name]} {
    lappend destination_macros $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
if {[dict size $operand_macros] != 4 || [dict size $retire_macros] != 4 || [llength $destination_macros] != 1} {
  error "expected four operand, four retirement and one destination macro"
}

proc floor_to {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc put_macro {inst x y} {
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro %-32s R0 at %8.3f %8.3f" [$inst getName] $x $y]
}

# Place the value macros in two columns of four, bank 0 on top, from the
# layout's column origin or else centred on the core height. Column B
# (retirement) stands east_band_width from the east core edge, column A
# (operand) a logic band further west.
set core [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set macro [$db findMaster $macro_master]
set macro_width [um [$macro getWidth]]
set macro_height [um [$macro getHeight]]
set column_height [expr {3 * $macro_pitch_y + $macro_height}]
if {$macro_column_y0 eq ""} {
  set column_y0 [floor_to [expr {$core_y0 + ($core_height - $column_height) / 2.0}] $macro_grid_y]
} else {
  set column_y0 $macro_column_y0
}
if {$column_y0 < $core_y0 || $column_y0 + $column_height > $core_y1} {
  error [format "macro column %.3f to %.3f um leaves the core" $column_y0 [expr {$column_y0 + $column_height}]]
}
set column_b_x [floor_to [expr {$core_x1 - $east_band_width - $macro_width}] $macro_grid_x]
set column_a_x [floor_to [expr {$column_b_x - $middle_band_width - $macro_width}] $macro_grid_x]
foreach bank {0 1 2 3} {
  set y [expr {$column_y0 + (3 - $bank) * $macro_pitch_y}]
  put_macro [dict get $operand_macros $bank] $column_a_x $y
  put_macro [dict get $retire_macros $bank] $column_b_x $y
}

# Place the destination macro at the top of the west band, beside the
# rename logic, with a row field wide enough for taps to its west
set destination_x [floor_to [expr {$core_x0 + $destination_offset_x}] $macro_grid_x]
set destination_y [floor_to [expr {$core_y1 - $macro_height}] $macro_grid_y]
put_macro [lindex $destination_macros 0] $destination_x $destination_y

# Cut the rows around the macros and place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

# Keep half of the sites in front of the macro pins free
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set x1 [expr {[um [$box xMin]] - $macro_halo_x}]
  set x0 [expr {$x1 - $pin_strip_width}]
  set y0 [expr {[um [$box yMin]] - $macro_halo_y}]
  set y1 [expr {[um [$box yMax]] + $macro_halo_y}]
  set strip [odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $strip setMaxDensity $pin_strip_density
}

# Keep global placement out of the listed boxes, where wires that pass a
# macro column need the room (layout settings, {x0 y0 x1 y1 density} in um
# and percent). Like the pin strips, they only steer global placement.
foreach box $channel_blockages {
  lassign $box x0 y0 x1 y1 density
  set channel [odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $channel setMaxDensity $density
  puts "channel blockage: {$x0 $y0 $x1 $y1} um at $density %"
}

# Fence the fill bus flops at mid height in the east band
set fill_x0 [expr {$core_x1 - $east_band_width + ($east_band_width - $fill_channel_width) / 2.0}]
set fill_x1 [expr {$fill_x0 + $fill_channel_width}]
set fill_flops {}
set fill_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[regexp $fill_flop_pattern [$inst getName]] && [dict exists $twins [$master getName]]} {
    lappend fill_flops $inst
    set twin [$db findMaster [dict get $twins [$master getName]]]
    set fill_area [expr {$fill_area + [um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
}
if {[llength $fill_flops] == 0} {
  error "no fill bus flops match $fill_flop_pattern"
}
set fence_height [expr {ceil($fill_area / $fill_fence_density / $fill_channel_width / 0.54) * 0.54}]
set fence_y0 [expr {$core_y0 + floor(($core_height - $fence_height) / 2.0 / 0.54) * 0.54}]
set fence_y1 [expr {$fence_y0 + $fence_height}]
set fence [odb::dbRegion_create [block] fill_fence]
odb::dbBox_create $fence [dbu $fill_x0] [dbu $fence_y0] [dbu $fill_x1] [dbu $fence_y1]
$fence setRegionType EXCLUSIVE
foreach inst $fill_flops {
  $fence addInst $inst
}
puts [format "fill fence: %d flops in %.2f x %.2f um at %.2f %.2f" \
  [llength $fill_flops] $fill_channel_width $fence_height $fill_x0 $fence_y0]

# Read the edges of the ports from the interface specification
set edges [read_port_edges $flow_dir/../doc/interface.rst]
set placed_pins [dict create]
set die [[block] getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set side_bases [dict create west {} east {} south {} north {}]
dict for {base edge} $edges {
  dict lappend side_bases $edge $base
}

# Place the core clock at mid height on the west edge, on the trunk's layer
check_edges $edges clk west
if {$clock_pin_between eq ""} {
  put_pin clk west $clock_pin_layer [expr {($core_y0 + $core_y1) / 2.0}]
}

# Place the west and east ports top down in the order of the table
set west_ports [ports_named [lsearch -all -inline -not -exact [dict get $side_bases west] clk]]
spread_pins $west_ports west [dict get $edge_layers west] \
  [expr {$die_y1 - $pin_margin}] [expr {$die_y0 + $pin_margin}]

# Or place it on the track of its layer nearest the midpoint of the two
# ports that it stands between in release 2.0's order
if {$clock_pin_between ne ""} {
  set around [lmap port $clock_pin_between {lindex [dict get $placed_pins $port] 2}]
  set low [tcl::mathfunc::min {*}$around]
  set high [tcl::mathfunc::max {*}$around]
  put_pin clk west $clock_pin_layer [expr {($low + $high) / 2.0}]
  set position [lindex [dict get $placed_pins clk] 2]
  if {$position <= $low || $position >= $high} {
    error [format "clk at %.3f um is not between %s at %.3f and %.3f um" $position $clock_pin_between $low $high]
  }
}
set east_ports [ports_named [dict get $side_bases east]]
check_edges $edges $east_ports east
spread_pins $east_ports east [dict get $edge_layers east] \
  [expr {$die_y1 - $pin_margin}] [expr {$die_y0 + $pin_margin}]

# Place fill_in and fill_out bit for bit at the same x over the channel
set fill_in_ports [ports_named fill_in]
set fill_out_ports [ports_named fill_out]
check_edges $edges $fill_in_ports south
check_edges $edges $fill_out_ports north
spread_pins $fill_in_ports south $fill_pin_layers $fill_x0 $fill_x1
spread_pins $fill_out_ports north $fill_pin_layers $fill_x0 $fill_x1

# Place APB and the APB scan chain just west of the fill channel
set north_layer [dict get $edge_layers north]
set north_pitch [expr {6 * [lindex [track_grid $north_layer] 1]}]
set apb_ports [concat [ports_named {pclk presetn}] \
  [ports_named [lsearch -all -inline -glob [dict get $side_bases north] apb_*]] \
  {scan_in[15] scan_out[15]}]
check_edges $edges $apb_ports north
set apb_x1 [expr {$fill_x0 - 1.0}]
set apb_x0 [expr {$apb_x1 - ([llength $apb_ports] - 1) * $north_pitch}]
spread_pins $apb_ports north $north_layer $apb_x0 $apb_x1

# Place each core scan chain's pins over its stripe of the core, west to
# east, with scan_en and test_mode at the middle
set scan_x0 [expr {$core_x0 + $pin_margin}]
set scan_x1 [expr {$apb_x0 - $pin_margin}]
set chains [expr {[llength [ports_named scan_in]] - 1}]
set stripe [expr {($scan_x1 - $scan_x0) / $chains}]
for {set k 0} {$k < $chains} {incr k} {
  set centre [expr {$scan_x0 + ($k + 0.5) * $stripe}]
  check_edges $edges [list scan_in\[$k\] scan_out\[$k\]] north
  put_pin scan_in\[$k\] north $north_layer [expr {$centre - 0.48}]
  put_pin scan_out\[$k\] north $north_layer [expr {$centre + 0.48}]
}
set middle [expr {($scan_x0 + $scan_x1) / 2.0}]
check_edges $edges {scan_en test_mode} north
put_pin scan_en north $north_layer [expr {$middle - 2.4}]
put_pin test_mode north $north_layer [expr {$middle + 2.4}]

# Every port must have a pin
foreach bterm [[block] getBTerms] {
  if {![dict exists $placed_pins [$bterm getName]]} {
    error "port [$bterm getName] got no pin"
  }
}
write_pin_order $build_dir/$pin_order_file
puts "pins: [dict size $placed_pins] placed, order in $build_dir/$pin_order_file"

save_stage 1_floorplan
