# Metal-only functional ECO

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/config/place.tcl
source $flow_dir/config/cts.tcl
source $flow_dir/config/route.tcl
source $flow_dir/config/metal_eco.tcl

# Load the frozen layout with the parasitics that sign-off extracts
read_timing_views
read_db $eco_base_db
read_routed_parasitics {slow fast} $eco_base_spef
read_constraints 1
set_layers
set clock_trunk_nets {}
dict for {net role} [clock_nets $clock_ports] {
  if {$role eq "trunk"} {
    lappend clock_trunk_nets [$net getName]
  }
}
run_hook route_layers

# Note each cell's master and place, and each net's pins
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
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
proc wire_length {net} {
  if {[$net getWire] eq "NULL"} {
    return 0.0
  }
  return [um [[$net getWire] getLength]]
}
set cells_before [dict create]
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
set length_before 0.0
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
    set length_before [expr {$length_before + [wire_length $net]}]
  }
}
puts [format "ECO start: %d cells, %d nets, %.1f um of signal wire" \
  [dict size $cells_before] [dict size $nets_before] $length_before]
global_route -start_incremental

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal ECO: no cell $name"
  }
  return $inst
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

# Registers and ports that a pin's cell reaches forward through logic, by
# their names without the escapes that the database keeps
proc cone_registers {inst} {
  set found [dict create]
  set queue [list $inst]
  set seen [dict create]
  while {$queue ne {}} {
    set queue [lassign $queue cell]
    if {[dict exists $seen [$cell getName]]} {
      continue
    }
    dict set seen [$cell getName] 1
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach bterm [[$output getNet] getBTerms] {
        dict set found "port [$bterm getName]" 1
      }
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isSequential] || [[$load getMaster] isBlock]} {
          dict set found [string map {\\ {}} [$load getName]] 1
        } else {
          lappend queue $load
        }
      }
    }
  }
  return [dict keys $found]
}

# Follow a net back through buffers and inverters to the cell that makes it
proc source_cell {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] && ![is_inverter $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

set cut_log {}
proc move_pin {iterm net} {
  set old [$iterm getNet]
  lappend ::cut_log [format "cut: %s off %s, onto %s" [pin_name $iterm] [$old getName] [$net getName]]
  $iterm disconnect
  $iterm connect $net
}

# Take the write term out of the counters' clear decode. The write bit
# enters through a two-input OR with the strobe's complement, ~(strobe &
# write). Every reader of that OR whose cone reaches only the conflict
# counters moves to the strobe's complement itself, which drops the write
# term for them alone.
set write_register [find_inst $eco_write_register]
set write_net [[$write_register findITerm QN] getNet]
set write_gates {}
set queue [list $write_net]
while {$queue ne {}} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend queue [[$inst getFirstOutput] getNet]
    } elseif {![[$inst getMaster] isSequential]} {
      lappend write_gates [list $inst $iterm]
    }
  }
}
set moved 0
foreach entry $write_gates {
  lassign $entry gate write_pin
  set counters 0
  set others 0
  foreach register [cone_registers $gate] {
    if {[regexp $eco_counter_pattern $register]} {
      incr counters
    } else {
      incr others
    }
  }
  if {$counters == 0} {
    puts "write term: [$gate getName] reaches no counter, kept"
    continue
  }
  if {![regexp {^OR2x} [[$gate getMaster] getName]]} {
    error "metal ECO: the write bit reaches the counters through [$gate getName], a [[$gate getMaster] getName], not an OR2"
  }
  set strobe_net ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $write_pin} {
      set strobe_net [$iterm getNet]
    }
  }
  set decode_net [[$gate getFirstOutput] getNet]
  puts "write term: [$gate getName] makes [$decode_net getName] from [$write_net getName] and [$strobe_net getName]"
  foreach iterm [$decode_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set counters 0
    set others {}
    foreach register [cone_registers [$iterm getInst]] {
      if {[regexp $eco_counter_pattern $register]} {
        incr counters
      } else {
        lappend others $register
      }
    }
    if {$counters > 0 && $others ne {}} {
      error "metal ECO: [pin_name $iterm] reaches the counters and [llength $others] other registers ([lindex $others 0])"
    }
    if {$counters > 0} {
      move_pin $iterm $strobe_net
      incr moved
    } else {
      puts "write term: [pin_name $iterm] reaches [llength $others] other registers, kept"
    }
  }
}
if {$moved == 0} {
  error "metal ECO: no reader of the write term reaches the counters"
}

