# Scan chain stitching by location

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

# Find the register that a synchronizer's first stage feeds: a register of
# the same synchronizer instance, reached through at most a few gates (the
# reset gating between the stages)
proc second_stage {first} {
  regexp {^(.*)first_stage} [$first getName] -> prefix
  set nets [list [list [[$first findITerm QN] getNet] 0]]
  while {$nets ne {}} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    if {$net eq "NULL" || $depth > 4} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || $inst eq $first} {
        continue
      }
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "D" && [string first $prefix [$inst getName]] == 0} {
          return $inst
        }
      } elseif {![$master isSequential] && ![$master isBlock]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return "NULL"
}

# Remove a net that drives nothing any more, with the buffers and ties
# that drove it, back through their inputs
proc prune {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver [$net getFirstDriverTerm]
  if {$driver ne "NULL" && [string match *dbITerm* $driver]} {
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB|INV|TIE)} [[$inst getMaster] getName]]} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      puts "scan: removed [$inst getName], a [[$inst getMaster] getName] that drove only a scan output"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      foreach input $inputs {
        prune $input
      }
    }
  }
}

# Order units down the west half of a stripe and up the east half, so that
# a chain starts and ends at the north edge
proc u_order {units} {
  set xs [lsort -real [lmap unit $units {lindex $unit 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $units {
    if {[lindex $unit 1] < $middle} {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  return [concat [lsort -real -decreasing -index 2 $west] [lsort -real -increasing -index 2 $east]]
}

# Find the clock gate, or the clock port, that a register hangs on
proc clock_gate_of {inst} {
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

# Order a stripe one clock gate after another, each gate's registers in a
# U of their own. Neighbours under different gates see the skew between the
# gates' subtrees, and hold repair pads about one cell into each such link.
proc gate_order {units} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [clock_gate_of [lindex $unit 0 0]] $unit
  }
  set ordered {}
  foreach gate [lsort [dict keys $groups]] {
    lappend ordered {*}[u_order [dict get $groups $gate]]
  }
  return $ordered
}

# Split a list of {item x y} in halves across its wider side until every
# part holds at most size items
proc bisect {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [bisect [lrange $sorted $half end] $size]]
}

# Drive the pins of a net through a tree of buffers, each at the centre of
# the pins it drives, from one root buffer at the port. Leaf buffers are of
# one master and the levels above of a stronger one, for their long nets.
# The buffers are held through the timing-driven placement, which would
# take the tree apart.
proc buffer_tree {net master root_master leaf_size branch_size prefix} {
  set level {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend level [list $iterm {*}[centre [$iterm getInst]]]
    }
  }
  set size $leaf_size
  set depth 0
  set buffers {}
  while {[llength $level] > $size} {
    set next {}
    set index 0
    foreach group [bisect $level $size] {
      set name "${prefix}_${depth}_${index}"
      set buffer [odb::dbInst_create [block] [expr {$depth == 0 ? $master : $root_master}] $name]
      set branch [odb::dbNet_create [block] "${name}_net"]
      set x [expr {([tcl::mathfunc::min {*}[lmap item $group {lindex $item 1}]] + [tcl::mathfunc::max {*}[lmap item $group {lindex $item 1}]]) / 2.0}]
      set y [expr {([tcl::mathfunc::min {*}[lmap item $group {lindex $item 2}]] + [tcl::mathfunc::max {*}[lmap item $group {lindex $item 2}]]) / 2.0}]
      $buffer setLocation [dbu $x] [dbu $y]
      $buffer setPlacementStatus PLACED
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm Y] connect $branch
      lappend buffers $buffer
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set level $next
    set size $branch_size
    incr depth
  }
  # Drive the top of the tree from one strong buffer at the port's pin
  set root [odb::dbInst_create [block] $root_master "${prefix}_root"]
  set trunk [odb::dbNet_create [block] "${prefix}_root_net"]
  set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  set box [$pin getBBox]
  set core [[block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  foreach item $level {
    set iterm [lindex $item 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $trunk
  }
  [$root getFirstInput] connect $net
  [$root getFirstOutput] connect $trunk
  lappend buffers $root
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
  return [list [llength $buffers] $depth]
}

# Sort every scan register by the clock port that drives it
set by_clock [dict create]
foreach inst [[block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set port [clock_port $inst]
    if {![dict exists $chain_clocks $port]} {
      error "[$inst getName] is clocked by '$port', which has no chains"
    }
    dict lappend by_clock $port $inst
  }
}

# Pair each synchronizer's first stage with its second stage
set partner [dict create]
set seconds [dict create]
foreach inst [[block] getInsts] {
  if {[regexp $sync_first_stage_pattern [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    set second [second_stage $inst]
    if {$second eq "NULL"} {
      error "synchronizer stage [$inst getName] feeds no register"
    }
    dict set partner $inst $second
    dict set seconds $second 1
  }
}
puts "scan: [dict size $partner] synchronizer first stages"

# Cut each clock's registers into stripes of equal count from west to east,
# and order each stripe
set chains [dict create]
dict for {port range} $chain_clocks {
  lassign $range first_chain last_chain
  if {![dict exists $by_clock $port]} {
    error "no scan register is clocked by $port"
  }
  set count [expr {$last_chain - $first_chain + 1}]
  set units {}
  set total 0
  foreach inst [dict get $by_clock $port] {
    if {[dict exists $seconds $inst]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $partner $inst]} {
      lappend members [dict get $partner $inst]
    }
    lappend units [list $members {*}[centre $inst]]
    incr total [llength $members]
  }
  set units [lsort -real -index 1 $units]
  set chain $first_chain
  set taken 0
  set stripe {}
  foreach unit $units {
    lappend stripe $unit
    incr taken [llength [lindex $unit 0]]
    if {$taken >= round(double($chain - $first_chain + 1) * $total / $count) && $chain < $last_chain} {
      dict set chains $chain [list $port $stripe]
      set stripe {}
      incr chain
    }
  }
  dict set chains $chain [list $port $stripe]
}

# Stitch each chain from scan_in[k] through its registers to scan_out[k]
set enable_net [[[block] findBTerm $scan_enable_port] getNet]
set listing [open $build_dir/$chain_file w]
puts $listing "# Scan chains in shift order. Every register drives the next one from QN, so a bit is inverted once per register."
dict for {chain entry} $chains {
  lassign $entry port stripe
  set ordered [gate_order $stripe]
  set flops {}
  foreach unit $ordered {
    lappend flops {*}[lindex $unit 0]
  }
  if {[dict exists $partner [lindex $flops end]]} {
    error "chain $chain would end on synchronizer stage [[lindex $flops end] getName]"
  }

  set in_name "$scan_in_port\[$chain\]"
  set in_port [[block] findBTerm $in_name]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create [block] $in_name]
    $in_port connect $previous
  }
  set index 0
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $flop QN "scan_chain${chain}_$index"]
    incr index
  }

  # Drive scan_out[k] from the last register in place of the tie, through a
  # buffer on a net of the port's own name. The register's output also
  # drives logic, and shared with the port it left the netlist an assign.
  # Placement frees the buffer for repair once synthesis buffers are gone.
  set out_name "$scan_out_port\[$chain\]"
  set out_port [[block] findBTerm $out_name]
  set tied [$out_port getNet]
  if {$tied ne "NULL"} {
    $out_port disconnect
    prune $tied
  }
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create [block] $out_name]
  [$buffer findITerm Y] connect $previous
  $out_port connect $previous
  $buffer setDoNotTouch 1

  puts $listing "chain $chain clock $port length [llength $flops] in $in_name out $out_name"
  set index 0
  foreach flop $flops {
    puts $listing "$chain $index [string map {\\ {}} [$flop getName]]"
    incr index
  }
  puts [format "scan chain %2d on %-4s: %5d registers" $chain $port [llength $flops]]
}
close $listing

# Buffer scan_en as a tree
lassign [buffer_tree $enable_net [[ord::get_db] findMaster $scan_enable_buffer] \
  [[ord::get_db] findMaster $scan_enable_root_buffer] $scan_enable_leaf_size $scan_enable_branch_size \
  scan_enable_tree] buffers levels
puts "scan: scan_en drives [llength [$enable_net getITerms]] pins through $buffers buffers in $levels levels"
