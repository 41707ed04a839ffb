# Macro tie trees

# Repair gives each tied macro pin a tie cell and a buffer of its own. One
# tie cell for each macro and value, and a buffer for every few pins, hold
# them instead. A macro input takes 5 fF, so one buffer for all 64 write
# mask pins gave 300 ps of slew. The cells and their nets are held, or
# timing-driven placement splits the nets into trees again, and the cells
# stay where they are put, since placement otherwise drew them up to 30 um
# off.
set tie_buffer [[ord::get_db] findMaster $macro_tie_buffer]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set trees 0

# Tell whether a box overlaps a fixed cell, a tap cell or a macro
proc blocked {x0 y0 x1 y1} {
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Find a free place for a cell, width wide and ending at right,
# in the row nearest y that holds it with padding on both sides. Returns
# the row and the left edge.
proc free_place {right width y} {
  set pad [expr {$::place_padding * $::site_width}]
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $right - $width - $pad && $right + $pad <= [$box xMax]} {
      lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
    }
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + ($right - $width - [$box xMin]) / $site * $site}]
    if {![blocked [expr {$left - $pad}] [$box yMin] [expr {$left + $width + $pad}] [$box yMax]]} {
      return [list $row $left]
    }
  }
  error "macro ties: no free place near [um $right] [um $y]"
}

set old_ties [dict create]
foreach macro [macro_insts] {

  # Group the tied inputs by tie cell
  set groups [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && [string match *dbITerm* $driver]
        && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
      dict lappend groups [[$driver getInst] getMaster] $iterm
      dict set old_ties [[$driver getInst] getName] 1
    }
  }

  # Build one tie cell for each group, and a buffer for each run of
  # macro_tie_fanout pins, level with its pins
  set index 0
  dict for {tie_master iterms} $groups {
    set prefix "[$macro getName]_tie_$index"
    set right [expr {[[$macro getBBox] xMin] - [dbu $macro_tie_offset]}]
    set pins {}
    foreach iterm $iterms {
      lappend pins [list $iterm [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]]
    }
    set pins [lsort -integer -index 1 $pins]
    set y [expr {([lindex $pins 0 1] + [lindex $pins end 1]) / 2}]

    lassign [free_place $right [$tie_master getWidth] $y] row left
    set tie [odb::dbInst_create [block] $tie_master ${prefix}_cell]
    $tie setOrient [$row getOrient]
    $tie setLocation $left [[$row getBBox] yMin]
    $tie setPlacementStatus FIRM
    set tie_net [odb::dbNet_create [block] ${prefix}_net]
    [$tie getFirstOutput] connect $tie_net

    set buffers 0
    for {set first 0} {$first < [llength $pins]} {incr first $macro_tie_fanout} {
      set run [lrange $pins $first [expr {$first + $macro_tie_fanout - 1}]]
      set y [expr {([lindex $run 0 1] + [lindex $run end 1]) / 2}]
      lassign [free_place $right [$tie_buffer getWidth] $y] row left
      set buffer [odb::dbInst_create [block] $tie_buffer ${prefix}_buffer_$buffers]
      $buffer setOrient [$row getOrient]
      $buffer setLocation $left [[$row getBBox] yMin]
      $buffer setPlacementStatus FIRM
      set pin_net [odb::dbNet_create [block] ${prefix}_pins_$buffers]
      [$buffer getFirstInput] connect $tie_net
      [$buffer getFirstOutput] connect $pin_net
      foreach pin $run {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $pin_net
      }
      $buffer setDoNotTouch 1
      $pin_net setDoNotTouch 1
      incr buffers
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    puts "macro ties: [$macro getName], [llength $iterms] pins on [$tie_master getName] through $buffers buffers"
    incr index
    incr trees
  }
}
# Remove the tie cells that no longer drive anything
set removed 0
foreach name [dict keys $old_ties] {
  set inst [[block] findInst $name]
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "macro ties: $trees trees, $removed tie cells left without loads removed"