# Nets of each bank: the low bit's next state, and the two inputs of the
# AND2 that keeps the low bit: the seen register's output, which is the
# complement of seen, and the complement of clear or reset. The low bit
# holds its value where both are high, so the AND2 makes ~(clear | reset)
# & ~seen.
proc fan_in {net depth} {
  set cells {}
  set queue [list [list $net 0]]
  set visited [dict create]
  while {$queue ne {}} {
    set queue [lassign $queue entry]
    lassign $entry current level
    set driver [net_driver $current]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $visited [$inst getName]] || [[$inst getMaster] isSequential]} {
      continue
    }
    dict set visited [$inst getName] 1
    lappend cells $inst
    if {$level < $depth} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [list [$iterm getNet] [expr {$level + 1}]]
        }
      }
    }
  }
  return $cells
}

set banks {}
set reset_net ""
for {set bank 0} {$bank < $eco_banks} {incr bank} {
  set low [find_inst [format $eco_low_bit $bank]]
  set seen_register [find_inst [format $eco_seen_register $bank]]
  set low_next [[$low findITerm D] getNet]
  set enable ""
  foreach cell [fan_in $low_next 3] {
    if {![regexp {^AND2x} [[$cell getMaster] getName]]} {
      continue
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [source_cell [$iterm getNet]] eq $seen_register} {
        set enable $cell
        set seen_net [$iterm getNet]
      }
    }
  }
  if {$enable eq ""} {
    error "metal ECO: bank $bank has no AND2 of its seen bit before [$low getName]"
  }
  set clear_n_net ""
  foreach iterm [$enable getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $seen_net} {
      set clear_n_net [$iterm getNet]
    }
  }

  # Where an inverter of an AO21 makes the complement of clear or reset,
  # the AO21's B input is the reset
  set driver [net_driver $clear_n_net]
  if {$driver ne "NULL" && [string match *dbITerm* $driver] && [is_inverter [$driver getInst]]} {
    set clear_driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    if {$clear_driver ne "NULL" && [string match *dbITerm* $clear_driver]
        && [regexp {^AO21x} [[[$clear_driver getInst] getMaster] getName]] && $reset_net eq ""} {
      set reset_net [[[$clear_driver getInst] findITerm B] getNet]
      puts "reset: [$reset_net getName], the B input of [[$clear_driver getInst] getName]"
    }
  }
  lappend banks [list $bank $low $low_next $seen_net $clear_n_net]
  puts [format "bank %d: low bit %s from %s, seen complement %s, clear or reset complement %s" $bank \
    [$low getName] [$low_next getName] [$seen_net getName] [$clear_n_net getName]]
}
if {$reset_net eq ""} {
  error "metal ECO: no bank shows its reset as the B input of an AO21"
}

# Centre of each spare group
proc spare_group_centres {} {
  set sums [dict create]
  foreach inst [[block] getInsts] {
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
      lassign [centre $inst] x y
      if {![dict exists $sums $group]} {
        dict set sums $group {0.0 0.0 0}
      }
      lassign [dict get $sums $group] sum_x sum_y count
      dict set sums $group [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    }
  }
  set centres [dict create]
  dict for {group sum} $sums {
    lassign $sum sum_x sum_y count
    dict set centres $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $centres
}

# A spare is free while its inputs are on its group's ties and its output
# is open
proc spare_is_free {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni [list ${group}_high ${group}_low])} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}
proc new_net {name} {
  set net [odb::dbNet_create [block] $name]
  if {$net eq "NULL"} {
    error "metal ECO: could not make net $name"
  }
  return $net
}
proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && $old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    lappend ::cut_log [format "tie: %s off %s, onto %s" [pin_name $iterm] [$old getName] [$net getName]]
    $iterm disconnect
  } else {
    lappend ::cut_log [format "tie: %s onto %s" [pin_name $iterm] [$net getName]]
  }
  $iterm connect $net
}

# Give each bank a slot of its own, so that the farthest slot is as near
# as can be, then the sum of the distances
proc assign_slots {distances banks free best_var {chosen {}} {worst 0.0} {total 0.0}} {
  upvar $best_var best
  if {$banks eq {}} {
    if {$best eq {} || $worst < [lindex $best 0] - 1e-6
        || (abs($worst - [lindex $best 0]) <= 1e-6 && $total < [lindex $best 1])} {
      set best [list $worst $total $chosen]
    }
    return
  }
  set banks [lassign $banks bank]
  foreach slot $free {
    set distance [dict get $distances $bank $slot]
    if {$distance > $::eco_spare_reach} {
      continue
    }
    set rest [lsearch -all -inline -not -exact $free $slot]
    assign_slots $distances $banks $rest best [concat $chosen [list $bank $slot]] \
      [expr {max($worst, $distance)}] [expr {$total + $distance}]
  }
}

