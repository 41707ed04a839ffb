# Hand-off view checks

set flow_dir [file dirname [file normalize [info script]]]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "PASS $message"
}

proc read_lines {file} {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
  set channel [open $file r]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

proc finish {what} {
  if {$::failures > 0} {
    puts "$what: $::failures checks failed"
    exit 1
  }
  puts "$what: every check passed"
  exit 0
}

# LEF: outline, a pin on the outline for every signal, supply pins on M9
# alone, and obstructions over every metal layer
proc check_lef {file} {
  set signal_layers {M2 M3 M4 M5 M6 M7}
  set width ""
  set pins [dict create]
  set obstructions {}
  set section ""
  foreach line [read_lines $file] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      continue
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set section pin
      dict set pins $name [dict create use SIGNAL layers {} rects {}]
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $section eq "pin" && $ended eq $name} {
      set section ""
    } elseif {$section eq "pin" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
      dict set pins $name use $use
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$section eq "pin"} {
        dict with pins $name {
          lappend layers $layer
        }
      } elseif {$section eq "obs"} {
        lappend obstructions $layer
      }
    } elseif {$section eq "pin" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      dict with pins $name {
        lappend rects [list $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  if {$width eq ""} {
    fail "lef: no SIZE in $file"
    return
  }
  pass "lef: outline $width x $height um"

  foreach supply {VDD VSS} use {POWER GROUND} {
    if {![dict exists $pins $supply]} {
      fail "lef: no supply pin $supply"
      continue
    }
    set layers [lsort -unique [dict get $pins $supply layers]]
    set count [llength [dict get $pins $supply rects]]
    if {[dict get $pins $supply use] ne $use || $layers ne "M9" || $count == 0} {
      fail "lef: $supply is USE [dict get $pins $supply use] with $count shapes on [join $layers ,], not $use on M9"
    } else {
      pass "lef: $supply on M9, $count straps"
    }
  }
  set signals 0
  set failed_before $::failures
  dict for {name pin} $pins {
    if {$name in {VDD VSS}} {
      continue
    }
    incr signals
    set rects [dict get $pin rects]
    if {[llength $rects] != 1} {
      fail "lef: pin $name has [llength $rects] shapes, not one"
      continue
    }
    lassign [lindex $rects 0] layer x0 y0 x1 y1
    if {$layer ni $signal_layers} {
      fail "lef: pin $name is on $layer, not a signal layer"
    }
    if {$x0 != 0 && $y0 != 0 && $x1 != $width && $y1 != $height} {
      fail "lef: pin $name at $x0 $y0 does not touch the outline"
    }
  }
  if {$::failures == $failed_before} {
    pass "lef: $signals signal pins, each on a signal layer at the outline"
  }

  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $obstructions} {
      lappend missing $layer
    }
  }
  if {$missing ne {}} {
    fail "lef: no obstruction on [join $missing ,]"
  } else {
    pass "lef: obstructions on M1 to M9"
  }
}

# Netlist: one module, the macros as instances without a body, no fill or
# tap cells, and every scan output driven by a cell
proc check_netlist {file} {
  source $::flow_dir/config/design.tcl
  set modules 0
  set masters [dict create]
  set driven {}
  set scan_width 0
  foreach line [read_lines $file] {
    if {[regexp {^\s*module\s+(\S+)} $line]} {
      incr modules
    } elseif {[regexp {^\s*output\s+\[(\d+):0\]\s+scan_out\s*;} $line -> msb]} {
      set scan_width [expr {$msb + 1}]
    } elseif {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s+\(} $line -> master]
              && $master ni {module input output inout wire assign}} {
      dict incr masters $master
    }
    foreach {match bit} [regexp -all -inline {\.(?:Y|Q|QN|CON|SN|GCLK)\(scan_out\[(\d+)\]\)} $line] {
      lappend driven $bit
    }
  }

  if {$modules != 1} {
    fail "netlist: $modules modules, where only the top may have a body"
  } else {
    pass "netlist: one module"
  }
  set macros [expr {[dict exists $masters $macro_master] ? [dict get $masters $macro_master] : 0}]
  if {$macros == 0} {
    fail "netlist: no $macro_master instance"
  } else {
    pass "netlist: $macros $macro_master instances"
  }
  set physical 0
  dict for {master count} $masters {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      incr physical $count
    }
  }
  if {$physical > 0} {
    fail "netlist: $physical fill, tap or decap cells"
  } else {
    pass "netlist: [tcl::mathop::+ {*}[dict values $masters]] instances, none of them fill or tap"
  }
  set open {}
  for {set bit 0} {$bit < $scan_width} {incr bit} {
    if {$bit ni $driven} {
      lappend open $bit
    }
  }
  if {$scan_width == 0 || $open ne {}} {
    fail "netlist: scan_out has $scan_width bits, undriven: [join $open ,]"
  } else {
    pass "netlist: all $scan_width scan outputs driven"
  }
}

