# Pin order

source [file join [file dirname [info script]] handoff_common.tcl]
load_handoff_design

# Interface of each port by its name
set interfaces {
  {^(clk|rst_n)$}            core
  {^disp_}                   dispatch
  {^opnd_}                   operands
  {^ret_}                    retirement
  {^wb_}                     writeback
  {^cred_return$}            credits
  {^fill_(in|out)$}          fill
  {^(pclk|presetn|apb_.*)$}  apb
  {^(scan_.*|test_mode)$}    test
}

# Bits per lane of the ports that carry one field for each slot, operand,
# bus, bank or chain; other ports have no lane
set lane_widths {
  disp_slot_valid 1 disp_src0 5 disp_src1 5 disp_src0_used 1 disp_src1_used 1
  disp_dst 5 disp_dst_used 1
  opnd_slot_valid 1 opnd_value 64 opnd_ready 1 opnd_tag 8
  ret_valid 1 ret_tag 8 ret_dst 5 ret_dst_used 1 ret_code 4
  wb_valid 1 wb_tag 8 wb_value 64 wb_code 4
  cred_return 1
  scan_in 1 scan_out 1
}

proc interface_of {base} {
  foreach {pattern name} $::interfaces {
    if {[regexp $pattern $base]} {
      return $name
    }
  }
  error "port $base belongs to no interface"
}

# Find each signal pin's edge, layer and centre
set die [[block] getDieArea]
set rows {}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "port $name has [llength $boxes] pin shapes, not one"
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    error "port $name has no pin on the die edge"
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set position [expr {$edge in {west east} ? $y : $x}]

  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  set lane ""
  if {[dict exists $lane_widths $base]} {
    set lane [expr {$bit / [dict get $lane_widths $base]}]
  }
  lappend rows [list $edge $position [[$box getTechLayer] getName] [interface_of $base] $lane $name $x $y]
}

# Write the pins edge by edge, each in the order of its position from the
# south or west end
set pins $handoff_dir/${top}_pins.csv
set channel [open $pins.part w]
puts $channel "edge,order,position_um,layer,interface,lane,port,x_um,y_um"
foreach edge {west east south north} {
  set on_edge [lsearch -all -inline -index 0 $rows $edge]
  set order 0
  foreach row [lsort -real -index 1 [lsort -index 5 $on_edge]] {
    lassign $row edge position layer interface lane name x y
    puts $channel [format "%s,%d,%.3f,%s,%s,%s,%s,%.3f,%.3f" $edge $order $position $layer $interface $lane $name $x $y]
    incr order
  }
  puts "handoff: $order pins on the $edge edge"
}
close $channel
file rename -force $pins.part $pins
puts "handoff: wrote $pins, [llength $rows] pins"
