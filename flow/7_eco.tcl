# Timing and slew ECO

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/config/place.tcl
source $flow_dir/config/cts.tcl
source $flow_dir/config/route.tcl
source $flow_dir/config/eco.tcl

# Load the routed layout with the parasitics that sign-off extracts, ahead
# of the constraints, whose port delays follow the clock tree
read_timing_views
read_db $build_dir/6_final.odb
read_routed_parasitics {slow fast} $build_dir/6_final.spef
read_constraints 1
set_layers

# Hold the trunk nets to their layers
set clock_trunk_nets {}
dict for {net role} [clock_nets $clock_ports] {
  if {$role eq "trunk"} {
    lappend clock_trunk_nets [$net getName]
  }
}
run_hook route_layers

# Note each cell's master and place, and each net's pins
proc cell_state {inst} {
  set location [$inst getLocation]
  return [list [[$inst getMaster] getName] {*}$location [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc timing_summary {label} {
  tee -variable setup -quiet {report_worst_slack -max -digits 1}
  tee -variable total -quiet {report_tns -max -digits 1}
  tee -variable hold -quiet {report_worst_slack -min -digits 1}
  puts "$label: setup [string trim $setup], [string trim $total], hold [string trim $hold]"
}

remove_fillers
set cells_before [dict create]
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
puts "ECO start: [dict size $cells_before] cells, [dict size $nets_before] nets"

# Size the clock root for the port registers' clock arrival, which the SoC
# balances its tree to. The root size moves every register's arrival alike,
# so skew and internal paths stay as they are.
if {$eco_clock_root_master ne ""} {
  set loads [[[[block] findBTerm clk] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "clk drives [llength $loads] pins, where one root buffer was expected"
  }
  set root [[lindex $loads 0] getInst]
  set before [[$root getMaster] getName]
  $root swapMaster [[ord::get_db] findMaster $eco_clock_root_master]
  puts "clock root: [$root getName] from $before to $eco_clock_root_master"
}

# Time the routed wires
global_route -start_incremental
set_max_transition $eco_data_slew [current_design]
set_max_transition -clock_path $eco_clock_slew [all_clocks]
timing_summary "routed, flow constraints"

# Size up the drivers of clock nets whose sinks miss the clock limit
set clock_target [expr {$eco_clock_slew * (100 - $eco_clock_slew_margin) / 100.0}]
set clock_drivers [dict create]
tee -variable slews -quiet {report_check_types -max_slew -violators -digits 1}
foreach line [split $slews "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+} $line -> pin limit slew]
      && $limit <= $eco_clock_slew && $slew > $clock_target} {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver ne ""} {
      dict set clock_drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
}
foreach name [dict keys $clock_drivers] {
  set master [get_property [get_cells $name] ref_name]
  set step [lsearch -exact $eco_clock_ladder $master]
  if {$step < 0 || $step == [llength $eco_clock_ladder] - 1} {
    puts "clock driver $name, a $master, has no larger size on the ladder"
    continue
  }
  set larger [lindex $eco_clock_ladder [expr {$step + 1}]]
  replace_cell $name $larger
  puts "clock driver $name: $master to $larger"
}

# Give a repeater of their own to the far macro clock buffers of each clock
# net whose sinks still miss the limit, since a larger driver cannot mend a
# long net. The clock tree stage hangs them on tree buffers up to 75 um
# away. Tree buffers and sinks within eco_clock_reach of the driver stay on
# it, so that the registers' latency holds.
set long_nets [dict create]
tee -variable slews -quiet {report_check_types -max_slew -violators -digits 1}
foreach line [split $slews "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+} $line -> pin limit slew]
      && $limit <= $eco_clock_slew && $slew > $clock_target} {
    dict set long_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
  }
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Take also every net with a macro clock buffer beyond eco_clock_far_reach,
# whatever its slew now reads, since a larger driver moves the net's pin
# and its new route can add more slew than the margin holds
foreach inst [[block] getInsts] {
  if {![string match $eco_clock_far_pattern [$inst getName]]} {
    continue
  }
  set input [$inst getFirstInput]
  set net [$input getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [pin_centre $iterm] driver_x driver_y
      lassign [pin_centre $input] pin_x pin_y
      if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) > $eco_clock_far_reach} {
        dict set long_nets [$net getName] 1
      }
    }
  }
}
set repeaters 0
set repeater_feeds {}
foreach name [dict keys $long_nets] {
  set net [[block] findNet [string map {\\ {}} $name]]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_centre $iterm]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [pin_centre $iterm] pin_x pin_y
    if {[string match $eco_clock_far_pattern [[$iterm getInst] getName]]
        && abs($pin_x - [lindex $driver 0]) + abs($pin_y - [lindex $driver 1]) > $eco_clock_reach} {
      lappend far [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin_x $pin_y]
    }
  }
  if {$far eq {}} {
    puts "clock net $name misses the limit with no macro clock buffer beyond $eco_clock_reach um"
    continue
  }

  # Group the far buffers that lie within eco_clock_group_span of each other
  # in x and in y, and give each group a repeater of its own. One repeater
  # for the five buffers of three macros in two columns left 74.7 ps at the
  # farthest (run 13).
  set groups {}
  foreach entry [lsort -real -index 2 [lsort -real -index 1 $far]] {
    lassign $entry pin pin_x pin_y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex [lindex $groups $index] 0] first first_x first_y
      if {abs($pin_x - $first_x) <= $eco_clock_group_span && abs($pin_y - $first_y) <= $eco_clock_group_span} {
        lset groups $index [concat [lindex $groups $index] [list $entry]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $entry]
    }
  }

  # Feed each group from a repeater in parallel with the driver, on the
  # driver's own input net, half way from the driver to the buffers. In
  # series behind the driver the repeater clocked the macros one stage late
  # (80.6 ps of skew in a trial), and beside the driver it left 66 ps at the
  # far buffers.
  set driver_inst ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_inst [$iterm getInst]
    }
  }
  set feed [[$driver_inst getFirstInput] getNet]
  foreach group $groups {
    set far_x 0.0
    set far_y 0.0
    set pins {}
    foreach entry $group {
      lassign $entry pin pin_x pin_y
      set far_x [expr {$far_x + $pin_x}]
      set far_y [expr {$far_y + $pin_y}]
      lappend pins $pin
    }
    set repeater [odb::dbInst_create [block] [[ord::get_db] findMaster $eco_clock_repeater] \
      eco_clock_repeater_$repeaters]
    set branch [odb::dbNet_create [block] eco_clock_net_$repeaters]
    $branch setSigType CLOCK
    set x [expr {([lindex $driver 0] + $far_x / [llength $group]) / 2.0}]
    set y [expr {([lindex $driver 1] + $far_y / [llength $group]) / 2.0}]
    $repeater setLocation [dbu $x] [dbu $y]
    $repeater setPlacementStatus PLACED
    [$repeater getFirstInput] connect $feed
    [$repeater getFirstOutput] connect $branch
    foreach pin $pins {
      set iterm [[block] findITerm $pin]
      $iterm disconnect
      $iterm connect $branch
    }
    puts [format "clock repeater %d beside %s on %s at %.1f %.1f, before %s" $repeaters \
      [$driver_inst getName] [$feed getName] $x $y $pins]
    lappend repeater_feeds [$feed getName]
    incr repeaters
  }
}

