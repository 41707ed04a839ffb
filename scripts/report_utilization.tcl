# Utilization, synthesized and placed

source [file join [file dirname [info script]] report_setup.tcl]
source $flow_dir/config/floorplan.tcl
set name [load_report_design 0]

# Read the figures of the scan netlist
set synthesized [dict create]
set channel [open $build_dir/reports/synthesized_area.txt r]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 2} {
    dict set synthesized {*}$line
  }
}
close $channel

# Sum the placed cells without taps, fill and decap, as sign-off counts
set core [[block] getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^TAPCELL} [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![physical_only $master]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set synthesized_pct [expr {100.0 * ([dict get $synthesized cell_area_um2] + [dict get $synthesized macro_area_um2]) / $core_area}]
set placed_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set limits [open $flow_dir/../signoff/yampa_rob.limits.toml r]
regexp {(?n)^cells\s*=\s*([0-9]+)} [read $limits] -> cell_limit
close $limits

set table [format "%-22s %12s %12s\n" "" synthesized $name]
append table [format "%-22s %12d %12d\n" cells [dict get $synthesized cells] $cells]
append table [format "%-22s %12.1f %12.1f\n" "cell area (um2)" [dict get $synthesized cell_area_um2] $cell_area]
append table [format "%-22s %12.1f %12.1f\n" "macro area (um2)" [dict get $synthesized macro_area_um2] $macro_area]
append table [format "%-22s %12s %12.1f\n" "tap area (um2)" - $tap_area]
append table [format "%-22s %12.1f %12.1f\n" "core area (um2)" $core_area $core_area]
append table [format "%-22s %12.2f %12.2f\n" "utilization (%)" $synthesized_pct $placed_pct]
puts -nonewline $table
set channel [open $report_dir/${name}_utilization.txt w]
puts -nonewline $channel $table
close $channel

# Hold the figures to the target and the cell ceiling
set failures 0
if {$synthesized_pct > 100.0 * $target_utilization + 0.1} {
  puts [format "FAIL: synthesized utilization %.2f %% is over %.1f %%" $synthesized_pct [expr {100.0 * $target_utilization}]]
  incr failures
}
if {$cells > $cell_limit} {
  puts "FAIL: $cells placed cells, over the ceiling of $cell_limit"
  incr failures
}
check_result "utilization $name" $failures [format "%d placed cells (ceiling %d), synthesized utilization %.2f %% (target %.1f %%), placed %.2f %%" \
  $cells $cell_limit $synthesized_pct [expr {100.0 * $target_utilization}] $placed_pct]
