# Clock wire length by layer

source [file join [file dirname [info script]] report_setup.tcl]
source $flow_dir/config/cts.tcl
set name [load_report_design 0]

# A trunk net is a clock net above the last buffer level. Its wire below
# M5 is counted as pin access, and listed apart, where it is a stub of up to
# 1.5 um with an end within 0.5 um of a pin of its net, or a jog of up to
# 0.5 um between two vias. Every other piece of trunk wire off M5 and M6 is
# a routed trunk segment and fails the check.
set jog_limit 0.5
set stub_limit 1.5
set stub_reach 0.5

# Sort the clock nets into trunk and leaf nets, and keep the pin boxes of
# the trunk nets
set roles [dict create]
set pin_boxes [dict create]
dict for {net role} [clock_nets $clock_ports] {
  dict set roles [$net getName] $role
  if {$role eq "trunk"} {
    set boxes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pin_boxes [$net getName] $boxes
  }
}

proc near_pin {net x y} {
  set reach [dbu $::stub_reach]
  foreach box [dict get $::pin_boxes $net] {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
      return 1
    }
  }
  return 0
}
if {[dict size $roles] == 0} {
  error "no clock nets found"
}

# Read the routed wires of the clock nets from the DEF
set units [[block] getDefUnits]
set channel [open $::env(STAGE_DEF) r]
set in_nets 0
set net ""
set length [dict create]
set stubs {}
set accesses {}
set routed 0
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
    continue
  }
  if {!$in_nets} {
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name_text]} {
    set net [string map {\\ {}} $name_text]
    set role [expr {[dict exists $roles $net] ? [dict get $roles $net] : ""}]
    set layer ""
    continue
  }
  if {$role eq ""} {
    continue
  }
  if {[regexp {(?:ROUTED|NEW)\s+(M[0-9]+)\s+(?:[0-9]+\s+)?(.*)$} $line -> layer rest]} {
    set points [regexp -all -inline {\(\s*([-0-9*]+)\s+([-0-9*]+)(?:\s+[0-9]+)?\s*\)} $rest]
    set previous {}
    foreach {all x y} $points {
      if {$previous ne {}} {
        lassign $previous px py
        if {$x eq "*"} { set x $px }
        if {$y eq "*"} { set y $py }
        set segment [expr {double(abs($x - $px) + abs($y - $py)) / $units}]
        if {$segment > 0} {
          incr routed
          set level [string range $layer 1 end]
          set kind $role
          if {$role eq "trunk" && ($level < 5 || $level > 6)} {
            set at [format "%s %s %.2f um at %.2f %.2f" $net $layer $segment \
              [expr {double($px) / $units}] [expr {double($py) / $units}]]
            if {$level < 5 && $segment <= $stub_limit && ([near_pin $net $px $py] || [near_pin $net $x $y])} {
              set kind access
              lappend accesses "pin stub $at"
            } elseif {$level < 5 && $segment <= $jog_limit} {
              set kind access
              lappend accesses "via jog $at"
            } else {
              lappend stubs $at
            }
          }
          dict set length $kind $layer [expr {[dict exists $length $kind $layer] ? [dict get $length $kind $layer] + $segment : $segment}]
        }
      }
      set previous [list $x $y]
    }
  }
}
close $channel
if {$routed == 0} {
  error "the clock nets in $::env(STAGE_DEF) have no routed wire"
}

# Print the length on each layer
set table [format "%-6s %12s %12s %12s\n" layer "trunk (um)" "access (um)" "leaf (um)"]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set row {}
  foreach kind {trunk access leaf} {
    lappend row [expr {[dict exists $length $kind $layer] ? [dict get $length $kind $layer] : 0.0}]
  }
  append table [format "%-6s %12.1f %12.1f %12.1f\n" $layer {*}$row]
}
append table "\ntrunk: routed wire of nets above the last buffer level\n"
append table "access: trunk wire below M5 into a pin or between two vias\n"
puts -nonewline $table
set channel [open $report_dir/${name}_clock_wires.txt w]
puts -nonewline $channel $table
foreach access $accesses {
  puts $channel "trunk pin access: $access"
}
foreach stub $stubs {
  puts $channel "trunk off M5 and M6: $stub"
}
close $channel

foreach stub [lrange $stubs 0 9] {
  puts "FAIL: trunk segment off M5 and M6: $stub"
}
set off 0.0
foreach layer {M1 M2 M3 M4 M7 M8 M9} {
  if {[dict exists $length trunk $layer]} {
    set off [expr {$off + [dict get $length trunk $layer]}]
  }
}
set access_total 0.0
foreach layer {M1 M2 M3 M4} {
  if {[dict exists $length access $layer]} {
    set access_total [expr {$access_total + [dict get $length access $layer]}]
  }
}
check_result "clock_wires $name" [llength $stubs] [format "%d trunk segments off M5 and M6 (%.1f um), %d pin access pieces (%.1f um) listed apart" \
  [llength $stubs] $off [llength $accesses] $access_total]