# A repeater loads its driver's input net. Size up the driver of each such
# net whose sinks now miss the clock limit: the derivative's first repeater
# left 71.2 ps at its own input (run 21).
foreach name [lsort -unique $repeater_feeds] {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= $clock_target} {
    puts [format "clock feed %s: %.1f ps at its sinks, within %.1f ps" $name $worst $clock_target]
    continue
  }
  set driver [get_cells -of_objects [lindex [get_pins -of_objects [get_nets $name] -filter "direction == output"] 0]]
  set master [get_property $driver ref_name]
  set step [lsearch -exact $eco_clock_ladder $master]
  if {$step < 0 || $step == [llength $eco_clock_ladder] - 1} {
    puts [format "clock feed %s: %.1f ps, and its driver, a %s, has no larger size on the ladder" $name $worst $master]
    continue
  }
  set larger [lindex $eco_clock_ladder [expr {$step + 1}]]
  replace_cell [get_full_name $driver] $larger
  puts [format "clock feed %s: %.1f ps, driver %s from %s to %s" $name $worst [get_full_name $driver] $master $larger]
}

# Hold the new trunk nets to their layers and rule too
if {$repeaters > 0} {
  set clock_trunk_nets {}
  dict for {net role} [clock_nets $clock_ports] {
    if {$role eq "trunk"} {
      lappend clock_trunk_nets [$net getName]
    }
  }
  run_hook route_layers
  apply_trunk_rule $clock_ports
}

