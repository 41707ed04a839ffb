# Clock skew, insertion delay, gate stages and port register arrival

source [file join [file dirname [info script]] report_setup.tcl]
source $flow_dir/config/cts.tcl
set name [load_report_design 1]

# Targets in ps
set skew_target 80
set insertion_target 350
set arrival_tolerance 5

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

# Collect the rising-edge flops of clk, without macros and clock gates
set flop_clock_pins [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set register [get_full_name [get_cells -of_objects $pin]]
  set master [[[block] findInst $register] getMaster]
  if {[$master isBlock] || [regexp {^ICG} [$master getName]]} {
    continue
  }
  dict set flop_clock_pins $register $pin
}

# Take the data ports of clk. Reset, scan, test and APB ports are left out.
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(rst_n|presetn|scan_|test_mode|apb_)} [get_full_name $port]]} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {![regexp {^(scan_|apb_)} [get_full_name $port]]} {
    lappend core_outputs $port
  }
}

# Find the flops that take an input or drive an output through logic alone
set port_registers [dict create inputs {} outputs {}]
set others 0
foreach {group pins} [list \
    inputs [get_fanout -from $core_inputs -endpoints_only] \
    outputs [get_fanin -to $core_outputs -startpoints_only]] {
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $flop_clock_pins $register]} {
      dict lappend port_registers $group $register
    } else {
      incr others
    }
  }
}
dict for {group registers} $port_registers {
  dict set port_registers $group [lsort -unique $registers]
}
dict set port_registers all [lsort -unique [concat {*}[dict values $port_registers]]]
puts "port registers: [llength $core_inputs] inputs and [llength $core_outputs] outputs of clk reach\
  [llength [dict get $port_registers inputs]] and [llength [dict get $port_registers outputs]] flops,\
  $others other pins left out"
foreach group {inputs outputs} {
  if {[llength [dict get $port_registers $group]] == 0} {
    error "no port registers found behind the clk $group of $name"
  }
}

# Read each port register's clock arrival, midway between early and late
set arrivals [dict create]
foreach register [dict get $port_registers all] {
  set pin [dict get $flop_clock_pins $register]
  tee -variable text -quiet [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival could be read at [get_full_name $pin]: $text"
  }
  dict set arrivals $register [expr {($early + $late) / 2.0}]
}
set port_means [dict create]
set port_table [format "\n%-20s %10s %10s %14s %14s\n" "clk port registers" flops "mean (ps)" "earliest (ps)" "latest (ps)"]
foreach group {inputs outputs all} {
  set times [lmap register [dict get $port_registers $group] {dict get $arrivals $register}]
  dict set port_means $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  append port_table [format "%-20s %10d %10.1f %14.1f %14.1f\n" $group [llength $times] \
    [dict get $port_means $group] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Compare the mean over all port registers with release 1.3's at this corner.
# A missing figure fails, because the SoC's tree is balanced to it. A layout
# whose settings give an empty figure has a latency of its own, which is
# only reported.
set corner $::env(REPORT_CORNER)
set port_mean [dict get $port_means all]
set arrival_failure ""
set arrival_reported_only 0
if {[info exists port_arrival_$corner] && [set port_arrival_$corner] eq ""} {
  set comparison "no reference: this layout's clock latency is its own"
  set arrival_reported_only 1
} elseif {[info exists port_arrival_$corner]} {
  set reference [set port_arrival_$corner]
  set offset [expr {$port_mean - $reference}]
  set comparison [format "release 1.3 %.1f ps, offset %+.1f ps (limit %d ps)" \
    $reference [expr {abs($offset) < 0.05 ? 0.0 : $offset}] $arrival_tolerance]
  if {abs($offset) > $arrival_tolerance} {
    set arrival_failure [format "clk port registers' mean arrival %.1f ps is %+.1f ps from release 1.3's %.1f ps, over %d ps" \
      $port_mean $offset $reference $arrival_tolerance]
  }
} else {
  set comparison "no release 1.3 figure for the $corner corner"
  set arrival_failure "no release 1.3 port arrival for the $corner corner (port_arrival_$corner in the layout settings)"
}
append port_table "$comparison\n"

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
append table $port_table
puts -nonewline $table
set channel [open $report_dir/${name}_clock_tree_$::env(REPORT_CORNER).txt w]
puts -nonewline $channel $table
close $channel
report_clock_skew

foreach failure [concat $failures [list $arrival_failure]] {
  if {$failure ne ""} {
    puts "FAIL: $failure"
  }
}
set figures {}
dict for {clock range} $results {
  lassign $range early late
  lappend figures [format "%s skew %.1f ps, insertion %.1f ps" $clock [expr {$late - $early}] $late]
}
set arrival_result [format "%s clock_arrival %s %s: mean %.1f ps over %d port registers (inputs %.1f ps, %d; outputs %.1f ps, %d), %s" \
  [expr {$arrival_failure eq "" ? "PASS" : "FAIL"}] $name $corner \
  $port_mean [llength [dict get $port_registers all]] \
  [dict get $port_means inputs] [llength [dict get $port_registers inputs]] \
  [dict get $port_means outputs] [llength [dict get $port_registers outputs]] $comparison]

# Print the arrival result last, where the check runner shows it, but ahead
# of a failed tree's, because check_result then ends the run
if {$arrival_reported_only} {
  set arrival_result "reported only: [string range $arrival_result 5 end]"
} else {
  set arrival_result "CHECK $arrival_result"
}
if {[llength $failures] > 0} {
  puts $arrival_result
}
check_result "clock_tree $name $::env(REPORT_CORNER)" [llength $failures] \
  "[join $figures {; }] (limits $skew_target and $insertion_target ps)"
puts $arrival_result
if {$arrival_failure ne ""} {
  exit 1
}