# Read a model into pins, each with its direction, clock flag and timing
# groups. A group keeps its related pin, type, whether it holds the early
# times (those with an sdf_cond) and the first value of its first table.
proc read_model {file} {
  set model [dict create pins {}]
  set pin ""
  set group ""
  foreach line [read_lines $file] {
    if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      dict set model library $name
    } elseif {[regexp {^\s*time_unit\s*:\s*"([^"]+)"} $line -> unit]} {
      dict set model time_unit $unit
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      dict set model cell $name
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      dict set model pins $pin [dict create direction "" clock false groups {}]
      set group ""
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
      set group ""
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\S+)\s*;} $line -> direction]} {
      dict set model pins $pin direction $direction
    } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*true} $line]} {
      dict set model pins $pin clock true
    } elseif {$pin ne "" && [regexp {^\s*timing\s*\(\s*\)} $line]} {
      set groups [dict get $model pins $pin groups]
      lappend groups [dict create related "" type "" early 0 value ""]
      dict set model pins $pin groups $groups
      set group [expr {[llength $groups] - 1}]
    } elseif {$group ne ""} {
      set groups [dict get $model pins $pin groups]
      set entry [lindex $groups $group]
      if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        dict set entry related $related
      } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
        dict set entry type $type
      } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
        dict set entry early 1
      } elseif {[dict get $entry value] eq "" && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
        dict set entry value $value
      }
      lset groups $group $entry
      dict set model pins $pin groups $groups
    }
  }
  return $model
}

# First values of one arc type against one clock over a set of pins, the
# early clock-to-output groups left out
proc arc_values {model pins type clock} {
  set values {}
  foreach pin $pins {
    foreach group [dict get $model pins $pin groups] {
      if {[dict get $group type] eq $type && !([dict get $group early] && $type eq "rising_edge")
          && ([dict get $group related] eq $clock || $clock eq "")} {
        lappend values [dict get $group value]
      }
    }
  }
  return $values
}

proc max_of {values} {
  return [tcl::mathfunc::max {*}$values]
}

proc count_outside {values low high} {
  set count 0
  foreach value $values {
    if {$value eq "" || $value <= $low || $value >= $high} {
      incr count
    }
  }
  return $count
}

# Port groups by interface: pattern, direction and clock
set port_groups {
  disp_*      input  clk
  disp_ready  output clk
  opnd_*      output clk
  ret_*       output clk
  wb_*        input  clk
  cred_return* output clk
  fill_in*    input  clk
  fill_out*   output clk
  apb_*       input  pclk
  apb_*       output pclk
  scan_out*   output ""
}
set periods {clk 1111 pclk 10000}

# Inputs that no register reads, so they have no arcs: the APB registers
# take write data bits 1:0 only
set unread_inputs {^apb_pwdata\[([2-9]|[12][0-9]|3[01])\]$}

