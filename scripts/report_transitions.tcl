# Transitions against the grade's limits

source [file join [file dirname [info script]] report_setup.tcl]
set name [load_report_design 1]

# Hold every data net to 100 ps and every clock net to 60 ps
set data_limit 100
set clock_limit 60
set_max_transition $data_limit [current_design]
set_max_transition -clock_path $clock_limit [all_clocks]

tee -variable text -quiet {report_check_types -max_slew -violators -digits 1}
set data 0
set clock 0
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    if {$limit <= $clock_limit} {
      incr clock
    } else {
      incr data
    }
  } elseif {[string match *VIOLATED* $line]} {
    puts "FAIL: unread line of the slew report: $line"
    incr data
  }
}

# The highest transition on a data pin and on a clock pin, over the limit
# or not, so that the report shows the margin. Clock pins are the pins on
# the nets of the clock trees, from the ports through buffers, inverters
# and clock gates to the registers and macros.
set clock_pins [dict create]
dict for {net role} [clock_nets {clk pclk}] {
  foreach iterm [$net getITerms] {
    dict set clock_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
  }
}
set highest [dict create data {-1.0 none} clock {-1.0 none}]
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  set pin_name [get_full_name $pin]
  set class [expr {[dict exists $clock_pins $pin_name] ? "clock" : "data"}]
  if {$slew > [lindex [dict get $highest $class] 0]} {
    dict set highest $class [list $slew $pin_name]
  }
}
foreach port [get_ports *] {
  set slew [get_property $port slew_max]
  if {$slew eq ""} {
    continue
  }
  set class [expr {[get_full_name $port] in {clk pclk} ? "clock" : "data"}]
  if {$slew > [lindex [dict get $highest $class] 0]} {
    dict set highest $class [list $slew "port [get_full_name $port]"]
  }
}

# Every pin kind must have been timed
foreach class {data clock} {
  if {[lindex [dict get $highest $class] 0] < 0.0} {
    puts "FAIL: no transition was read on any $class pin"
    incr $class
  }
}
lassign [dict get $highest data] high_data high_data_pin
lassign [dict get $highest clock] high_clock high_clock_pin

set figure [format "%d data pins over %d ps (highest %.1f ps at %s), %d clock pins over %d ps (highest %.1f ps at %s)" \
  $data $data_limit $high_data $high_data_pin $clock $clock_limit $high_clock $high_clock_pin]
set channel [open $report_dir/${name}_transitions_$::env(REPORT_CORNER).txt w]
puts $channel "$name at $::env(REPORT_CORNER): $figure"
puts $channel $text
close $channel
puts "$name at $::env(REPORT_CORNER): $figure"
if {$data > 0 || $clock > 0} {
  puts "FAIL: transitions over the limits, listed in $report_dir/${name}_transitions_$::env(REPORT_CORNER).txt"
}
check_result "transitions $name $::env(REPORT_CORNER)" [expr {$data > 0 || $clock > 0}] $figure
