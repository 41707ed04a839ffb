# Origin of the placed cells

set script [file normalize [info script]]
source [file join [file dirname $script] report_setup.tcl]

proc is_added {name} {
  return [expr {[dict get $::origin $name] ne $::base}]
}

# Count the pins that a net reaches, through buffers and inverters
proc leaf_pins {net} {
  if {[dict exists $::leaf_count $net]} {
    return [dict get $::leaf_count $net]
  }
  dict set ::leaf_count $net 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[is_buffer_or_inverter [$inst getMaster]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      incr count [leaf_pins [$output getNet]]
    } else {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  dict set ::leaf_count $net $count
  return $count
}

proc direct_pins {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# List the cells of one stage database into a file, and for the scan
# netlist the fan-out of every driver pin, when another session of this
# script asks for it
if {[info exists ::env(ORIGIN_LIST)]} {
  read_db $::env(STAGE_DB)
  set channel [open $::env(ORIGIN_LIST) w]
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^FILLER} $master]} {
      puts $channel [list inst [$inst getName] $master]
    }
  }
  if {[info exists ::env(ORIGIN_FANOUT)]} {
    set ::leaf_count [dict create]
    foreach inst [[block] getInsts] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          puts $channel [list pin [$inst getName]/[[$iterm getMTerm] getName] [$net getName] \
            [direct_pins $net] [leaf_pins $net]]
        }
      }
    }
    foreach bterm [[block] getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] eq "INPUT" && $net ne "NULL"} {
        puts $channel [list pin "port [$bterm getName]" [$net getName] [direct_pins $net] [leaf_pins $net]]
      }
    }
  }
  close $channel
  exit 0
}

foreach variable {STAGE_DB ORIGIN_STAGES} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
}
set final_db [file normalize $::env(STAGE_DB)]
set stage_dir [file dirname $final_db]
set final [file rootname [file tail $final_db]]
set stages $::env(ORIGIN_STAGES)
set base [lindex $stages 0]
set chain [concat $stages [list $final]]
set unclassified_limit 10
if {[info exists ::env(ORIGIN_UNCLASSIFIED_LIMIT)]} {
  set unclassified_limit $::env(ORIGIN_UNCLASSIFIED_LIMIT)
}

# List the earlier stages, each in a session of its own, since a session
# holds one database
set members [dict create]
set base_pins [dict create]
foreach stage $stages {
  set db $stage_dir/$stage.odb
  if {![file exists $db]} {
    error "no database $db"
  }
  set list_file $report_dir/${final}_origin_$stage.list
  set ::env(ORIGIN_LIST) $list_file
  set ::env(STAGE_DB) $db
  if {$stage eq $base} {
    set ::env(ORIGIN_FANOUT) 1
  } else {
    unset -nocomplain ::env(ORIGIN_FANOUT)
  }
  puts "cell origin: listing $stage"
  file delete -force $list_file
  if {[catch {exec [info nameofexecutable] -exit $script >& $list_file.log} message]} {
    error "listing $stage failed ($message), see $list_file.log"
  }
  set names [dict create]
  set channel [open $list_file r]
  while {[gets $channel line] >= 0} {
    lassign $line kind key value fanout leaves
    if {$kind eq "inst"} {
      dict set names $key $value
    } elseif {$kind eq "pin"} {
      dict set base_pins $key [list $value $fanout $leaves]
    } else {
      error "$list_file: cannot read '$line'"
    }
  }
  close $channel
  if {[dict size $names] == 0} {
    error "$list_file lists no cells"
  }
  file delete -force $list_file $list_file.log
  dict set members $stage $names
  puts "cell origin: $stage holds [dict size $names] cells besides fill"
}
unset ::env(ORIGIN_LIST)
unset -nocomplain ::env(ORIGIN_FANOUT)
set ::env(STAGE_DB) $final_db
set name [load_report_design 0]

