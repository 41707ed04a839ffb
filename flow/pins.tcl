# Pin placement

# Read the edge of each port from the port table of the interface
# specification, so that the layout follows the document.
proc read_port_edges {file} {
  set channel [open $file r]
  set lines [split [read $channel] "\n"]
  close $channel

  set rows {}
  set row {}
  set in_table 0
  set previous ""
  foreach line $lines {
    if {[regexp {^-+$} $line] && $previous eq "Ports"} {
      set in_table 1
    } elseif {$in_table && [regexp {^-+$} $line]} {
      break
    } elseif {$in_table && [regexp {^\s+\* - (.*)$} $line -> cell]} {
      if {$row ne {}} {
        lappend rows $row
      }
      set row [list $cell]
    } elseif {$in_table && [regexp {^\s+- (.*)$} $line -> cell]} {
      lappend row $cell
    } elseif {$in_table && $row ne {} && [regexp {^\s+(\S.*)$} $line -> more]} {
      lset row end "[lindex $row end] $more"
    }
    set previous $line
  }
  if {$row ne {}} {
    lappend rows $row
  }

  set edges [dict create]
  foreach row $rows {
    set edge [string trim [lindex $row 3]]
    if {$edge eq "edge"} {
      continue
    }
    foreach {quoted name} [regexp -all -inline {``([A-Za-z0-9_]+)``} [lindex $row 0]] {
      dict set edges $name $edge
    }
  }
  if {[dict size $edges] == 0} {
    error "no port table found in $file"
  }
  return $edges
}

proc port_base {name} {
  regsub {\[[0-9]+\]$} $name "" base
  return $base
}

proc port_bit {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

# Ports of the design whose base name is in the list, in list order and
# then by bit
proc ports_named {bases} {
  set ports {}
  foreach base $bases {
    set bits {}
    foreach bterm [[block] getBTerms] {
      if {[port_base [$bterm getName]] eq $base} {
        lappend bits [list [port_bit [$bterm getName]] [$bterm getName]]
      }
    }
    if {$bits eq {}} {
      error "port $base of the interface is not in the netlist"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

proc track_grid {layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step [lindex [$grid getGridPatternY 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
  }
  return [list [um $origin] [um $step]]
}

proc snap_to_track {layer position} {
  lassign [track_grid $layer] origin step
  return [expr {$origin + round(($position - $origin) / $step) * $step}]
}

# Place one pin on an edge at a position along it, on a track of its layer
proc put_pin {port edge layer position} {
  set die [[block] getDieArea]
  set position [snap_to_track $layer $position]
  switch $edge {
    west  { set location [list [um [$die xMin]] $position] }
    east  { set location [list [um [$die xMax]] $position] }
    south { set location [list $position [um [$die yMin]]] }
    north { set location [list $position [um [$die yMax]]] }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  dict set ::placed_pins $port [list $edge $layer $position]
}

# Spread ports evenly from one position to another along an edge, taking
# the layers in turn. Neighbours on one layer must stay at least two of
# that layer's tracks apart.
proc spread_pins {ports edge layers from to} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  foreach layer $layers {
    set spacing [expr {abs($step) * [llength $layers]}]
    set least [expr {2 * [lindex [track_grid $layer] 1]}]
    if {$count > [lsearch -exact $layers $layer] + [llength $layers] && $spacing < $least} {
      error [format "%d pins do not fit on the %s edge between %.3f and %.3f um: %s pins stand %.4f um apart, under two tracks (%.4f um)" \
        $count $edge $from $to $layer $spacing $least]
    }
  }
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    put_pin $port $edge $layer [expr {$from + $index * $step}]
    incr index
  }
}

proc check_edges {edges ports side} {
  foreach port $ports {
    set base [port_base $port]
    if {![dict exists $edges $base]} {
      error "port $base has no edge in the interface specification"
    }
    if {[dict get $edges $base] ne $side} {
      error "port $base belongs on the [dict get $edges $base] edge, not $side"
    }
  }
}

proc write_pin_order {file} {
  set rows {}
  dict for {port place} $::placed_pins {
    lassign $place edge layer position
    lappend rows [list $edge $position $port $layer]
  }
  set channel [open $file w]
  puts $channel "# $::top pin order: edge, position along the edge in um (y on west and east, x on north and south), port, layer"
  foreach edge {west east south north} {
    set on_edge {}
    foreach row $rows {
      if {[lindex $row 0] eq $edge} {
        lappend on_edge $row
      }
    }
    foreach row [lsort -real -index 1 $on_edge] {
      lassign $row edge position port layer
      puts $channel [format "%-6s %9.3f  %-20s %s" $edge $position $port $layer]
    }
  }
  close $channel
}
