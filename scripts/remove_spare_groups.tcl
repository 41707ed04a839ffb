# Spare groups taken out of a layout

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set units [$block getDefUnits]

# Find the group centres
set group_boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $group_boxes $group]} {
    lassign [dict get $group_boxes $group] x0 y0 x1 y1
    set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set group_boxes $group $corners
}
if {[dict size $group_boxes] == 0} {
  error "no spare group in $::env(STAGE_DB)"
}

# Choose the groups named in SPARE_GROUPS_REMOVE (spare_03 spare_07), or
# else the SPARE_REMOVE_COUNT groups nearest SPARE_REMOVE_POINT (x y in um)
set chosen [expr {[info exists ::env(SPARE_GROUPS_REMOVE)] ? $::env(SPARE_GROUPS_REMOVE) : ""}]
if {$chosen eq ""} {
  set point [expr {[info exists ::env(SPARE_REMOVE_POINT)] ? $::env(SPARE_REMOVE_POINT) : ""}]
  if {$point eq ""} {
    set core [$block getCoreArea]
    set point [list [expr {([$core xMin] + [$core xMax]) / 2.0 / $units}] \
      [expr {([$core yMin] + [$core yMax]) / 2.0 / $units}]]
  }
  lassign $point point_x point_y
  set count [expr {[info exists ::env(SPARE_REMOVE_COUNT)] ? $::env(SPARE_REMOVE_COUNT) : 4}]
  set ranked {}
  dict for {group corners} $group_boxes {
    lassign $corners x0 y0 x1 y1
    set distance [expr {hypot(($x0 + $x1) / 2.0 / $units - $point_x, ($y0 + $y1) / 2.0 / $units - $point_y)}]
    lappend ranked [list $distance $group]
  }
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    lappend chosen [lindex $entry 1]
  }
  puts [format "groups nearest %.1f %.1f: %s" $point_x $point_y $chosen]
}

# Delete their cells and tie nets, which the flow marks do-not-touch
set removed 0
foreach group $chosen {
  if {![dict exists $group_boxes $group]} {
    error "no spare group $group"
  }
  set nets {}
  foreach suffix {high low} {
    set net [$block findNet ${group}_$suffix]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ${group}_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}
puts "removed [llength $chosen] spare groups, $removed cells: [join $chosen]"
write_db $::env(BAD_DB)