# Repair slews and loads on the data nets
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
timing_summary "after repair_design"

# Repair hold at the fast corner, fresh and aged. The flow's constraints
# go first, because they leave scan_en free and no later file does.
set ::env(TIMING_ROLE) fast
read_constraints 1
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again
foreach sdc [concat $::env(FRESH_SDCS) $::env(AGED_SDC)] {
  read_constraints 1 $sdc
  repair_timing -hold -hold_margin $eco_mode_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
  timing_summary "hold under [file tail $sdc], fast role"
}

# Repair setup at the slow aged corner
set ::env(TIMING_ROLE) slow
read_constraints 1 $::env(AGED_SDC)
set_max_transition $eco_data_slew [current_design]
set_max_transition -clock_path $eco_clock_slew [all_clocks]
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
timing_summary "setup under [file tail $::env(AGED_SDC)], slow role"

# Check hold again under the aged constraints at the fast role
set ::env(TIMING_ROLE) fast
read_constraints 1 $::env(AGED_SDC)
repair_timing -hold -hold_margin $eco_mode_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
timing_summary "hold under [file tail $::env(AGED_SDC)], fast role"

# Repair the slews of the nets that hold buffers lengthened
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

# Size up the drivers of the data nets and output ports that stay over the
# transition target, at the slow corner, or give the largest size the SLVT
# twin. The timer names a port by the port alone, which the sizing skipped
# until the derivative put 95.4 ps on an output (runs/21). This
# adds no cell, where a buffer in full rows was moved away from its driver
# and left a string of buffers behind it. Scan flops may take a larger scan
# flop here, as in placement.
proc larger_twin {name} {
  if {![regexp {^([A-Za-z0-9]+?)(x[p0-9]+f?)_ASAP7_75t_([A-Z]+)$} $name -> family drive vt]} {
    return ""
  }
  set own [lindex [get_lib_cells */$name] 0]
  set twins {}
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set twin [get_name $cell]
    set barred 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $twin] && $family ne "SDFH"} {
        set barred 1
      }
    }
    if {!$barred && $twin ne $name && [sta::equiv_cells $own $cell]
        && [get_property $cell area] > [get_property $own area]} {
      lappend twins [list $twin [get_property $cell area]]
    }
  }
  if {$twins ne {}} {
    return [lindex [lsort -unique -real -index 1 $twins] 0 0]
  }
  if {$vt ne "SL" && [get_lib_cells -quiet */${family}${drive}_ASAP7_75t_SL] ne ""} {
    return ${family}${drive}_ASAP7_75t_SL
  }
  return ""
}
# Judge the slews with scan_en free. The function constraints read above
# hold it at 0, and their case analysis stays in force when another file is
# read, so the timer gave the scan enable tree no transition, and a leaf of
# 93.7 ps at a clock gate's SE pin went unseen (run 18).
set ::env(TIMING_ROLE) slow
read_constraints 1
unset_case_analysis [get_ports scan_en]
set_max_transition $eco_data_slew_target [current_design]
set_max_transition -clock_path $eco_clock_slew [all_clocks]
for {set round 0} {$round < $eco_sizing_rounds} {incr round} {
  set drivers [dict create]
  tee -variable slews -quiet {report_check_types -max_slew -violators -digits 1}
  foreach line [split $slews "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+} $line -> pin limit slew] && $limit > $eco_clock_slew} {
      set load [get_pins -quiet $pin]
      if {$load eq ""} {
        set load [get_ports -quiet $pin]
      }
      if {$load eq ""} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
      if {$driver ne ""} {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  set sized 0
  foreach name [dict keys $drivers] {
    set inst [[block] findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set twin [larger_twin $master]
    if {$twin eq ""} {
      puts "transition target: $name, a $master, has no larger twin"
      continue
    }
    replace_cell $name $twin
    puts "transition target: $name from $master to $twin"
    incr sized
  }
  puts "transition target: round $round sized $sized drivers of [dict size $drivers] over $eco_data_slew_target ps"
  if {$sized == 0} {
    break
  }
}
set_max_transition $eco_data_slew [current_design]

# Repair hold once more under each mode at the fast role. A larger flop
# loads its clock leaf, so the registers on that leaf capture later and
# their short paths lose hold: 9.1 ps fell to 5.1 ps on a scan hop of the
# derivative after the sizing (run 21).
set ::env(TIMING_ROLE) fast
foreach sdc [concat $::env(FRESH_SDCS) $::env(AGED_SDC)] {
  read_constraints 1 $sdc
  repair_timing -hold -hold_margin $eco_mode_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
  timing_summary "hold after the sizing under [file tail $sdc], fast role"
}

# Return to the constraints of the sizing, which the routing below starts
# from: the global router weighs nets by the timing in force
set ::env(TIMING_ROLE) slow
read_constraints 1
unset_case_analysis [get_ports scan_en]
set_max_transition -clock_path $eco_clock_slew [all_clocks]
set_max_transition $eco_data_slew [current_design]

# Sort the cells into unchanged and new or resized
set changed {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {!([dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst])} {
    lappend changed $inst
  }
}
set removed 0
dict for {name state} $cells_before {
  if {[[block] findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO cells: [llength $changed] new or changed, $removed removed"

# Legalize the new and resized cells. The legalizer moves a legal cell only
# where a new one needs its site, so the unchanged cells stay free: locked,
# they left the new buffers no site near their drivers in full rows, and
# legalization strung them along the net (run 13).
foreach inst $changed {
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose -report_file_name $report_dir/7_eco_placement.rpt
global_connect

# Take the wires off every net whose pins changed or moved
set moved [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set redo [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$redo} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set redo 1
        break
      }
    }
  }
  if {$redo && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "ECO nets: $touched wires taken off for routing again"

# Route the touched nets again
global_route -end_incremental
proc route_eco {} {
  file delete -force $::report_dir/7_eco_drc.rpt
  route_trunks_first $::clock_trunk_nets
  set route_args [list -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
    -output_drc $::report_dir/7_eco_drc.rpt]
  if {[catch {detailed_route {*}$route_args
              mend_trunk_jogs $::clock_trunk_nets $route_args} message]} {
    puts "ECO route stopped: $message"
    set ::route_error $message
  } else {
    set ::route_error ""
  }
}
proc violation_nets {} {
  set nets {}
  if {![file exists $::report_dir/7_eco_drc.rpt]} {
    return $nets
  }
  set channel [open $::report_dir/7_eco_drc.rpt r]
  foreach name [regexp -all -inline {net:\S+} [read $channel]] {
    lappend nets [string range $name 4 end]
  }
  close $channel
  return [lsort -unique $nets]
}
# Count the violations in the router's report. A stop counts as one, and so
# does a report in a form that shows no violation type.
proc violation_count {} {
  if {$::route_error ne ""} {
    return [expr {max(1, [llength [violation_nets]])}]
  }
  if {![file exists $::report_dir/7_eco_drc.rpt]} {
    return 0
  }
  set channel [open $::report_dir/7_eco_drc.rpt r]
  set text [read $channel]
  close $channel
  set count [llength [regexp -all -inline -nocase {violation type} $text]]
  if {$count == 0 && [string trim $text] ne ""} {
    set count 1
  }
  return $count
}
route_eco

# Route the nets of any violation once more from their guides. A pin
# without an access point (DRT-1231) can stop the router on nets that the
# ECO never touched, and taking their wires off too clears it.
for {set round 0} {$round < $eco_route_retries && [violation_count] > 0} {incr round} {
  set redo [violation_nets]
  puts "ECO route: [violation_count] violations, routing [llength $redo] nets again"
  foreach name $redo {
    set net [[block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_eco
}
set violations [violation_count]
puts "ECO route: $violations violations"
if {$violations > 0} {
  error "7_eco: $violations routing violations left, listed in $report_dir/7_eco_drc.rpt"
}
check_antennas -report_file $report_dir/7_eco_antenna.rpt

# Time the new routes. The parasitics read at the start miss the new and
# rerouted nets, so the router extracts here, and the final reports read the
# open extractor's parasitics of 7_eco.
read_routed_parasitics {slow fast} ""
timing_summary "routed ECO, [file tail $::env(AGED_SDC)], fast role"
set ::env(TIMING_ROLE) slow
read_constraints 1 $::env(AGED_SDC)
timing_summary "routed ECO, [file tail $::env(AGED_SDC)], slow role"
read_constraints 1

# Repair the data slews that the new routes left over the limit, on the
# router's extraction of them, and route the nets that the repair changes.
# On the derivative the ECO's routes over a macro column left seven pins at
# up to 117.7 ps (run 21).
set ::env(TIMING_ROLE) slow
unset_case_analysis [get_ports scan_en]
set_max_transition -clock_path $eco_clock_slew [all_clocks]
set_max_transition $eco_data_slew [current_design]
set slow_data_pins 0
tee -variable slews -quiet {report_check_types -max_slew -violators -digits 1}
foreach line [split $slews "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+} $line -> pin limit slew] && $limit > $eco_clock_slew} {
    incr slow_data_pins
  }
}
if {$slow_data_pins > 0} {
  puts "routed ECO: $slow_data_pins data pins over $eco_data_slew ps, repaired on the routes"
  set cells_before [dict create]
  foreach inst [[block] getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
  set nets_before [dict create]
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

  # A driver that the repair could not mend, such as an OAI221xp5, which has
  # no larger twin, gets a buffer beside it, so that it drives a short stub
  # and the buffer drives the wire. In the run after the reset repair one
  # such gate drove 139 ps into the buffer that the repair had put at the
  # far end of its net.
  tee -variable slews -quiet {report_check_types -max_slew -violators -digits 1}
  set stub_nets [dict create]
  foreach line [split $slews "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+} $line -> pin limit slew] || $limit <= $eco_clock_slew} {
      continue
    }
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver ne ""} {
      dict set stub_nets [get_full_name $net] [get_full_name [get_cells -of_objects $driver]]
    }
  }
  dict for {name driver} $stub_nets {
    set inst [[block] findInst $driver]
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $eco_stub_buffer -net $name -location [list $x $y] -buffer_name stub
    puts "stub buffer beside $driver, a [[$inst getMaster] getName], on $name"
  }
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {!([dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst])
        && [$inst getPlacementStatus] ni {FIRM FIXED}} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  global_connect
  set touched 0
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set redo [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![dict exists $cells_before $inst_name] || [dict get $cells_before $inst_name] ne [cell_state [$iterm getInst]]} {
        set redo 1
      }
    }
    if {$redo && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "routed ECO: $touched wires taken off for routing again"
  global_route -end_incremental
  route_eco
  for {set round 0} {$round < $eco_route_retries && [violation_count] > 0} {incr round} {
    foreach name [violation_nets] {
      set net [[block] findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    route_eco
  }
  set violations [violation_count]
  puts "routed ECO, slew round: $violations violations"
  if {$violations > 0} {
    error "7_eco: $violations routing violations left after the slew repair, listed in $report_dir/7_eco_drc.rpt"
  }
  check_antennas -report_file $report_dir/7_eco_antenna.rpt
  read_routed_parasitics {slow fast} ""
  read_constraints 1 $::env(AGED_SDC)
  timing_summary "routed ECO after the slew repair, [file tail $::env(AGED_SDC)], slow role"
  read_constraints 1
}

# Fill the rows again
filler_placement $fill_cells
global_connect
check_stage 7_eco

report_into $report_dir/7_eco.rpt {
  report_design_area
  report_clock_skew
  {report_worst_slack -max}
  {report_tns -max}
  {report_worst_slack -min}
}
save_stage 7_eco
