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
set worst_data 0.0
set worst_clock 0.0
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    if {$limit <= $clock_limit} {
      incr clock
      set worst_clock [expr {max($worst_clock, $slew)}]
    } else {
      incr data
      set worst_data [expr {max($worst_data, $slew)}]
    }
  }
}

set summary [format "%s at %s: %d data pins over %d ps (worst %.1f ps), %d clock pins over %d ps (worst %.1f ps)" \
  $name $::env(REPORT_CORNER) $data $data_limit $worst_data $clock $clock_limit $worst_clock]
set channel [open $report_dir/${name}_transitions_$::env(REPORT_CORNER).txt w]
puts $channel $summary
puts $channel $text
close $channel
puts $summary
if {$data > 0 || $clock > 0} {
  puts "FAIL: transitions over the limits, listed in $report_dir/${name}_transitions_$::env(REPORT_CORNER).txt"
}
check_result "transitions $name $::env(REPORT_CORNER)" [expr {$data > 0 || $clock > 0}] \
  [format "%d data pins over %d ps (worst %.1f), %d clock pins over %d ps (worst %.1f)" \
    $data $data_limit $worst_data $clock $clock_limit $worst_clock]