# Choose the slots. A group holds two: the first builds a bank's low bit
# from its NOR4, NOR2 and small inverter, the second from its AOI22, large
# inverter, NAND4 and OAI22. A slot counts only with all its gates free. Its
# distance is the way from the old low bit's gate to the slot and on to the
# register, since that gate is weak and the register's input is the path
# that changes.
set centres [spare_group_centres]
set distances [dict create]
set free_slots {}
dict for {group place} $centres {
  foreach {slot kinds} [list first $eco_first_slot second $eco_second_slot] {
    set ready 1
    foreach kind $kinds {
      set inst [[block] findInst ${group}_$kind]
      if {$inst eq "NULL" || ![spare_is_free $inst $group]} {
        set ready 0
      }
    }
    if {!$ready} {
      continue
    }
    set near 0
    foreach entry $banks {
      lassign $entry bank low low_next
      lassign [centre $low] x y
      lassign [centre [[net_driver $low_next] getInst]] gate_x gate_y
      lassign $place group_x group_y
      set distance [expr {abs($group_x - $gate_x) + abs($group_y - $gate_y) + abs($group_x - $x) + abs($group_y - $y)}]
      dict set distances $bank $group:$slot $distance
      if {$distance <= $eco_spare_reach} {
        set near 1
      }
    }
    if {$near} {
      lappend free_slots $group:$slot
    }
  }
}
set best {}
set bank_numbers {}
foreach entry $banks {
  lappend bank_numbers [lindex $entry 0]
}
assign_slots $distances $bank_numbers $free_slots best
if {$best eq {}} {
  error "metal ECO: the banks' low bits find no spare slots of their own within $eco_spare_reach um ([llength $free_slots] slots near)"
}
set assignment [lindex $best 2]
puts [format "spare slots: %s, farthest %.1f um from the old gate to the register" $assignment [lindex $best 0]]

# Build each bank's new low bit, low = old low | restart, where restart =
# seen & (clear | reset) & ~reset is the event of a clearing cycle:
#   first slot:  restart = NOR4(~seen, ~(clear | reset), reset, 0),
#                low = INV(NOR2(old low, restart))
#   second slot: both = AOI22(~seen, 1, ~(clear | reset), 1), low =
#                OAI22(NAND4(old low, 1, 1, 1), 0, INV(both), reset)
# The second slot inverts the old low bit with its NAND4, whose input is
# the smallest load: the old gate is weak, and an INVx4 there read 154 ps.
set used_spares {}
foreach entry $banks {
  lassign $entry bank low low_next seen_n_net clear_n_net
  lassign [split [dict get $assignment $bank] :] chosen slot
  set distance [dict get $distances $bank $chosen:$slot]
  set kinds [expr {$slot eq "first" ? $eco_first_slot : $eco_second_slot}]
  set cells {}
  foreach kind $kinds {
    lappend cells [[block] findInst ${chosen}_$kind]
  }
  set tie_low [[block] findNet ${chosen}_low]
  set tie_high [[block] findNet ${chosen}_high]
  foreach object [concat $cells [list $tie_low $tie_high]] {
    $object setDoNotTouch 0
  }
  set low_new [new_net eco_count${bank}_low]
  if {$slot eq "first"} {
    lassign $cells wide_nor nor inverter
    set restart [new_net eco_count${bank}_restart]
    set low_n [new_net eco_count${bank}_low_n]
    spare_connect $wide_nor A $seen_n_net
    spare_connect $wide_nor B $clear_n_net
    spare_connect $wide_nor C $reset_net
    spare_connect $wide_nor D $tie_low
    spare_connect $wide_nor Y $restart
    spare_connect $nor A $low_next
    spare_connect $nor B $restart
    spare_connect $nor Y $low_n
    spare_connect $inverter A $low_n
    spare_connect $inverter Y $low_new
  } else {
    lassign $cells and_or inverter wide_nand or_and
    set both [new_net eco_count${bank}_seen_clear]
    set both_n [new_net eco_count${bank}_seen_clear_n]
    set old_n [new_net eco_count${bank}_old_n]
    spare_connect $and_or A1 $seen_n_net
    spare_connect $and_or A2 $tie_high
    spare_connect $and_or B1 $clear_n_net
    spare_connect $and_or B2 $tie_high
    spare_connect $and_or Y $both
    spare_connect $inverter A $both
    spare_connect $inverter Y $both_n
    spare_connect $wide_nand A $low_next
    spare_connect $wide_nand B $tie_high
    spare_connect $wide_nand C $tie_high
    spare_connect $wide_nand D $tie_high
    spare_connect $wide_nand Y $old_n
    spare_connect $or_and A1 $old_n
    spare_connect $or_and A2 $tie_low
    spare_connect $or_and B1 $both_n
    spare_connect $or_and B2 $reset_net
    spare_connect $or_and Y $low_new
  }
  move_pin [$low findITerm D] $low_new
  foreach object [concat $cells [list $tie_low $tie_high]] {
    $object setDoNotTouch 1
  }
  lappend used_spares {*}$cells
  puts [format "bank %d: %s slot of spare group %s, %.1f um from the old gate to %s" $bank $slot $chosen \
    $distance [$low getName]]
}

