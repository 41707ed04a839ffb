# Threshold voltage share

source [file join [file dirname [info script]] report_setup.tcl]
set name [load_report_design 0]

# Count cells by flavour, without taps, fill and decap
set count [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    error "[$master getName] has no threshold flavour in its name"
  }
  dict incr count $flavour
  incr total
}

set channel [open $report_dir/${name}_vt_share.txt w]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  set line [format "%-5s %7d cells %6.2f %%" $label [dict get $count $flavour] [expr {100.0 * [dict get $count $flavour] / $total}]]
  puts $line
  puts $channel $line
}
close $channel

set slvt_pct [expr {100.0 * [dict get $count SL] / $total}]
check_result "vt_share $name" [expr {$slvt_pct > 25.0}] [format "SLVT %.2f %% of %d cells (limit 25 %%)" $slvt_pct $total]
