# Clock tree

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/config/place.tcl
source $flow_dir/config/cts.tcl
load_stage 4_place
set_layers

# Take the macro clock pins off the clock nets. The tree builder would put
# them on a tree of their own, clocked well before the registers.
set macro_clock_pins {}
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {clk} [[$iterm getMTerm] getName]]} {
      if {[$iterm getNet] ne "NULL"} {
        lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
}
puts "clock tree: [llength $macro_clock_pins] macro clock pins held back"

# Build the trees with clock wires priced on M5, to a tighter slew than the
# constraints ask, for the detours that the trunk rule and layers bring
set_wire_rc -clock -layer M5
set_max_transition -clock_path $clock_build_slew [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster -apply_ndr none

# Find the clock port behind a net through buffers and inverters, or ""
# where the path passes a clock gate
proc ungated_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      return ""
    }
    set net [[$cell getFirstInput] getNet]
  }
  return ""
}

# Leaf buffers of the tree that drive registers of a port's clock with no
# clock gate behind them
proc leaf_buffers {port} {
  set leaves {}
  foreach inst [[block] getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set drives_register 0
    foreach iterm [$output getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set drives_register 1
        break
      }
    }
    set parent [[$inst getFirstInput] getNet]
    set driver [$parent getFirstDriverTerm]
    if {$drives_register && [ungated_port $parent] eq $port && [string match *dbITerm* $driver]} {
      lappend leaves [list $inst {*}[centre [$driver getInst]]]
    }
  }
  return $leaves
}

# Give each macro clock pin a buffer of its own beside it, fed from the
# net that feeds a leaf buffer, so that the macro is clocked at the level
# of the registers around it. The feeding net is the one whose driver
# stands nearest, and that driver is made as strong as the macro buffers,
# because the new branch can be tens of microns long.
set leaves [dict create]
set index 0
foreach entry $macro_clock_pins {
  lassign $entry iterm net_name
  set macro [$iterm getInst]
  set port [ungated_port [[block] findNet $net_name]]
  if {$port eq ""} {
    error "[$macro getName]/[[$iterm getMTerm] getName] was not on an ungated clock"
  }
  if {![dict exists $leaves $port]} {
    dict set leaves $port [leaf_buffers $port]
  }
  set x [expr {[um [[$macro getBBox] xMin]] - $macro_clock_offset}]
  set y [um [[$iterm getBBox] yMin]]
  set best ""
  set best_distance 1e9
  foreach leaf [dict get $leaves $port] {
    lassign $leaf leaf_inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $port near [$macro getName]"
  }
  set feeder [[[$best getFirstInput] getNet] getFirstDriverTerm]
  set strong [[ord::get_db] findMaster $macro_clock_buffer]
  if {[regexp {^BUF} [[[$feeder getInst] getMaster] getName]] && [[[$feeder getInst] getMaster] getWidth] < [$strong getWidth]} {
    [$feeder getInst] swapMaster $strong
  }
  set buffer [odb::dbInst_create [block] $strong "clock_macro_buffer_$index"]
  set net [odb::dbNet_create [block] "clock_macro_net_$index"]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer getFirstInput] connect [[$best getFirstInput] getNet]
  [$buffer getFirstOutput] connect $net
  $iterm connect $net
  puts [format "clock tree: %s/%s clocked by %s, fed like %s from %s %.1f um away" \
    [$macro getName] [[$iterm getMTerm] getName] [$buffer getName] [$best getName] \
    [[$feeder getInst] getName] $best_distance]
  incr index
}

# Buffer the clock nets that the macro buffers lengthened
estimate_parasitics -placement
repair_clock_nets

# Space the trunk nets apart, since they carry the most switching
apply_trunk_rule $clock_ports

# Time against the built tree: the constraints then count port delays from
# the tree's mean arrival
read_constraints 1
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair setup where the tree left a miss, by sizing and thresholds first.
# A full repair also sizes and rebuffers every path that meets, for area,
# and once put in 20,000 buffers for three late clock gate enables. Hold
# waits for the global routes.
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap swap}
}
repair_setup_misses $setup_margin
repair_design

# Legalize
detailed_placement
global_connect
check_stage 5_cts

estimate_parasitics -placement
report_into $report_dir/5_cts.rpt {
  report_design_area
  report_clock_skew
  report_clock_latency
  {report_worst_slack -max}
  {report_tns -max}
  {report_worst_slack -min}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

save_stage 5_cts
