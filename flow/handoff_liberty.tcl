# Liberty timing model

source [file join [file dirname [info script]] handoff_common.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set view ${mode}_$corner
set sdc $::env(HANDOFF_SDC)
load_handoff_design $corner
source $flow_dir/config/cts.tcl

# Leave the clock ports without a driving cell, so that no clock arc of
# the model can count the BUFx4 that the constraints put on every input.
# The SoC's own tree drives the pin. The constraint files keep the driver,
# since sign-off times the block with one on every port.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_name $port] ni $::clock_ports} {
      lappend ports $port
    }
  }
  set_driving_cell_of_sdc {*}[lrange $args 0 end-1] $ports
}
read_handoff_timing $sdc

# Note the latency of the tree and the slack that the model stands for
report_clock_latency -digits 1
tee -variable setup -quiet {report_worst_slack -max -digits 1}
tee -variable hold -quiet {report_worst_slack -min -digits 1}
puts "handoff: $view under [file tail $sdc] at $corner: [string trim $setup], [string trim $hold]"

# Find the asynchronous inputs, whose every path is bounded only by a
# set_max_delay -ignore_clock_latency. These are the resets, which enter
# the block's own synchronizers.
set async_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] in $clock_ports} {
    continue
  }
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  if {$ends eq {}} {
    continue
  }
  set bounded 1
  set bound 0.0
  foreach end $ends {
    if {![$end is_path_delay] || [$end target_clk_delay] != 0} {
      set bounded 0
      break
    }
    set bound [expr {max($bound, ([$end data_required_time] + [$end margin]) * 1e12)}]
  }
  if {$bounded} {
    lappend async_inputs $port
    set slack [expr {[[lindex $ends 0] slack] * 1e12}]
    puts [format "handoff: %s is asynchronous, bounded at %.1f ps to its synchronizer, slack %.1f ps" \
      [get_name $port] $bound $slack]
  }
}

# Drop the asynchronous inputs' paths from the model session. The writer
# would turn each bound into a setup arc at the clock pin less the internal
# clock insertion, which the SoC would take as a clocked input with an
# optimistic, even negative, setup. Without paths the pins keep their
# capacitance and get no arcs, and the bound goes to the SoC as a figure.
if {$async_inputs ne {}} {
  set_false_path -from $async_inputs
}

# Write the model. Its setup, hold and minimum period carry the mode's
# derates, but the writer leaves the clock-to-output and clock tree arcs at
# library delay, so the SoC's own derates apply to them as to any cell.
set library $handoff_dir/${top}_$view.lib
write_timing_model -library_name ${top}_$view -cell_name $top $library.written
finish_view $library.written $library {^library\s*\(}
