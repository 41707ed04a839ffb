# Timing summary

source [file join [file dirname [info script]] report_setup.tcl]
set name [load_report_design 1]
set sdc [file tail [expr {[info exists ::env(REPORT_SDC)] && $::env(REPORT_SDC) ne "" ? $::env(REPORT_SDC) : $::env(FLOW_SDC)}]]

# Setup and hold at the one corner loaded
set corner $::env(REPORT_CORNER)
set table ""
set failed 0
set figures {}
foreach check {max min} label {setup hold} {
  tee -variable worst -quiet "report_worst_slack -$check -digits 1"
  tee -variable total -quiet "report_tns -$check -digits 1"
  if {![regexp {([-0-9.]+)\s*$} [string trim $worst] -> worst_value]
      || ![regexp {([-0-9.]+)\s*$} [string trim $total] -> total_value]} {
    error "no $label slack read at $corner"
  }
  append table [format "%-8s %-26s %-6s %-5s WNS %8s ps  TNS %12s ps\n" $name $sdc $corner $label $worst_value $total_value]
  lappend figures "$label WNS $worst_value ps TNS $total_value ps"
  if {$worst_value < 0} {
    set failed 1
  }
}
puts -nonewline $table
set channel [open $report_dir/${name}_timing_$corner.txt w]
puts -nonewline $channel $table
close $channel
report_checks -path_delay max -group_path_count 3 -format end

# Hold the slack to 0 at this corner
check_result "timing $name $sdc $corner" $failed [join $figures ", "]
