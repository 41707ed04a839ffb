# Register distance to spare groups

source [file join [file dirname [info script]] report_setup.tcl]
set name [load_report_design 0]
set check "spare_distance $name"

# Read the limit
set limit [expr {[info exists ::env(SPARE_DISTANCE_LIMIT)] ? [string trim $::env(SPARE_DISTANCE_LIMIT)] : ""}]
if {![string is double -strict $limit] || $limit <= 0} {
  check_result $check 1 "SPARE_DISTANCE_LIMIT '$limit' is not a distance in um"
}
if {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} {
  set report_dir $::env(REPORT_DIR)
  file mkdir $report_dir
}

# Collect registers and spare group boxes. A register is an instance of a
# DFF or SDF master, so latches and clock gates do not count.
set registers {}
set group_boxes [dict create]
foreach inst [[block] getInsts] {
  set inst_name [$inst getName]
  set box [$inst getBBox]
  if {[regexp {^(spare_[0-9]+)_} $inst_name -> group]} {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $group_boxes $group]} {
      lassign [dict get $group_boxes $group] x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set group_boxes $group $corners
  } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend registers [list $inst_name [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
      [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
  }
}
set groups {}
dict for {group corners} $group_boxes {
  lassign $corners x0 y0 x1 y1
  lappend groups [list $group [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]]]
}
if {[llength $registers] == 0 || [llength $groups] == 0} {
  check_result $check 1 "[llength $registers] registers and [llength $groups] spare groups found"
}

# Find each register's nearest group
set distances {}
foreach register $registers {
  lassign $register register_name x y
  set best {}
  foreach group $groups {
    lassign $group group_name group_x group_y
    set distance [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $group_name]
    }
  }
  lappend distances [list [lindex $best 0] $register_name [lindex $best 1]]
}
set distances [lsort -real -decreasing -index 0 $distances]
lassign [lindex $distances 0] worst worst_register worst_group

# Summarize by percentile and in 5 um bins
set count [llength $distances]
set summary {}
lappend summary [format "registers %d, spare groups %d, limit %.1f um" $count [llength $groups] $limit]
set percentiles {}
foreach percent {50 90 99} {
  set index [expr {int(($count - 1) * (100 - $percent) / 100.0)}]
  lappend percentiles [format "p%d %.1f" $percent [lindex $distances $index 0]]
}
lappend summary "percentiles (um): [join $percentiles {, }], max [format %.1f $worst]"
set bins [dict create]
foreach entry $distances {
  dict incr bins [expr {int([lindex $entry 0] / 5) * 5}]
}
for {set bin 0} {$bin <= $worst} {incr bin 5} {
  set in_bin [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
  lappend summary [format "  %3d to %3d um %7d" $bin [expr {$bin + 5}] $in_bin]
}
lappend summary [format "worst %.2f um: %s, nearest %s" $worst $worst_register $worst_group]

# List the registers over the limit, worst first
set over {}
foreach entry $distances {
  if {[lindex $entry 0] <= $limit} {
    break
  }
  lappend over [format "over %.2f um: %s, nearest %s" {*}$entry]
}
puts [join $summary "\n"]
foreach line [lrange $over 0 19] {
  puts $line
}
if {[llength $over] > 20} {
  puts "... [expr {[llength $over] - 20}] more in the report"
}

# Write the report
set report_file $report_dir/${name}_spare_distance.txt
set channel [open $report_file w]
puts $channel [join [concat $summary $over] "\n"]
close $channel
puts "spare distance: report in $report_file"

check_result $check [expr {[llength $over] > 0}] [format "%d of %d registers over %.1f um, worst %.2f um (%s to %s)" \
  [llength $over] $count $limit $worst $worst_register $worst_group]