# Report each spare used, with its distance to every cell that it joins
foreach inst $used_spares {
  lassign [centre $inst] x y
  set joined {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [regexp {^spare_[0-9]+_(high|low)$} [$net getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      lassign [centre $cell] cx cy
      lappend joined [format "%s %.1f um" [$cell getName] [expr {abs($cx - $x) + abs($cy - $y)}]]
    }
  }
  puts [format "spare used: %s (%s) at %.2f %.2f joins %s" [$inst getName] [[$inst getMaster] getName] \
    $x $y [join [lsort -unique $joined] {, }]]
}
foreach line $cut_log {
  puts $line
}

# Hold every cell: the change adds, removes, moves and resizes nothing
set changed 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    puts "metal ECO: cell $name changed"
    incr changed
  }
}
if {$changed > 0 || [llength [[block] getInsts]] != [dict size $cells_before]} {
  error "metal ECO: $changed cells changed, [llength [[block] getInsts]] cells against [dict size $cells_before]"
}

# Take the wires off every net whose pins changed, and route those alone
set touched {}
foreach net [[block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO nets: [llength $touched] nets to route: [lsort $touched]"
global_route -end_incremental

proc route_eco {} {
  file delete -force $::report_dir/8_metal_eco_drc.rpt
  if {[catch {detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
                -output_drc $::report_dir/8_metal_eco_drc.rpt} message]} {
    puts "ECO route stopped: $message"
    set ::route_error $message
  } else {
    set ::route_error ""
  }
}
proc violation_nets {} {
  set nets {}
  if {![file exists $::report_dir/8_metal_eco_drc.rpt]} {
    return $nets
  }
  set channel [open $::report_dir/8_metal_eco_drc.rpt r]
  foreach name [regexp -all -inline {net:\S+} [read $channel]] {
    lappend nets [string range $name 4 end]
  }
  close $channel
  return [lsort -unique $nets]
}
proc violation_count {} {
  if {$::route_error ne ""} {
    return [expr {max(1, [llength [violation_nets]])}]
  }
  if {![file exists $::report_dir/8_metal_eco_drc.rpt]} {
    return 0
  }
  set channel [open $::report_dir/8_metal_eco_drc.rpt r]
  set text [read $channel]
  close $channel
  set count [llength [regexp -all -inline -nocase {violation type} $text]]
  if {$count == 0 && [string trim $text] ne ""} {
    set count 1
  }
  return $count
}
route_eco

# Route the nets of any violation once more from their guides
for {set round 0} {$round < $metal_eco_route_retries && [violation_count] > 0} {incr round} {
  set redo [violation_nets]
  puts "ECO route: [violation_count] violations, routing [llength $redo] nets again: $redo"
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
  error "8_metal_eco: $violations routing violations left, listed in $report_dir/8_metal_eco_drc.rpt"
}
set jogged 0
foreach name $clock_trunk_nets {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL" && [trunk_jogs $net] > 0} {
    incr jogged
  }
}
if {$jogged > 0} {
  error "8_metal_eco: $jogged clock trunk nets left their layers"
}
check_antennas -report_file $report_dir/8_metal_eco_antenna.rpt

# Report the wire that the change added and the nets it routed
set rerouted 0
set length_after 0.0
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    set length_after [expr {$length_after + [wire_length $net]}]
  }
}
foreach name [lsort $touched] {
  set net [[block] findNet $name]
  puts [format "routed: %s, %.1f um" $name [wire_length $net]]
}
puts [format "ECO wire: %.1f um of signal wire, %.1f um added" $length_after [expr {$length_after - $length_before}]]

# Time the change with the router's extraction, at both corners
proc timing_summary {label} {
  tee -variable setup -quiet {report_worst_slack -max -digits 1}
  tee -variable hold -quiet {report_worst_slack -min -digits 1}
  puts "$label: setup [string trim $setup], hold [string trim $hold]"
}
read_routed_parasitics {slow fast} ""
foreach role {slow fast} {
  set ::env(TIMING_ROLE) $role
  read_constraints 1 $::env(AGED_SDC)
  timing_summary "routed ECO, [file tail $::env(AGED_SDC)], $role role"
}
read_constraints 1
global_connect
check_stage 8_metal_eco
save_stage 8_metal_eco
