# Timing model against the block

source [file join [file dirname [file normalize [info script]]] report_setup.tcl]

set model $::env(MODEL_LIB)
set sdc $::env(MODEL_SDC)
set corner $::env(MODEL_CORNER)
set name [file rootname [file tail $model]]
set check "timing model $name"
set out_dir $::env(CHECK_DIR)
file mkdir $out_dir

# Stop on a missing input
set inputs [list $model $sdc $::env(STAGE_DB)]
if {[info exists ::env(MODEL_SPEF)] && $::env(MODEL_SPEF) ne ""} {
  lappend inputs $::env(MODEL_SPEF)
}
foreach file $inputs {
  if {![file isfile $file]} {
    check_result $check 1 "no file $file"
  }
}
puts "$check: [file tail $sdc] at the $corner corner on [file tail $::env(STAGE_DB)]"

# Load the block at the model's corner and mode
set ::env(TIMING_ROLE) $corner
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(STAGE_DB)

# Time the routed wires as the model was written. The parasitics come
# before the constraints, whose port budgets count from the mean clock
# arrival at the registers.
puts "$check: reading the parasitics"
if {[info exists ::env(MODEL_SPEF)] && $::env(MODEL_SPEF) ne ""} {
  read_spef $::env(MODEL_SPEF)
} else {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# Read the constraints with the clock ports left undriven. The model times
# every arc from the edge at its own clock pin, which the parent drives,
# and a driving cell there would add its delay to every block figure.
rename set_driving_cell constraint_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  constraint_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_constraints 1 $sdc
rename set_driving_cell {}
rename constraint_driving_cell set_driving_cell

# Drive the clock pins with a plain ramp and load the outputs as the
# boundary constraints do. The model is looked up at the same slew and load.
set clock_slew 30.0
set output_load 5.0
set clock_ports {}
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  dict set clock_ports $port [get_name $clock]
}
set_input_transition $clock_slew [get_ports [dict keys $clock_ports]]
set_load $output_load [all_outputs]

# Leave out the clock uncertainty, which a Liberty model does not carry
set_clock_uncertainty 0 [all_clocks]

# Launch each input at the edge of its own clock, without the reference
# pin of the port budgets, so that the launch shares no clock path with
# the capture
set launch [dict create]
foreach port [all_inputs] {
  set port_name [get_full_name $port]
  if {[dict exists $clock_ports $port_name]} {
    continue
  }
  set domains [get_property $port clock_domains]
  if {[llength $domains] > 1} {
    check_result $check 1 "input $port_name has delays on [llength $domains] clocks"
  }
  if {[llength $domains] == 1} {
    dict lappend launch [get_name $domains] $port
  }
}
dict for {clock ports} $launch {
  set_input_delay 0 -clock $clock $ports
}

# Stop on an output whose net has a reader inside. The parent's load on
# the port would then slow the block's own paths through that reader, which
# a model cannot tie to the pin's load: its writer times them at a larger
# load than the block's 5 fF, and the check below would compare unlike
# figures.
set read_inside {}
foreach port [all_outputs] {
  set net [get_nets -quiet -of_objects $port]
  if {$net ne "" && [get_pins -quiet -of_objects $net -filter "direction == input"] ne ""} {
    lappend read_inside [get_full_name $port]
  }
}
if {$read_inside ne {}} {
  check_result $check 1 "[llength $read_inside] outputs are read inside on the port's net,\
    [join [lrange $read_inside 0 4] {, }][expr {[llength $read_inside] > 5 ? ", ..." : ""}]"
}

# Note the macros, whose Liberty is typical only
set macros [dict create]
foreach inst [macro_insts] {
  dict set macros [$inst getName] 1
}
proc path_kind {pin} {
  if {[dict exists $::macros [get_full_name [get_property $pin instance]]]} {
    return macro
  }
  return cell
}

# List the ports by direction, so that groups without any path show too
set figures {}
foreach direction {input output} {
  foreach port [all_${direction}s] {
    if {![dict exists $clock_ports [get_full_name $port]]} {
      lappend figures "port [get_full_name $port] $direction"
    }
  }
}

# Find the clock edge at each clock pin
set edge_at_pin [dict create]
dict for {port clock} $clock_ports {
  set arrival [get_property [get_ports $port] arrival_max_rise]
  dict set edge_at_pin $clock $arrival
  lappend figures "clock $clock $clock_slew"
}

# Give the bound and slack of an input whose every path ends at a
# set_max_delay -ignore_clock_latency, or nothing. Such an input is
# asynchronous: no clock reaches the capture side of its paths.
proc asynchronous_bound {port} {
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  if {$ends eq {}} {
    return {}
  }
  set bound 0.0
  set slack [get_property [lindex $ends 0] slack]
  foreach end $ends {
    if {![$end is_path_delay] || [$end target_clk_delay] != 0} {
      return {}
    }
    set bound [expr {max($bound, ([$end data_required_time] + [$end margin]) * 1e12)}]
    set slack [expr {min($slack, [get_property $end slack])}]
  }
  return [list $bound $slack]
}

