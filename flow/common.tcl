# Stage set-up

set flow_dir [file dirname [file normalize [info script]]]
set top $::env(DESIGN_TOP)
set build_dir $::env(FLOW_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/config/design.tcl

# Settings of the layout being built
if {![info exists ::env(LAYOUT_SETTINGS)] || ![file exists $::env(LAYOUT_SETTINGS)]} {
  error "LAYOUT_SETTINGS names no layout settings file"
}
source $::env(LAYOUT_SETTINGS)

# Pin the thread count
set_thread_count [expr {min($::env(FLOW_THREADS), 8)}]

proc read_layout_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc read_timing_views {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# Constraints and wire values. The SDC asks for clock_tree_built to choose
# between ideal clocks and port delays counted from the built tree.
proc read_constraints {clock_tree_built {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  set ::clock_tree_built $clock_tree_built
  read_sdc $sdc
  source $::env(RC_TCL)
  foreach {layer resistance} $::grid_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_dont_use $::dont_use_cells
  if {$clock_tree_built} {
    set_dont_use $::hold_dont_use
  }
}

# Wire parasitics of a routed layout, for each corner loaded. A SPEF from
# the open extractor, which sign-off runs too, is read where one is given.
# Without it the router extracts, and reads about 8% more wire capacitance.
proc read_routed_parasitics {corners spef} {
  if {$spef eq ""} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    puts "parasitics: the router's extraction"
    return
  }
  if {![file exists $spef]} {
    error "no parasitics file $spef"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }

  # Stop on a file of another layout, which leaves nets partly annotated
  tee -variable annotation -quiet {report_parasitic_annotation}
  if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
    error "the parasitic annotation of [file tail $spef] could not be read"
  }
  if {$partial > 0} {
    error "[file tail $spef] leaves $partial drivers partly annotated, so it is not of this layout"
  }
  puts "parasitics: [file tail $spef] at [join $corners { and }]"
}

proc load_stage {name {clock_tree_built 0}} {
  read_timing_views
  read_db $::build_dir/$name.odb
  read_constraints $clock_tree_built
}

# Write the DEF first and move the database in last, so that a stage that
# stops half way leaves no database that make would take as done.
proc save_stage {name} {
  write_verilog $::build_dir/$name.v
  write_def $::build_dir/$name.def
  write_db $::build_dir/$name.tmp.odb
  file rename -force $::build_dir/$name.tmp.odb $::build_dir/$name.odb
  puts "saved $name"
}

proc block {} {
  return [ord::get_db_block]
}

proc um {dbu} {
  return [expr {double($dbu) / [[block] getDefUnits]}]
}

proc dbu {microns} {
  return [expr {int(round($microns * [[block] getDefUnits]))}]
}

proc macro_insts {} {
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Routing layers and global routing capacity, set afresh in every session
proc set_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_trunk_layers
  set_global_routing_layer_adjustment $::signal_layers $::layer_adjustment
}

# Give every trunk net the trunk rule, made once a database
proc apply_trunk_rule {ports} {
  if {[[block] findNonDefaultRule $::trunk_rule] eq "NULL"} {
    create_ndr -name $::trunk_rule -width $::trunk_width -spacing $::trunk_spacing
  }
  set rule [[block] findNonDefaultRule $::trunk_rule]
  set trunks 0
  dict for {net role} [clock_nets $ports] {
    if {$role eq "trunk"} {
      $net setNonDefaultRule $rule
      incr trunks
    }
  }
  puts "trunk rule: $trunks nets on $::trunk_rule"
}

# Route the clock trunk nets that have no wires yet on their own, on the
# trunk layers alone, while every other net waits as a special net. Among
# the other nets the router leaves M5 and M6 for M7 on long trunk runs.
# With the layers below closed too, a trunk reaches each pin by a via
# stack, where the router would otherwise run up to 3 um of M4 to it.
proc route_trunks_first {trunk_nets} {
  set trunks [dict create]
  foreach name $trunk_nets {
    dict set trunks $name 1
  }
  set waiting {}
  set unrouted 0
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[dict exists $trunks [$net getName]]} {
      if {[$net getWire] eq "NULL"} {
        incr unrouted
      }
    } else {
      $net setSpecial
      lappend waiting $net
    }
  }
  if {$unrouted > 0} {
    route_trunk_layers
  }

  # Route again without the trunk rule the nets that still dropped below
  # the trunk layers to pass an obstacle, where the doubled spacing left
  # no room on M5 or M6
  set rerouted {}
  foreach name $trunk_nets {
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL" && [trunk_jogs $net] > 0} {
      odb::dbWire_destroy [$net getWire]
      $net setNonDefaultRule NULL
      lappend rerouted $name
    }
  }
  if {$rerouted ne {}} {
    puts "trunks first: [llength $rerouted] nets again without the trunk rule: $rerouted"
    route_trunk_layers
  }

  foreach net $waiting {
    $net clearSpecial
  }
  puts "trunks first: $unrouted trunk nets routed alone"
}

proc route_trunk_layers {} {
  detailed_route -bottom_routing_layer [lindex [split $::clock_trunk_layers -] 0] \
    -top_routing_layer [lindex [split $::clock_trunk_layers -] end]
}

