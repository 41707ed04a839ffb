# Clock skew, insertion delay and gate stages

source [file join [file dirname [info script]] report_setup.tcl]
source $flow_dir/config/cts.tcl
set name [load_report_design 1]

# Targets in ps
set skew_target 80
set insertion_target 350

# Measure the tree itself: drop the derates, which the timer would count
# as skew between the early and the late arrival
unset_timing_derate
tee -variable text -quiet report_clock_latency
set clock ""
set results [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    continue
  }
  if {[regexp {^\s*([0-9.]+)\s+([0-9.]+)\s+latency\s*$} $line -> early late]} {
    set previous [expr {[dict exists $results $clock] ? [dict get $results $clock] : {1e9 0}}]
    dict set results $clock [list [expr {min([lindex $previous 0], $early)}] [expr {max([lindex $previous 1], $late)}]]
  }
}
if {[dict size $results] == 0 || [lindex [dict get $results clk] 1] <= 0.0} {
  error "no clock latency at the registers: $name has no clock tree"
}

# Count the clock gates in front of every register and macro
set stages [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match SDF* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^(CLK|rclk|wclk)$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set gates 0
    set port ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstDriverTerm]
      if {$driver eq "NULL"} {
        break
      }
      if {[string match *dbBTerm* $driver]} {
        set port [$driver getName]
        break
      }
      set cell [$driver getInst]
      if {[regexp {^ICG} [[$cell getMaster] getName]]} {
        incr gates
        set net [[$cell findITerm CLK] getNet]
      } else {
        set net [[$cell getFirstInput] getNet]
      }
    }
    dict incr stages "$port $gates"
  }
}

set table [format "%-6s %14s %14s %10s\n" clock "earliest (ps)" "latest (ps)" "skew (ps)"]
set failures {}
dict for {clock range} $results {
  lassign $range early late
  append table [format "%-6s %14.1f %14.1f %10.1f\n" $clock $early $late [expr {$late - $early}]]
  if {$late - $early > $skew_target} {
    lappend failures [format "%s skew %.1f ps is over %d ps" $clock [expr {$late - $early}] $skew_target]
  }
  if {$late > $insertion_target} {
    lappend failures [format "%s insertion delay %.1f ps is over %d ps" $clock $late $insertion_target]
  }
}
append table "\nclock gates in front of each register or macro clock pin\n"
foreach key [lsort [dict keys $stages]] {
  lassign $key port gates
  append table [format "%-6s %d gates: %6d pins\n" $port $gates [dict get $stages $key]]
}
puts -nonewline $table
set channel [open $report_dir/${name}_clock_tree_$::env(REPORT_CORNER).txt w]
puts -nonewline $channel $table
close $channel
report_clock_skew

foreach failure $failures {
  puts "FAIL: $failure"
}
set figures {}
dict for {clock range} $results {
  lassign $range early late
  lappend figures [format "%s skew %.1f ps, insertion %.1f ps" $clock [expr {$late - $early}] $late]
}
check_result "clock_tree $name $::env(REPORT_CORNER)" [llength $failures] \
  "[join $figures {; }] (limits $skew_target and $insertion_target ps)"
