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

# Write the model. Its setup, hold and minimum period carry the mode's
# derates, but the writer leaves the clock-to-output and clock tree arcs at
# library delay, so the SoC's own derates apply to them as to any cell.
set library $handoff_dir/${top}_$view.lib
write_timing_model -library_name ${top}_$view -cell_name $top $library.written
finish_view $library.written $library {^library\s*\(}
