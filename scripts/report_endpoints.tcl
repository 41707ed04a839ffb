# Failing setup endpoints by cause

source [file join [file dirname [info script]] report_setup.tcl]
set name [load_report_design 1]
set sdc [file tail [expr {[info exists ::env(REPORT_SDC)] && $::env(REPORT_SDC) ne "" ? $::env(REPORT_SDC) : $::env(FLOW_SDC)}]]
set corner $::env(REPORT_CORNER)
set slack_max [expr {[info exists ::env(ENDPOINT_SLACK_MAX)] ? $::env(ENDPOINT_SLACK_MAX) : 0.0}]

# Name a port's group by its prefix
proc port_group {name} {
  regexp {^(fill_in|fill_out|[a-z]+)} $name -> group
  return $group
}

# Name a pin's unit by the first level of its instance name
proc pin_unit {pin} {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {^(u_[a-z0-9_]+)\.} $inst -> unit]} {
    return $unit
  }
  return top
}

proc is_macro {cell} {
  string match $::macro_master* [get_property $cell ref_name]
}

# Classify one path by its startpoint and endpoint: ports first, then macro
# reads, then clock gate enables, then register to register by unit
proc path_class {start end} {
  set start_port [expr {[get_property $start is_port]}]
  set end_port [expr {[get_property $end is_port]}]
  if {$start_port} {
    return "input [port_group [get_full_name $start]] -> [expr {$end_port ? "output" : [pin_unit $end]}]"
  }
  if {$end_port} {
    set group [port_group [get_full_name $end]]
    set cell [get_cells -of_objects $start]
    if {[is_macro $cell]} {
      return "output $group from macro read"
    }
    return "output $group"
  }
  set start_cell [get_cells -of_objects $start]
  set end_cell [get_cells -of_objects $end]
  if {[is_macro $start_cell]} {
    return "macro read -> [pin_unit $end]"
  }
  if {[is_macro $end_cell]} {
    return "[pin_unit $start] -> macro input"
  }
  if {[string match ICG* [get_property $end_cell ref_name]]} {
    return "clock gate enable [pin_unit $end]"
  }
  return "register [pin_unit $start] -> [pin_unit $end]"
}

# Collect the worst path to every endpoint under the slack bound
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
set classes [dict create]
set worst_path [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set class [path_class [get_property $path startpoint] [get_property $path endpoint]]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0.0 $slack]
    dict set worst_path $class [list [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] $slack]
  }
  lassign [dict get $classes $class] count total worst
  dict set classes $class [list [incr count] [expr {$total + min($slack, 0.0)}] [expr {min($worst, $slack)}]]
}

# Print the classes, worst first
set rows {}
dict for {class figures} $classes {
  lappend rows [concat [list $class] $figures]
}
set table [format "%s %s %s, endpoints with slack under %s ps\n\n" $name $sdc $corner $slack_max]
append table [format "%-44s %9s %12s %10s\n" class endpoints "TNS (ps)" "WNS (ps)"]
set total_count 0
foreach row [lsort -real -index 3 $rows] {
  lassign $row class count total worst
  append table [format "%-44s %9d %12.1f %10.1f\n" $class $count $total $worst]
  incr total_count $count
}
append table [format "%-44s %9d\n\nworst path of each class\n" all $total_count]
foreach row [lsort -real -index 3 $rows] {
  lassign [dict get $worst_path [lindex $row 0]] start end slack
  append table [format "%-44s %8.1f  %s -> %s\n" [lindex $row 0] $slack $start $end]
}
puts -nonewline $table
set channel [open $report_dir/${name}_endpoints_$corner.txt w]
puts -nonewline $channel $table
close $channel