# One model: clocks with their tree latency, and arcs of plausible size for
# every port group
proc check_model {name model} {
  if {[dict get $model cell] ne $::top || [dict get $model time_unit] ne "1ps"} {
    fail "$name: cell [dict get $model cell] in [dict get $model time_unit], not $::top in 1ps"
  }
  set figures [dict create]
  dict for {clock period} $::periods {
    if {![dict exists $model pins $clock] || ![dict get $model pins $clock clock]} {
      fail "$name: $clock is not a clock pin"
      continue
    }
    set low [arc_values $model $clock min_clock_tree_path ""]
    set high [arc_values $model $clock max_clock_tree_path ""]
    if {$low eq {} || $high eq {}} {
      fail "$name: $clock has no clock tree latency"
      continue
    }
    set low [tcl::mathfunc::min {*}$low]
    set high [max_of $high]
    if {$low <= 0 || $low > $high || $high > $period / 2.0} {
      fail "$name: $clock latency $low to $high ps"
    } else {
      pass "$name: $clock latency $low to $high ps"
    }
    dict set figures latency_$clock $high
  }

  foreach {pattern direction clock} $::port_groups {
    set pins {}
    dict for {pin data} [dict get $model pins] {
      if {[string match $pattern $pin] && [dict get $data direction] eq $direction && ![dict get $data clock]} {
        lappend pins $pin
      }
    }
    set label "$pattern $direction"
    if {$pins eq {}} {
      fail "$name: no pins for $label"
      continue
    }
    set period [expr {$clock eq "" ? 10000 : [dict get $::periods $clock]}]
    if {$direction eq "output"} {
      set values [arc_values $model $pins rising_edge $clock]
      set bad [count_outside $values 0 $period]
      if {[llength $values] < [llength $pins] || $bad > 0} {
        fail "$name: $label, [llength $values] clock-to-output arcs on [llength $pins] pins, $bad outside 0 to $period ps"
        continue
      }
      set worst [max_of $values]
      pass "$name: $label, [llength $pins] pins, clock-to-output up to $worst ps"
      dict set figures $label $worst
    } else {
      set setup {}
      set hold {}
      set untimed {}
      foreach pin $pins {
        set pin_setup [arc_values $model $pin setup_rising $clock]
        set pin_hold [arc_values $model $pin hold_rising $clock]
        if {($pin_setup eq {} || $pin_hold eq {}) && ![regexp $::unread_inputs $pin]} {
          lappend untimed $pin
        }
        lappend setup {*}$pin_setup
        lappend hold {*}$pin_hold
      }
      set bad [count_outside [concat $setup $hold] -$period $period]
      if {$untimed ne {} || $bad > 0} {
        fail "$name: $label, [llength $untimed] of [llength $pins] pins without setup and hold ([lrange $untimed 0 3]), $bad arcs beyond $period ps"
        continue
      }
      pass "$name: $label, [llength $setup] setup and [llength $hold] hold arcs on [llength $pins] pins, setup up to [max_of $setup] ps"
      dict set figures $label [max_of $setup]
    }
  }
  return $figures
}

# The four models: fresh and aged at the slow and the fast corner. The fast
# corner's clock-to-output and latency must be well below the slow ones,
# which a session holding both corners would not give, and aging must not
# make any of them shorter.
proc check_models {dir top} {
  set ::top $top
  set figures [dict create]
  foreach view {func_slow func_aged_slow func_fast func_aged_fast} {
    dict set figures $view [check_model $view [read_model $dir/${top}_$view.lib]]
  }
  foreach {fast slow} {func_fast func_slow func_aged_fast func_aged_slow} {
    dict for {key value} [dict get $figures $slow] {
      if {[string match {* input} $key] || ![dict exists $figures $fast $key]} {
        continue
      }
      set ratio [expr {[dict get $figures $fast $key] / $value}]
      if {$ratio > 0.8} {
        fail [format "%s against %s: %s %.2f times the slow value" $fast $slow $key $ratio]
      } else {
        pass [format "%s against %s: %s %.2f times the slow value" $fast $slow $key $ratio]
      }
    }
  }
  foreach {fresh aged} {func_slow func_aged_slow func_fast func_aged_fast} {
    dict for {key value} [dict get $figures $fresh] {
      if {[string match {* input} $key] || ![dict exists $figures $aged $key]} {
        continue
      }
      if {[dict get $figures $aged $key] < $value} {
        fail "$aged against $fresh: $key shorter with aging"
      }
    }
    pass "$aged against $fresh: no clock-to-output or latency shorter with aging"
  }
}

switch -- [lindex $argv 0] {
  lef {
    check_lef [lindex $argv 1]
    finish "LEF [file tail [lindex $argv 1]]"
  }
  netlist {
    check_netlist [lindex $argv 1]
    finish "netlist [file tail [lindex $argv 1]]"
  }
  models {
    check_models [lindex $argv 1] [lindex $argv 2]
    finish "timing models"
  }
  default {
    puts "usage: tclsh flow/handoff_check.tcl lef FILE | netlist FILE | models DIR TOP"
    exit 2
  }
}
