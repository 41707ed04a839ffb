# Nets across macro column A

source [file join [file dirname [info script]] report_setup.tcl]
source $flow_dir/config/floorplan.tcl
set name [load_report_design 0]

# Find column A and its height
set x0 {}
set x1 {}
set y0 {}
set y1 {}
foreach inst [macro_insts] {
  if {![regexp $operand_macro_pattern [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend x0 [um [$box xMin]]
  lappend x1 [um [$box xMax]]
  lappend y0 [um [$box yMin]]
  lappend y1 [um [$box yMax]]
}
if {[llength $x0] != 4} {
  error "column crossings: expected four operand macros"
}
set column_x0 [tcl::mathfunc::min {*}$x0]
set column_x1 [tcl::mathfunc::max {*}$x1]
set column_y0 [tcl::mathfunc::min {*}$y0]
set column_y1 [tcl::mathfunc::max {*}$y1]

# Count the signal nets with pins on both sides of the column, and those
# whose pins west and east of it overlap the column's height
set crossing 0
set beside 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$x < $column_x0} {
      set west 1
    } elseif {$x > $column_x1} {
      set east 1
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$x < $column_x0} {
      set west 1
    } elseif {$x > $column_x1} {
      set east 1
    }
  }
  if {$west && $east} {
    incr crossing
  }
}

# Count the M6 tracks over the column's height, and those the grid's M6
# straps do not cover
set layer [[ord::get_db_tech] findLayer M6]
set pitch [um [$layer getPitch]]
set tracks [expr {int(($column_y1 - $column_y0) / $pitch)}]
set covered 0.0
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
        continue
      }
      if {[um [$wire xMax]] < $column_x0 || [um [$wire xMin]] > $column_x1} {
        continue
      }
      set low [expr {max([um [$wire yMin]], $column_y0)}]
      set high [expr {min([um [$wire yMax]], $column_y1)}]
      if {$high > $low} {
        set covered [expr {$covered + $high - $low}]
      }
    }
  }
}
set free [expr {$tracks - int(ceil($covered / $pitch))}]
puts [format "column A: x %.3f to %.3f um, y %.3f to %.3f um (%.2f um)" \
  $column_x0 $column_x1 $column_y0 $column_y1 [expr {$column_y1 - $column_y0}]]
puts [format "column A: %d signal nets cross it, %d M6 tracks over its height at %.3f um, %d of them free of straps" \
  $crossing $tracks $pitch $free]
