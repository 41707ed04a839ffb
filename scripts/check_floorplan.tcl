# Floorplan and scan check

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/config/floorplan.tcl
source $flow_dir/config/place.tcl
source $flow_dir/config/power.tcl
source $flow_dir/config/scan.tcl
source $flow_dir/pins.tcl

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

proc pass {message} {
  puts "ok: $message"
}

# Read the placed design from its DEF, so that any DEF can be held to the plan
set def $::env(STAGE_DEF)
puts "checking $def"
read_layout_views
read_def $def

set die [[block] getDieArea]
set core [[block] getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Check the outline and the utilization the core was sized for
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $outline_aspect) > 0.01} {
  fail [format "outline is %.3f to 1, not %.2f to 1" $aspect $outline_aspect]
} else {
  pass [format "outline %.3f x %.3f um, %.3f to 1" $die_width $die_height $aspect]
}
set synthesized [dict create]
set channel [open $build_dir/reports/synthesized_area.txt r]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 2} {
    dict set synthesized {*}$line
  }
}
close $channel
set synthesized_pct [expr {100.0 * ([dict get $synthesized cell_area_um2] + [dict get $synthesized macro_area_um2]) / $core_area}]
if {$synthesized_pct > 100.0 * $target_utilization + 0.1} {
  fail [format "synthesized utilization %.2f %% is over %.1f %%" $synthesized_pct [expr {100.0 * $target_utilization}]]
} else {
  pass [format "synthesized utilization %.2f %% of the core" $synthesized_pct]
}

# Check the macros: R0, two columns of four with bank 0 on top, the
# destination macro in the west band
set operand [dict create]
set retire [dict create]
set destination {}
foreach inst [macro_insts] {
  set name [$inst getName]
  if {[$inst getOrient] ne "R0"} {
    fail "$name is in [$inst getOrient], not R0"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "$name is not fixed"
  }
  if {[regexp $operand_macro_pattern $name -> bank]} {
    dict set operand $bank $inst
  } elseif {[regexp $retire_macro_pattern $name -> bank]} {
    dict set retire $bank $inst
  } elseif {[regexp $destination_macro_pattern $name]} {
    lappend destination $inst
  } else {
    fail "macro $name has no place in the floorplan"
  }
}
if {[dict size $operand] != 4 || [dict size $retire] != 4 || [llength $destination] != 1} {
  fail "expected four operand, four retirement and one destination macro"
} else {
  foreach column [list $operand $retire] side {operand retirement} {
    set xs [lsort -unique [lmap bank {0 1 2 3} {[[dict get $column $bank] getBBox] xMin}]]
    if {[llength $xs] != 1} {
      fail "the $side macros do not stand in one column"
    }
    for {set bank 1} {$bank < 4} {incr bank} {
      if {[[[dict get $column $bank] getBBox] yMax] > [[[dict get $column [expr {$bank - 1}]] getBBox] yMin]} {
        fail "$side bank $bank is not below bank [expr {$bank - 1}]"
      }
    }
  }
  set a_x1 [um [[[dict get $operand 0] getBBox] xMax]]
  set b_x0 [um [[[dict get $retire 0] getBBox] xMin]]
  set b_x1 [um [[[dict get $retire 0] getBBox] xMax]]
  set band [expr {$b_x0 - $a_x1}]
  set east [expr {[um [$core xMax]] - $b_x1}]
  if {$band < $middle_band_width - 0.5 || $band > $middle_band_width + 0.5} {
    fail [format "logic band between the columns is %.2f um, not %.2f" $band $middle_band_width]
  }
  if {$east < $east_band_width - 0.5 || $east > $east_band_width + 0.5} {
    fail [format "east band is %.2f um, not %.2f" $east $east_band_width]
  }
  if {[[[lindex $destination 0] getBBox] xMax] >= [[[dict get $operand 0] getBBox] xMin]} {
    fail "the destination macro is not in the west band"
  }
  pass [format "macros in R0, columns at %.2f and %.2f um, band %.2f um, east band %.2f um" \
    [um [[[dict get $operand 0] getBBox] xMin]] $b_x0 $band $east]
}

# Check the keep-outs: no cell other than the taps in a macro halo
set intruders 0
set halos {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  lappend halos [list [expr {[$box xMin] - [dbu $macro_halo_x] + 1}] [expr {[$box yMin] - [dbu $macro_halo_y] + 1}] \
    [expr {[$box xMax] + [dbu $macro_halo_x] - 1}] [expr {[$box yMax] + [dbu $macro_halo_y] - 1}] [$inst getName]]
}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach halo $halos {
    lassign $halo x0 y0 x1 y1 macro
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the keep-out of $macro"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell in a macro keep-out"
} elseif {$intruders > 5} {
  fail "$intruders cells in all lie in macro keep-outs"
}