# Measure setup and hold of every input, each data edge apart. The port's
# drive delay stays out of the figure, since the parent times its own
# driver. A setup path that a set_max_delay bounds is marked, because the
# model can only hold it as a check against the clock pin. An asynchronous
# input gets its bound and slack instead, since the model must give it no
# clocked arc.
set count 0
set async_count 0
foreach port [all_inputs] {
  set port_name [get_full_name $port]
  if {[dict exists $clock_ports $port_name]} {
    continue
  }
  set async [asynchronous_bound $port]
  if {$async ne {}} {
    set clock [get_name [get_property $port clock_domains]]
    lappend figures [format "async %s %s %.3f %.3f" $port_name $clock {*}$async]
    incr async_count
    continue
  }
  foreach delay {max min} kind {setup hold} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $delay]
      if {$ends eq {}} {
        continue
      }
      set end [lindex $ends 0]
      set clock [get_name [get_property $end startpoint_clock]]
      set first [lindex [get_property $end points] 0]
      if {[get_full_name [get_property $first pin]] ne $port_name} {
        check_result $check 1 "the path from $port_name starts at [get_full_name [get_property $first pin]]"
      }
      set at_port [get_property $first arrival]
      set slack [get_property $end slack]
      set pin_edge [dict get $edge_at_pin $clock]
      if {$kind eq "setup"} {
        set period [get_property [get_clocks $clock] period]
        set value [expr {$period - $slack - $at_port + $pin_edge}]
      } else {
        set value [expr {$at_port - $slack - $pin_edge}]
      }
      set path [path_kind [get_property $end endpoint]]
      if {$kind eq "setup"} {
        tee -variable report -quiet [list report_checks -${edge}_from $port -path_delay max -format json]
        if {[string match {*"type": "path_delay"*} $report]} {
          set path bound
        }
      }
      set slew [get_property $port slew_${delay}_$edge]
      lappend figures [format "input %s %s %s %s %.3f %.3f 0 %s" $port_name $clock $kind $edge \
        $value $slew $path]
      incr count
    }
  }
}
puts "$check: $count input figures, $async_count asynchronous inputs"

# Take the derates off for the clock-to-output and clock tree delays. The
# model holds these arcs underated, because the parent derates them as
# cell delays, while its setup and hold checks hold the block's derates.
unset_timing_derate

# Measure the late and early clock-to-output of every output, from each
# clock
set count 0
foreach port [all_outputs] {
  set port_name [get_full_name $port]
  foreach domain [get_property $port clock_domains] {
    set clock [get_name $domain]
    foreach delay {max min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $delay]
        if {$ends eq {}} {
          continue
        }
        set end [lindex $ends 0]
        set value [expr {[get_property $end arrival] - [dict get $edge_at_pin $clock]}]
        lappend figures [format "output %s %s %s %s %.3f 0 %.3f %s" $port_name $clock $delay $edge \
          $value $output_load [path_kind [get_property $end startpoint]]]
        incr count
      }
    }
  }
}
puts "$check: $count output figures"

# Stop on paths between ports, which the comparison leaves out
set through [find_timing_paths -from [all_inputs] -to [all_outputs] -path_delay max]
if {$through ne {}} {
  set end [lindex $through 0]
  check_result $check 1 "combinational path from [get_full_name [get_property $end startpoint]]\
    to [get_full_name [get_property $end endpoint]] is not compared"
}

# Read the insertion delay at the register and macro clock pins
tee -variable text -quiet {report_clock_latency -digits 3}
set clock ""
set source_edge ""
set pins {}
foreach line [split $text "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    continue
  }
  if {[regexp {^(rise|fall) -> } $line -> source_edge]} {
    set pins {}
    continue
  }
  if {[regexp {network latency (\S+)} $line -> pin]} {
    lappend pins $pin
    continue
  }
  if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
    if {$clock eq "" || [llength $pins] != 2} {
      check_result $check 1 "cannot read the clock latency at: $line"
    }
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    foreach value [list $early $late] pin $pins bound {min max} {
      set kind [expr {[dict exists $macros [file dirname $pin]] ? "macro" : "cell"}]
      lappend figures [format "latency %s %s latency_%s %s %.3f 0 0 %s" $port $clock $bound $source_edge \
        [expr {$value - [dict get $edge_at_pin $clock]}] $kind]
    }
  }
}
if {[llength [lsearch -all $figures "latency *"]] != 4 * [dict size $clock_ports]} {
  check_result $check 1 "the clock latency report lacks a clock"
}

# Write the block's figures
set table $out_dir/$name.block.txt
set channel [open $table w]
puts $channel [join $figures "\n"]
close $channel

# Compare them with the model, allowing 3 ps. The model takes an ideal
# ramp at each input pin, where the block's ports are driven through the
# BUFx4's output resistance, and on the longest port nets (about 10 fF on
# fill_in and wb) its setup and hold differ by up to about 2.5 ps.
# Clock-to-output and latency figures, table interpolation included, agree
# to 0.7 ps.
set tolerance 3.0
puts "$check: comparing with the model"
set helper [file join [file dirname [file normalize [info script]]] check_timing_model.py]
set status [catch {exec python3 $helper $model $table --cell $top --tolerance $tolerance} output]
regsub {\n?child process exited abnormally$} $output {} output
puts $output
set channel [open $out_dir/$name.txt w]
puts $channel $output
close $channel
set verdict [lindex [split [string trim $output] "\n"] end]
set passed [expr {$status == 0 && [string match "PASS: *" $verdict]}]
regsub {^(PASS|FAIL): } $verdict {} verdict
check_result $check [expr {!$passed}] $verdict