# Find each stage's log by the line that saved the stage
set logs [dict create]
foreach file [glob -nocomplain $stage_dir/logs/*.log] {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  foreach stage $chain {
    if {[regexp -line "^saved $stage\$" $text]} {
      dict set logs $stage $text
    }
  }
}

# Take the origin of a cell as the first stage from which its name stays
# in every later stage
set names [dict create]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^FILLER} $master]} {
    dict set names [$inst getName] $master
  }
}
dict set members $final $names
set origin [dict create]
foreach inst [[block] getInsts] {
  set cell [$inst getName]
  set stage $final
  for {set index [expr {[llength $stages] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $members [lindex $stages $index] $cell]} {
      break
    }
    set stage [lindex $stages $index]
  }
  dict set origin $cell $stage
}

# Split each stage's hold repair into its runs. Every hold repair begins
# by counting its violations. The log names the constraints when a file
# is read for the first time in a session, or where the flow states them.
# A run after the fresh modes' files with no file named before it is taken
# to run under the flow's own constraints, which the hold repair reads last.
proc hold_runs {text} {
  set fresh [expr {[info exists ::env(FRESH_SDCS)] ? [lmap file $::env(FRESH_SDCS) {file tail $file}] : {}}]
  set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? [file tail $::env(FLOW_SDC)] : ""}]
  set runs {}
  set sdc ""
  set named 1
  set inferred 0
  set setup 0
  set calls 0
  set pending {}
  foreach line [split $text "\n"] {
    if {[regexp {^(?:read|hold repair under) (\S+\.sdc)\M} $line -> file]} {
      set sdc [file tail $file]
      set named 1
      set setup 0
      set pending {}
    } elseif {[regexp {RSZ-009[48]\]|^\s+Iter\s+\|\s+Removed} $line]} {
      set setup 1
    } elseif {$setup && [regexp {^\s+final(\s*\|[^|]*){10}} $line]} {
      set setup 0
    } elseif {!$setup && [regexp {RSZ-00(46|33)\]} $line]} {
      if {!$named && $calls > 0} {
        if {$sdc in $fresh && $flow_sdc ne ""} {
          set sdc $flow_sdc
          set inferred 1
        } else {
          set sdc "constraints not logged"
          set inferred 0
        }
      } elseif {$named} {
        set inferred 0
      }
      set named 0
      incr calls
    } elseif {[regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> count]} {
      lappend runs [dict create count $count sdc $sdc role "" setup $setup inferred [expr {$inferred && !$setup}]]
      lappend pending [expr {[llength $runs] - 1}]
    } elseif {[regexp {^(hold|setup) under (\S+), (\w+) role} $line -> kind file role]} {
      foreach index $pending {
        set run [lindex $runs $index]
        dict set run sdc $file
        dict set run role $role
        dict set run inferred 0
        lset runs $index $run
      }
      set pending {}
      set setup 0
    }
  }
  return $runs
}

proc run_label {stage run} {
  set label "$stage [dict get $run sdc]"
  if {[dict get $run role] ne ""} {
    append label ", [dict get $run role] role"
  }
  if {[dict get $run setup]} {
    append label ", within setup repair"
  }
  if {[dict get $run inferred]} {
    append label " (constraints inferred)"
  }
  return $label
}

# Give every hold cell its run, in the order of the cells' numbers, which
# the repair counts up through a session
set hold_run [dict create]
set hold_notes {}
set previous ""
foreach stage $chain {
  set new {}
  dict for {cell master} [dict get $members $stage] {
    if {[regexp {^hold([0-9]+)$} $cell -> number]
        && ($previous eq "" || ![dict exists $members $previous $cell])} {
      lappend new [list $number $cell]
    }
  }
  set previous $stage
  if {$new eq {}} {
    continue
  }
  if {![dict exists $logs $stage]} {
    error "$stage added [llength $new] hold cells, and no log in $stage_dir/logs saved $stage"
  }
  set runs [hold_runs [dict get $logs $stage]]
  set logged 0
  foreach run $runs {
    incr logged [dict get $run count]
  }
  set new [lsort -integer -index 0 $new]
  if {$logged != [llength $new]} {
    lappend hold_notes "$stage: [llength $new] new hold cells, the log counts $logged, so its runs are not told apart"
    foreach entry $new {
      dict set hold_run [lindex $entry 1] "$stage, run not matched to the log"
    }
    continue
  }
  set index 0
  foreach run $runs {
    set label [run_label $stage $run]
    foreach entry [lrange $new $index [expr {$index + [dict get $run count] - 1}]] {
      dict set hold_run [lindex $entry 1] $label
    }
    incr index [dict get $run count]
  }
}

# Note the last rebuffer cell of each stage. Timing-driven placement runs
# first in its stage, so repair cells numbered below it are its own.
set last_rebuffer [dict create]
foreach stage $chain {
  dict for {cell master} [dict get $members $stage] {
    if {[regexp {^rebuffer([0-9]+)$} $cell -> number]
        && (![dict exists $last_rebuffer $stage] || $number > [dict get $last_rebuffer $stage])} {
      dict set last_rebuffer $stage $number
    }
  }
}

# Tell from each stage's log what made its rebuffer cells: timing-driven
# placement or setup repair. A stage that ran both is left undecided.
set makers [dict create]
foreach stage $chain {
  set maker ""
  if {[dict exists $logs $stage]} {
    set text [dict get $logs $stage]
    set placement [regexp {Timing-driven: repair_design} $text]
    set setup [regexp -line {RSZ-009[48]\]|^\s+Iter\s+\|\s+Removed} $text]
    if {$placement && !$setup} {
      set maker "repair in timing-driven placement"
    } elseif {$setup && !$placement} {
      set maker "setup repair, buffers"
    }
  }
  dict set makers $stage $maker
}

proc tie_driven {inst} {
  set input [$inst getFirstInput]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  set driver [net_driver [$input getNet]]
  return [expr {$driver ne "NULL" && [string match *dbITerm* $driver]
    && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]}]
}

# Sort a cell into its class, and the class into a family
proc classify {inst stage} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set cell [$inst getName]
  if {[$master isBlock]} {
    return {synthesis "synthesized macros"}
  } elseif {[regexp {^TAPCELL} $master_name]} {
    return {physical "tap and end cells"}
  } elseif {[regexp {^FILLER} $master_name] || [$master isFiller]} {
    return {physical fill}
  } elseif {[regexp {^DECAP} $master_name]} {
    return {physical decap}
  } elseif {[regexp {^spare_[0-9]+_} $cell]} {
    return [list spares "spare cells with their ties, $stage"]
  }
  if {$stage eq $::base} {
    if {[regexp {^scan_enable_tree_} $cell]} {
      return {scan "scan enable tree"}
    } elseif {[regexp {^scan_out_buffer_} $cell]} {
      return {scan "scan output buffers"}
    } elseif {[regexp {^ICG} $master_name]} {
      return {synthesis "synthesized clock gates"}
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master_name]} {
      return {synthesis "synthesized registers"}
    } elseif {[regexp {^TIE} $master_name]} {
      return {synthesis "synthesized tie cells"}
    }
    return {synthesis "synthesized logic"}
  }
  if {[regexp {^TIE} $master_name]} {
    return [list ties "tie cells, $stage"]
  } elseif {[is_buffer_or_inverter $master] && [tie_driven $inst]} {
    return [list ties "buffers behind tie cells, $stage"]
  } elseif {[regexp {^(input[0-9]+|output[0-9]+|output_isolation_[0-9]+)$} $cell]} {
    return [list ports "port buffers, $stage"]
  } elseif {[regexp {^rebuffer[0-9]+$} $cell]} {
    set maker [dict get $::makers $stage]
    if {$maker eq "repair in timing-driven placement"} {
      return [list placement "$maker, $stage"]
    } elseif {$maker ne ""} {
      return [list setup "$maker, $stage"]
    }
  } elseif {[regexp {^remap[0-9]+$} $cell]} {
    return [list setup "setup repair, rebuilt logic, $stage"]
  } elseif {[regexp {^(load_slew|wire)([0-9]+)$} $cell -> prefix number]} {
    if {[dict get $::makers $stage] eq "repair in timing-driven placement"
        && [dict exists $::last_rebuffer $stage] && $number < [dict get $::last_rebuffer $stage]} {
      return [list placement "repair in timing-driven placement, $stage"]
    }
    return [list design "repair_design, $stage"]
  } elseif {[regexp {^hold[0-9]+$} $cell] && [dict exists $::hold_run $cell]} {
    return [list hold "hold repair, [dict get $::hold_run $cell]"]
  } elseif {[regexp {^clkbuf_} $cell]} {
    return [list clock "clock tree buffers, $stage"]
  } elseif {[regexp {^clock_macro_buffer_} $cell]} {
    return [list clock "macro clock buffers, $stage"]
  } elseif {[regexp {^eco_clock_repeater_} $cell]} {
    return [list clock "clock repeaters, $stage"]
  }
  return [list unclassified "unclassified, $stage"]
}

puts "cell origin: sorting [llength [[block] getInsts]] cells of $name"
set class_of [dict create]
set counts [dict create]
set areas [dict create]
set families [dict create]
set unclassified {}
set unplaced 0
set standard 0
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    continue
  }
  set cell [$inst getName]
  lassign [classify $inst [dict get $origin $cell]] family class
  dict set class_of $cell [list $family $class]
  dict incr counts $class
  dict set families $class $family
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $area}]
  if {$family eq "unclassified"} {
    lappend unclassified "$cell ([$master getName], first in [dict get $origin $cell])"
  }
  if {$family ne "physical" && ![$master isBlock]} {
    incr standard
  }
}

# Follow a net back through added buffers and inverters to the pin or
# port that drives the tree
set roots [dict create]
proc root_of {net} {
  if {[dict exists $::roots $net]} {
    return [dict get $::roots $net]
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set root "none"
  } elseif {[string match *dbBTerm* $driver]} {
    set root "port [$driver getName]"
  } else {
    set inst [$driver getInst]
    set root "[$inst getName]/[[$driver getMTerm] getName]"
    if {[is_added [$inst getName]] && [is_buffer_or_inverter [$inst getMaster]]} {
      set input [$inst getFirstInput]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [root_of [$input getNet]]
      }
    }
  }
  dict set ::roots $net $root
  return $root
}

# Collect the pins that a net reaches through added buffers and inverters
proc end_pins {net {depth 0}} {
  set ends {}
  if {$depth > 64} {
    return $ends
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[is_added [$inst getName]] && [is_buffer_or_inverter [$inst getMaster]]
        && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend ends {*}[end_pins [$output getNet] [expr {$depth + 1}]]
    } else {
      lappend ends $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends $bterm
    }
  }
  return $ends
}

proc end_kind {end} {
  if {[string match *dbBTerm* $end]} {
    return "output ports"
  }
  set master [[$end getInst] getMaster]
  set pin [[$end getMTerm] getName]
  if {[$master isBlock]} {
    return "macro inputs"
  } elseif {[regexp {^SDF} [$master getName]] && $pin eq "SI"} {
    return "scan in"
  } elseif {[regexp {^SDF} [$master getName]] && $pin eq "SE"} {
    return "scan enable"
  } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    return "register data"
  }
  return "logic"
}

# Find the first clock gate, or the port, above a register's clock pin
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    } elseif {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set cell [$driver getInst]
    if {![is_buffer_or_inverter [$cell getMaster]]} {
      return [$cell getName]
    }
    set net [[$cell getFirstInput] getNet]
  }
  return ""
}

# Sort the hold cells by the pins behind them
puts "cell origin: tracing the hold cells"
set hold_kinds [dict create]
set scan_ends [dict create]
foreach inst [[block] getInsts] {
  set cell [$inst getName]
  if {![dict exists $class_of $cell] || [lindex [dict get $class_of $cell] 0] ne "hold"} {
    continue
  }
  set class [lindex [dict get $class_of $cell] 1]
  set output [[$inst getFirstOutput] getNet]
  set kinds {}
  foreach end [end_pins $output] {
    lappend kinds [end_kind $end]
    if {[end_kind $end] eq "scan in"} {
      dict lappend scan_ends [[$end getInst] getName] $cell
    }
  }
  set kinds [lsort -unique $kinds]
  set root [root_of [[$inst getFirstInput] getNet]]
  if {[llength $kinds] == 1 && [lindex $kinds 0] eq "register data" && [string match "port *" $root]} {
    set kind "input port to register"
  } elseif {[llength $kinds] == 1} {
    set kind [lindex $kinds 0]
  } elseif {$kinds eq {}} {
    set kind "no load"
  } else {
    set kind "mixed"
  }
  dict set hold_kinds $class $kind [expr {[dict exists $hold_kinds $class $kind] ? [dict get $hold_kinds $class $kind] + 1 : 1}]
}

# Compare the launch and capture registers of the scan paths that hold
# repair lengthened
set scan_pairs [dict create same_leaf {0 0} same_gate {0 0} other_gate {0 0}]
set distances {}
dict for {capture cells} $scan_ends {
  set cells [lsort -unique $cells]
  set capture_inst [[block] findInst $capture]
  set root [root_of [[$capture_inst findITerm SI] getNet]]
  if {![regexp {^(.*)/[^/]+$} $root -> launch] || [[block] findInst $launch] eq "NULL"} {
    continue
  }
  set launch_inst [[block] findInst $launch]
  if {[$launch_inst findITerm CLK] eq "NULL"} {
    continue
  }
  if {[[$launch_inst findITerm CLK] getNet] eq [[$capture_inst findITerm CLK] getNet]} {
    set relation same_leaf
  } elseif {[clock_domain $launch_inst] eq [clock_domain $capture_inst]} {
    set relation same_gate
  } else {
    set relation other_gate
  }
  lassign [dict get $scan_pairs $relation] ends buffers
  dict set scan_pairs $relation [list [incr ends] [incr buffers [llength $cells]]]
  lassign [centre $launch_inst] x0 y0
  lassign [centre $capture_inst] x1 y1
  lappend distances [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Count the added buffers of each repair family by the pin that drives
# their tree
puts "cell origin: tracing the repair trees"
set tree_counts [dict create]
set tree_totals [dict create]
set masters [dict create]
foreach inst [[block] getInsts] {
  set cell [$inst getName]
  if {![dict exists $class_of $cell] || ![is_added $cell] || ![is_buffer_or_inverter [$inst getMaster]]} {
    continue
  }
  set family [lindex [dict get $class_of $cell] 0]
  set input [$inst getFirstInput]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set root [root_of [$input getNet]]
  dict incr tree_totals $root
  if {$family in {placement design setup hold}} {
    dict set tree_counts $family $root [expr {[dict exists $tree_counts $family $root] ? [dict get $tree_counts $family $root] + 1 : 1}]
    set master [[$inst getMaster] getName]
    dict set masters $family $master [expr {[dict exists $masters $family $master] ? [dict get $masters $family $master] + 1 : 1}]
  }
}

proc root_net {root} {
  if {[regexp {^port (.*)$} $root -> port]} {
    return [[[block] findBTerm $port] getNet]
  }
  regexp {^(.*)/([^/]+)$} $root -> cell pin
  return [[[[block] findInst $cell] findITerm $pin] getNet]
}

proc root_cell {root} {
  if {[regexp {^port } $root]} {
    return "port"
  }
  regexp {^(.*)/([^/]+)$} $root -> cell pin
  return [[[[block] findInst $cell] getMaster] getName]
}

# Write the report
set report ""
proc say {line} {
  append ::report $line "\n"
}

say "Cells of $name by origin, from the stages [join $chain { -> }]"
say ""
say [format "%-60s %8s %8s %11s" class cells share "area (um2)"]
set order {synthesis scan ports ties spares placement design setup clock hold unclassified physical}
foreach family $order {
  set rows {}
  dict for {class family_of} $families {
    if {$family_of eq $family} {
      lappend rows $class
    }
  }
  foreach class [lsort $rows] {
    set count [dict get $counts $class]
    set share [expr {$family eq "physical" || $class eq "synthesized macros" ? "-" : [format "%.1f %%" [expr {100.0 * $count / $standard}]]}]
    say [format "%-60s %8d %8s %11.1f" $class $count $share [dict get $areas $class]]
  }
}
say [format "%-60s %8d" "placed standard cells (no macros, taps or fill)" $standard]
if {$unplaced > 0} {
  say "$unplaced cells are not placed and are left out"
}

say ""
say "Cells removed from one stage to the next"
for {set index 1} {$index < [llength $chain]} {incr index} {
  set before [lindex $chain [expr {$index - 1}]]
  set after [lindex $chain $index]
  set removed [dict create]
  dict for {cell master} [dict get $members $before] {
    if {![dict exists $members $after $cell]} {
      if {[regexp {^(rebuffer|remap|hold|load_slew|input|output|clkbuf_|scan_enable_tree_)} $cell -> prefix]} {
        dict incr removed "$prefix cells"
      } elseif {[dict exists $members $base $cell]} {
        dict incr removed "netlist cells"
      } else {
        dict incr removed "other cells"
      }
    }
  }
  set parts {}
  dict for {kind count} $removed {
    lappend parts "$count $kind"
  }
  say [format "  %-22s %s" "$before -> $after" [expr {$parts eq {} ? "none" : [join $parts {, }]}]]
}

say ""
say "Hold cells by run and by the pins they lead to"
dict for {class kinds} $hold_kinds {
  set parts {}
  dict for {kind count} $kinds {
    lappend parts "$count $kind"
  }
  say "  [format %-75s $class] [join $parts {, }]"
}
foreach note $hold_notes {
  say "  note: $note"
}

say ""
set labels {same_leaf "on one leaf clock net" same_gate "on different leaf nets under one clock gate or the ungated tree" other_gate "under different clock gates"}
set total_ends 0
dict for {relation pair} $scan_pairs {
  incr total_ends [lindex $pair 0]
}
say "Scan paths with hold cells: $total_ends capture registers"
dict for {relation pair} $scan_pairs {
  lassign $pair ends buffers
  say [format "  %6d registers, %6d hold cells: launch and capture %s" $ends $buffers [dict get $labels $relation]]
}
if {$distances ne {}} {
  set sorted [lsort -real $distances]
  set count [llength $sorted]
  say [format "  launch to capture distance: median %.1f um, 90th percentile %.1f um, largest %.1f um" \
    [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {int(0.9 * ($count - 1))}]] [lindex $sorted end]]
}

set top_count 15
set family_names {placement "repair in timing-driven placement" design "repair_design, every stage" setup "setup repair" hold "hold repair, every stage"}
dict for {family title} $family_names {
  if {![dict exists $tree_counts $family]} {
    continue
  }
  say ""
  say "Trees of $title, by the family's buffers on each"
  set sizes [dict create]
  dict for {root count} [dict get $tree_counts $family] {
    set bucket [expr {$count == 1 ? "1" : $count <= 3 ? "2 to 3" : $count <= 15 ? "4 to 15" : "16 or more"}]
    lassign [expr {[dict exists $sizes $bucket] ? [dict get $sizes $bucket] : {0 0}}] trees buffers
    dict set sizes $bucket [list [incr trees] [incr buffers $count]]
  }
  foreach bucket {1 "2 to 3" "4 to 15" "16 or more"} {
    if {[dict exists $sizes $bucket]} {
      lassign [dict get $sizes $bucket] trees buffers
      say [format "  %-11s buffers: %6d trees, %6d buffers" $bucket $trees $buffers]
    }
  }
  set mix {}
  foreach {master count} [lrange [lsort -integer -decreasing -stride 2 -index 1 [dict get $masters $family]] 0 15] {
    lappend mix "$count $master"
  }
  say "  cells: [join $mix {, }]"
  say ""
  say "Top $top_count nets of $title"
  say [format "  %5s %5s %5s  %-48s %-24s %s" family added leaves "driver pin" "driver cell" "net in $base, its pins and leaf pins"]
  set ranked [lsort -integer -decreasing -stride 2 -index 1 [dict get $tree_counts $family]]
  foreach {root count} [lrange $ranked 0 [expr {2 * $top_count - 1}]] {
    set before "- (driver made after $base)"
    if {[dict exists $base_pins $root]} {
      lassign [dict get $base_pins $root] net pins leaves
      set before [format "%s %d %d" $net $pins $leaves]
    }
    set net [root_net $root]
    say [format "  %5d %5d %5d  %-48s %-24s %s" $count [dict get $tree_totals $root] \
      [llength [end_pins $net]] $root [root_cell $root] $before]
  }
}

if {$unclassified ne {}} {
  say ""
  say "Unclassified cells (first 20 of [llength $unclassified])"
  foreach entry [lrange $unclassified 0 19] {
    say "  $entry"
  }
}

puts -nonewline $report
set channel [open $report_dir/${name}_cell_origin.txt w]
puts -nonewline $channel $report
close $channel

check_result "cell_origin $name" [expr {[llength $unclassified] > $unclassified_limit}] \
  "[llength $unclassified] of $standard placed standard cells unclassified (limit $unclassified_limit)"
