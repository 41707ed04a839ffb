# Constraints as written

source [file join [file dirname [info script]] handoff_common.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set view ${mode}_$corner
set sdc $::env(HANDOFF_SDC)
load_handoff_design $corner

# Read the mode's constraints on the routed block and write them back out
# as plain SDC. The written file names the register that each port delay
# counts from, so it needs neither the shared constraint parts nor the
# sign-off helper that finds the mean clock arrival. The aged modes differ
# by corner, because aging derates every cell at the slow corner and only
# the clock cells at the fast one.
read_handoff_timing $sdc
set constraints $handoff_dir/${top}_$view.sdc
write_sdc -digits 4 $constraints.written

set header [list \
  "# $top constraints, mode $mode at the $corner corner" \
  "# Times in ps and loads in fF, written from the routed layout with its clock tree"]
finish_view $constraints.written $constraints {^current_design } $header