# Check the fill fence
set fence [[block] findRegion fill_fence]
if {$fence eq "NULL"} {
  fail "the fill fence is missing"
} else {
  set box [lindex [$fence getBoundaries] 0]
  set outside 0
  set inside 0
  foreach inst [[block] getInsts] {
    if {[regexp $fill_flop_pattern [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
        incr outside
      } else {
        incr inside
      }
    }
  }
  if {$outside > 0 || $inside == 0} {
    fail "$outside fill flops lie outside the fill fence, $inside inside"
  } else {
    pass "$inside fill flops inside the fence"
  }
}

# Check that each pin lies on the edge that the interface gives its port
set edges [read_port_edges $flow_dir/../doc/interface.rst]
set misplaced 0
set pins [dict create]
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  set base [port_base $name]
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap bpin $bpins {[[lindex [$bpin getBoxes] 0] getTechLayer] getName}]]
    if {$layers ne "M9"} {
      fail "supply $name has pins on '$layers', not on M9"
    } else {
      pass "supply $name has [llength $bpins] pins on M9"
    }
    continue
  }
  if {$bpins eq {} || ![dict exists $edges $base]} {
    fail "port $name has no pin or no edge"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  dict set pins $name [list $side [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $layer]
  if {$side ne [dict get $edges $base]} {
    incr misplaced
    fail "pin $name is on the $side edge, not [dict get $edges $base]"
  }
}
if {$misplaced == 0} {
  pass "[dict size $pins] pins on the edges of the interface specification"
}
lassign [dict get $pins clk] side x y layer
set middle [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]
if {abs($y - $middle) > 1.0 || $layer ne $clock_pin_layer} {
  fail [format "clk is at %.2f um on %s, not at mid height %.2f on %s" $y $layer $middle $clock_pin_layer]
} else {
  pass "clk at mid height on $layer"
}
set unmatched 0
for {set bit 0} {$bit < 288} {incr bit} {
  if {abs([lindex [dict get $pins "fill_in\[$bit\]"] 1] - [lindex [dict get $pins "fill_out\[$bit\]"] 1]) > 0.001} {
    incr unmatched
  }
}
if {$unmatched > 0} {
  fail "$unmatched fill_out pins do not stand over their fill_in pins"
} else {
  pass "fill_out over fill_in bit for bit"
}

# Check the routing layers of the flow settings against the limits
set limits [open $flow_dir/../signoff/yampa_rob.limits.toml r]
regexp {top_layer\s*=\s*"M([0-9])"} [read $limits] -> top_signal
close $limits
lassign [split $signal_layers -] signal_low signal_high
if {[string range $signal_high 1 end] > $top_signal} {
  fail "signals may route up to $signal_high, above M$top_signal"
} elseif {$clock_trunk_layers ne "M5-M6"} {
  fail "clock trunks route on $clock_trunk_layers, not M5-M6"
} else {
  pass "signals on $signal_layers, clock trunks on $clock_trunk_layers"
}

# Check the chains against the chain list: each register's scan input comes
# from the one before, through buffers and inverters at most
proc source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [list port [$driver getName]]
    }
    set inst [$driver getInst]
    if {[is_buffer_or_inverter [$inst getMaster]]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return [list [$inst getName] [[$driver getMTerm] getName]]
    }
  }
  return ""
}

set listing [open $build_dir/$chain_file r]
set chain_clock [dict create]
set chain_names [dict create]
foreach line [split [read $listing] "\n"] {
  if {[regexp {^chain ([0-9]+) clock (\S+)} $line -> chain clock]} {
    dict set chain_clock $chain $clock
  } elseif {[regexp {^([0-9]+) ([0-9]+) (\S+)$} $line -> chain index name]} {
    dict lappend chain_names $chain $name
  }
}
close $listing

# Find an instance by the name in the chain list, which has no escapes
proc find_register {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {[ \\[ ] \\] / \\/} $name]]
  }
  return $inst
}

set chained 0
set broken 0
set lengths [dict create]
dict for {chain clock} $chain_clock {
  set names [dict get $chain_names $chain]
  set previous [list port "$scan_in_port\[$chain\]"]
  foreach name $names {
    set inst [find_register $name]
    if {$inst eq "NULL"} {
      incr broken
      fail "chain $chain: $name is not in the design"
      break
    }
    if {[source_of [$inst findITerm SI]] ne $previous} {
      incr broken
      if {$broken <= 5} {
        fail "chain $chain: $name does not take its scan input from [lindex $previous 0]"
      }
    }
    if {[clock_port $inst] ne $clock} {
      incr broken
      fail "chain $chain: $name is not clocked by $clock"
    }
    set previous [list [$inst getName] QN]
    incr chained
  }
  if {[regexp $sync_first_stage_pattern [lindex $names end]]} {
    fail "chain $chain ends on synchronizer stage [lindex $names end]"
  }
  set out [[block] findBTerm "$scan_out_port\[$chain\]"]
  set last [find_register [lindex $names end]]
  set out_net [$out getNet]
  set driven 0
  if {$out_net ne "NULL"} {
    set driver [$out_net getFirstDriverTerm]
    set net $out_net
    for {set depth 0} {$depth < 64 && $driver ne "NULL" && [string match *dbITerm* $driver]} {incr depth} {
      set inst [$driver getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        set driven [expr {$inst eq $last}]
        break
      }
      if {![is_buffer_or_inverter [$inst getMaster]]} {
        break
      }
      set driver [[[$inst getFirstInput] getNet] getFirstDriverTerm]
    }
  }
  if {!$driven} {
    incr broken
    fail "chain $chain: scan_out\[$chain\] is not driven by its last register"
  }
  dict lappend lengths $clock [llength $names]
}
set scan_flops 0
foreach inst [[block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  } elseif {[regexp {^DFF} [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a [[$inst getMaster] getName], not a scan flop"
  }
}
if {$chained != $scan_flops} {
  fail "$chained registers in the chains, $scan_flops scan flops in the design"
}
set core_lengths [dict get $lengths clk]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 2} {
  fail "core chain lengths range from [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths]"
}
if {[dict size $chain_clock] != 16} {
  fail "[dict size $chain_clock] chains, not 16"
}
if {$broken == 0} {
  pass "[dict size $chain_clock] chains hold all $chained scan flops, core chains of [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths]"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks passed"
