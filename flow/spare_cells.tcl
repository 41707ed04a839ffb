# Spare cell groups

# Each group is one row of spare gates with a tie-high and a tie-low cell
# at its west end, one site between cells for pin access. The groups are
# fixed and held before global placement, so that placement, repair,
# buffer removal, the threshold swap, the clock tree and the ECO stages
# work around them, and a metal-only change finds them where the plan
# puts them.
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set spare_gap $site_width
set tie_high_master [[ord::get_db] findMaster $spare_tie_high]
set tie_low_master [[ord::get_db] findMaster $spare_tie_low]

# Collect the boxes that a group may not overlap: fixed cells, macros
# with their halos, hard blockages and the fences
set obstacles {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
    continue
  }
  set box [$inst getBBox]
  set halo 0
  if {[[$inst getMaster] isBlock]} {
    set halo [dbu $spare_macro_clearance]
  }
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [[block] getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_blocked {x0 y0 x1 y1} {
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
      return 1
    }
  }
  return 0
}

# Width of one group, ties included
set group_masters [concat [list $spare_tie_high $spare_tie_low] $spare_masters]
set group_width 0
foreach name $group_masters {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  incr group_width [expr {[$master getWidth] + $spare_gap}]
}

# Find the free place nearest a grid point: the row nearest y, then
# further rows, shifting west and east by sites up to spare_reach
proc spare_place {x y} {
  set reach [dbu $::spare_reach]
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $reach} {
      lappend rows [list $distance $row]
    }
  }
  set best {}
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry row_distance row
    set box [$row getBBox]
    set left0 [expr {$x - $::group_width / 2}]
    set left0 [expr {[$box xMin] + ($left0 - [$box xMin]) / $::site_width * $::site_width}]
    for {set step 0} {$step * $::site_width <= $reach} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$left0 + $sign * $step * $::site_width}]
        set right [expr {$left + $::group_width}]
        if {$left < [$box xMin] || $right > [$box xMax]} {
          continue
        }
        set distance [expr {$row_distance + $step * $::site_width}]
        if {$best ne {} && $distance >= [lindex $best 0]} {
          continue
        }
        if {![spare_blocked $left [$box yMin] $right [$box yMax]]} {
          set best [list $distance $row $left]
        }
      }
    }
  }
  return $best
}

# Lay out the grid points of each region
set points {}
foreach {region x0 y0 x1 y1 pitch_x pitch_y} $spare_regions {
  set columns [expr {max(1, int(round(($x1 - $x0) / $pitch_x)))}]
  set lines [expr {max(1, int(round(($y1 - $y0) / $pitch_y)))}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
      set y [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]
      lappend points [list $region $x $y]
    }
  }
}

# Place each group at its point and tie its inputs
set group 0
set skipped 0
set spare_list [open $report_dir/4_place_spares.txt w]
puts $spare_list "# group region instance master x_um y_um orient, written by 4_place"
foreach point $points {
  lassign $point region x y
  set place [spare_place [dbu $x] [dbu $y]]
  if {$place eq {}} {
    puts [format "spare cells: no free place within %.1f um of %.1f %.1f in %s" $spare_reach $x $y $region]
    incr skipped
    continue
  }
  lassign $place distance row left
  set prefix [format "spare_%02d" $group]
  set high_net [odb::dbNet_create [block] ${prefix}_high]
  set low_net [odb::dbNet_create [block] ${prefix}_low]
  set orient [$row getOrient]
  set y_row [[$row getBBox] yMin]
  set cursor $left
  foreach name $group_masters {
    set master [[ord::get_db] findMaster $name]
    regexp {^([A-Za-z0-9]+)_} $name -> kind
    set kind [string tolower $kind]
    if {$name eq $spare_tie_high} {
      set kind tie_high
    } elseif {$name eq $spare_tie_low} {
      set kind tie_low
    }
    set inst [odb::dbInst_create [block] $master ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $cursor $y_row
    $inst setPlacementStatus FIRM
    set cursor [expr {$cursor + [$master getWidth] + $spare_gap}]

    # Tie every input, and connect the tie outputs
    if {$kind eq "tie_high"} {
      [$inst findITerm H] connect $high_net
    } elseif {$kind eq "tie_low"} {
      [$inst findITerm L] connect $low_net
    } else {
      set tie $low_net
      if {[lsearch -exact $spare_tie_high_masters $name] >= 0} {
        set tie $high_net
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
    }
    $inst setDoNotTouch 1
    puts $spare_list [format "%s %s %s %s %.3f %.3f %s" $prefix $region [$inst getName] $name \
      [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]] $orient]
  }
  $high_net setDoNotTouch 1
  $low_net setDoNotTouch 1
  lappend obstacles [list $left $y_row $cursor [[$row getBBox] yMax]]
  puts [format "spare cells: %s in %s at %.2f %.2f, %.1f um from its grid point" \
    $prefix $region [um $left] [um $y_row] [um $distance]]
  incr group
}
close $spare_list
set spare_cells [expr {$group * [llength $group_masters]}]
puts "spare cells: $group groups, $spare_cells cells with ties, $skipped grid points without a place"
if {$spare_cells > $spare_max_cells} {
  error "spare cells: $spare_cells cells exceed the plan's $spare_max_cells"
}
