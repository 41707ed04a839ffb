# Row fill by band

source [file join [file dirname [info script]] report_setup.tcl]
source $flow_dir/config/floorplan.tcl
set name [load_report_design 0]

# Find the bands from the macro columns: west of column A, between the
# columns, and east of column B. The rows above and below the columns count
# as a band of their own.
set column_a {}
set column_b {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  if {[regexp $operand_macro_pattern [$inst getName]]} {
    lappend column_a [um [$box xMin]] [um [$box xMax]]
  } elseif {[regexp $retire_macro_pattern [$inst getName]]} {
    lappend column_b [um [$box xMin]] [um [$box xMax]]
  }
}
if {[llength $column_a] != 8 || [llength $column_b] != 8} {
  error "band fill: expected four operand and four retirement macros"
}
set core [[block] getCoreArea]
set a_x0 [tcl::mathfunc::min {*}$column_a]
set a_x1 [tcl::mathfunc::max {*}$column_a]
set b_x0 [tcl::mathfunc::min {*}$column_b]
set b_x1 [tcl::mathfunc::max {*}$column_b]
set bands [list west [um [$core xMin]] $a_x0 column $a_x0 $a_x1 logic $a_x1 $b_x0 column $b_x0 $b_x1 \
  east $b_x1 [um [$core xMax]]]

proc band_of {x} {
  foreach {band x0 x1} $::bands {
    if {$x >= $x0 && $x < $x1} {
      return $band
    }
  }
  return column
}

# Sum the row area of each band
set row_area [dict create west 0.0 logic 0.0 east 0.0 column 0.0]
foreach row [[block] getRows] {
  set box [$row getBBox]
  set y_size [um [$box dy]]
  foreach {band x0 x1} $bands {
    set overlap [expr {min([um [$box xMax]], $x1) - max([um [$box xMin]], $x0)}]
    if {$overlap > 0} {
      dict set row_area $band [expr {[dict get $row_area $band] + $overlap * $y_size}]
    }
  }
}

# Sum the cells by band, taps included, fill and decap left out
set cell_area [dict create west 0.0 logic 0.0 east 0.0 column 0.0]
set cell_count [dict create west 0 logic 0 east 0 column 0]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set band [band_of [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]]
  dict set cell_area $band [expr {[dict get $cell_area $band] + [um [$box dx]] * [um [$box dy]]}]
  dict incr cell_count $band
}

# Report each band, and all rows together
set report [open $build_dir/reports/${name}_band_fill.txt w]
set header [format "%-8s %8s %10s %10s %10s %7s" band width_um cells cell_um2 row_um2 fill_%]
puts $header
puts $report $header
set worst 0.0
set total_cells 0.0
set total_rows 0.0
foreach {band x0 x1} [list west [um [$core xMin]] $a_x0 logic $a_x1 $b_x0 east $b_x1 [um [$core xMax]] column 0 0] {
  set rows [dict get $row_area $band]
  set cells [dict get $cell_area $band]
  if {$rows <= 0.0} {
    continue
  }
  set fill [expr {100.0 * $cells / $rows}]
  set width [expr {$x1 - $x0}]
  set line [format "%-8s %8.2f %10d %10.1f %10.1f %7.1f" $band $width [dict get $cell_count $band] $cells $rows $fill]
  puts $line
  puts $report $line
  set total_cells [expr {$total_cells + $cells}]
  set total_rows [expr {$total_rows + $rows}]
  if {$band ne "column" && $fill > $worst} {
    set worst $fill
  }
}
set line [format "%-8s %8s %10s %10.1f %10.1f %7.1f" all "" "" $total_cells $total_rows [expr {100.0 * $total_cells / $total_rows}]]
puts $line
puts $report $line
close $report
puts [format "band fill of %s: highest band %.1f %%" $name $worst]