# Detailed routing of all nets can rip up a trunk and route it again off
# its layers, after the trunks were routed alone. Take such trunks off,
# route them alone once more and let the router mend what that moved.
proc mend_trunk_jogs {trunk_nets route_args} {
  for {set round 0} {$round < 2} {incr round} {
    set jogged {}
    foreach name $trunk_nets {
      set net [[block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && [trunk_jogs $net] > 0} {
        odb::dbWire_destroy [$net getWire]
        lappend jogged $name
      }
    }
    if {$jogged eq {}} {
      return
    }
    puts "trunk jogs: [llength $jogged] nets routed alone again: $jogged"
    route_trunks_first $trunk_nets
    detailed_route {*}$route_args
  }
}

# Count a trunk net's wires above the trunk layers, and those below them
# that are longer than a jog between two vias (0.5 um) and are no stub of
# up to 1.5 um near one of its pins
proc trunk_jogs {net} {
  set bottom [[[ord::get_db_tech] findLayer [lindex [split $::clock_trunk_layers -] 0]] getRoutingLevel]
  set top [[[ord::get_db_tech] findLayer [lindex [split $::clock_trunk_layers -] end]] getRoutingLevel]
  set reach [dbu 0.5]
  set stub [dbu 1.5]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  set jogs 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $top} {
      incr jogs
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] >= $bottom} {
      continue
    }
    if {max([$shape getDX], [$shape getDY]) <= $reach} {
      continue
    }
    if {max([$shape getDX], [$shape getDY]) > $stub} {
      incr jogs
      continue
    }
    set near 0
    foreach box $pins {
      if {[$shape xMax] >= [$box xMin] - $reach && [$shape xMin] <= [$box xMax] + $reach &&
          [$shape yMax] >= [$box yMin] - $reach && [$shape yMin] <= [$box yMax] + $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      incr jogs
    }
  }
  return $jogs
}

# Stop on what the CI flow must not let through: an unconstrained
# endpoint, an illegal placement or a supply pin on no net
proc check_stage {name} {
  tee -variable setup -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}
  set channel [open $::report_dir/${name}_check_setup.rpt w]
  puts $channel $setup
  close $channel

  # An input port that drives nothing has no path to time: note it and go on
  set untimed 0
  set unused {}
  foreach line [split $setup "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      set bterm [[block] findBTerm $pin]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
          && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        lappend unused $pin
      } else {
        incr untimed
      }
    } elseif {[regexp -nocase {unclocked|no clock} $line]} {
      incr untimed
    }
  }
  if {$unused ne {}} {
    puts "$name: note: [llength $unused] input ports drive nothing and have no path to time: [lrange $unused 0 3] ..."
  }
  if {$untimed > 0} {
    error "$name: the constraints leave $untimed endpoints or registers untimed, listed in $::report_dir/${name}_check_setup.rpt"
  }
  check_placement -verbose -report_file_name $::report_dir/${name}_placement.rpt
  set open 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$name: $open supply pins are on no net"
  }
  puts "$name: constraints, placement and supplies checked"
}

# Run report commands, each printed to the log and appended to one file
proc report_into {file commands} {
  file delete -force $file
  foreach command $commands {
    tee -append -file $file $command
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Clock nets from the clock ports through buffers, inverters and clock
# gates, each marked leaf when it reaches a register or macro clock pin and
# trunk otherwise
proc clock_nets {ports} {
  set nets [dict create]
  set queue {}
  foreach port $ports {
    set net [[[block] findBTerm $port] getNet]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }
  while {$queue ne {}} {
    set queue [lassign $queue net]
    if {[dict exists $nets $net]} {
      continue
    }
    set role trunk
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] && ![regexp {^ICG} [$master getName]]} {
        set role leaf
      } elseif {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
    dict set nets $net $role
  }
  return $nets
}

# Repair hold under each fresh mode's constraints, then under the flow's
# own, which carry the aging derate and leave the scan pins free
proc repair_hold {margin} {
  foreach sdc [concat $::env(FRESH_SDCS) [list $::env(FLOW_SDC)]] {
    read_constraints 1 $sdc
    puts "hold repair under [file tail $sdc]"
    repair_timing -hold -hold_margin $margin
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return "NULL"
}

proc is_buffer_or_inverter {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Follow a register's clock back to its port through clock gates,
# buffers and inverters
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[regexp {^ICG} [$master getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_buffer_or_inverter $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "the clock of [$inst getName] passes [$cell getName], a [$master getName]"
    }
  }
  error "the clock of [$inst getName] could not be followed to a port"
}

# Source a step of the tool set-up from the folder that FLOW_HOOKS names,
# where it gives one
# Repair the setup misses that sizing left, with the options that the
# router's set-up gives
proc repair_setup_misses {margin} {
  if {[worst_slack -max] >= $margin} {
    return
  }
  set ::setup_repair_options {}
  run_hook setup_repair_options
  repair_timing -setup -setup_margin $margin {*}$::setup_repair_options
}

proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    puts "hook $name"
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}
