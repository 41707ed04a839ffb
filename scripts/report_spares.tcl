# Spare cells against their placement

source [file join [file dirname [info script]] report_setup.tcl]
set name [load_report_design 0]

# Read the spares as placement put them
set list_file $build_dir/reports/4_place_spares.txt
if {[info exists ::env(SPARE_LIST)]} {
  set list_file $::env(SPARE_LIST)
}
if {![file exists $list_file]} {
  check_result "spares $name" 1 "no spare list $list_file"
}
set used_allowed [expr {[info exists ::env(SPARES_USED_ALLOWED)] && $::env(SPARES_USED_ALLOWED)}]
set planned [dict create]
set group_region [dict create]
set group_cells [dict create]
set channel [open $list_file r]
foreach line [split [read $channel] "\n"] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 7} {
    check_result "spares $name" 1 "unread line of [file tail $list_file]: $line"
  }
  lassign $line group region inst_name master x y orient
  dict set planned $inst_name [list $group $master $x $y $orient]
  dict set group_region $group $region
  dict lappend group_cells $group $inst_name
}
close $channel
if {[dict size $planned] == 0} {
  check_result "spares $name" 1 "[file tail $list_file] lists no spare"
}

# Pins on the clock trees
set clock_net_names [dict create]
dict for {net role} [clock_nets {clk pclk}] {
  dict set clock_net_names [$net getName] 1
}

# Compare each spare with its plan, and tell whether it is used
set changed {}
set used {}
set used_cells [dict create]
dict for {inst_name plan} $planned {
  lassign $plan group master x y orient
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    lappend changed "$inst_name removed"
    continue
  }
  set location [$inst getLocation]
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed "$inst_name is a [[$inst getMaster] getName], planned $master"
  }
  if {abs([um [lindex $location 0]] - $x) > 0.0005 || abs([um [lindex $location 1]] - $y) > 0.0005
      || [$inst getOrient] ne $orient} {
    lappend changed [format "%s at %.3f %.3f %s, planned %.3f %.3f %s" $inst_name \
      [um [lindex $location 0]] [um [lindex $location 1]] [$inst getOrient] $x $y $orient]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend changed "$inst_name is [$inst getPlacementStatus], not fixed"
  }
  set high_net ${group}_high
  set low_net ${group}_low
  set is_used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$net_name ne "" && [dict exists $clock_net_names $net_name]} {
      lappend changed "$inst_name/[[$iterm getMTerm] getName] is on clock net $net_name"
    }
    if {[regexp {_tie_(high|low)$} $inst_name -> value]} {
      if {$net_name ne "${group}_$value"} {
        lappend changed "$inst_name drives '$net_name', not ${group}_$value"
      }
    } elseif {[$iterm isInputSignal] && $net_name ni [list $high_net $low_net]} {
      set is_used 1
    } elseif {[$iterm isOutputSignal] && $net_name ne ""} {
      set is_used 1
    }
  }
  if {$is_used} {
    lappend used $inst_name
    dict set used_cells $inst_name 1
  }
}

# Any other cell of a spare's name was added after placement
foreach inst [[block] getInsts] {
  if {[regexp {^spare_[0-9]+_} [$inst getName]] && ![dict exists $planned [$inst getName]]} {
    lappend changed "[$inst getName] is not in the plan"
  }
}

# Write the table of groups
set table [format "%-9s %-11s %8s %8s  %s\n" group region x_um y_um "cells (* used)"]
foreach group [lsort [dict keys $group_cells]] {
  set cells [dict get $group_cells $group]
  set x "-"
  set y "-"
  foreach cell $cells {
    set inst [[block] findInst $cell]
    if {$inst ne "NULL" && ($x eq "-" || [um [lindex [$inst getLocation] 0]] < $x)} {
      set x [format %.2f [um [lindex [$inst getLocation] 0]]]
      set y [format %.2f [um [lindex [$inst getLocation] 1]]]
    }
  }
  set kinds {}
  foreach cell $cells {
    set kind [string range $cell [string length $group]+1 end]
    if {[dict exists $used_cells $cell]} {
      append kind *
    }
    lappend kinds $kind
  }
  append table [format "%-9s %-11s %8s %8s  %s\n" $group [dict get $group_region $group] $x $y [join $kinds]]
}
set channel [open $report_dir/${name}_spare_groups.txt w]
puts -nonewline $channel $table
foreach line $changed {
  puts $channel "changed: $line"
}
foreach cell $used {
  puts $channel "used: $cell"
}
close $channel
puts -nonewline $table
foreach line $changed {
  puts "changed: $line"
}

set failed [expr {[llength $changed] > 0 || (!$used_allowed && [llength $used] > 0)}]
check_result "spares $name" $failed [format "%d groups, %d cells, %d used%s, %d changed" \
  [dict size $group_cells] [dict size $planned] [llength $used] \
  [expr {$used_allowed ? "" : " (none may be)"}] [llength $changed]]
