# Port group slack with and without the derates

source [file join [file dirname [info script]] report_setup.tcl]
set name [load_report_design 1]
set sdc [file tail $::env(REPORT_SDC)]
set corner $::env(REPORT_CORNER)

# Port groups of the interface, outputs first
set groups {
  disp_ready  to   {disp_ready}
  opnd        to   {opnd_*}
  ret         to   {ret_*}
  cred        to   {cred_*}
  fill_out    to   {fill_out*}
  apb_out     to   {apb_prdata* apb_pready apb_pslverr}
  disp_in     from {disp_*}
  wb          from {wb_*}
  fill_in     from {fill_in*}
  apb_in      from {apb_*}
}

# Take the worst setup path of each group under the derates in force
proc group_slacks {groups} {
  set slacks [dict create]
  foreach {group side patterns} $groups {
    set direction [expr {$side eq "to" ? "output" : "input"}]
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {[llength $ports] == 0} {
      error "no $direction port matches $patterns"
    }
    set path [lindex [find_timing_paths -$side $ports -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      error "no timed path runs $side the $group ports"
    }
    set port [get_property $path [expr {$side eq "to" ? "endpoint" : "startpoint"}]]
    dict set slacks $group [list [llength $ports] [expr {[get_property $path slack]}] \
      [get_full_name $port] [expr {[get_property [lindex [get_property $path points] end] arrival]}]]
  }
  return $slacks
}

# Time with the mode's derates, then with variation alone, then at library delay
set derated [group_slacks $groups]
unset_timing_derate
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set variation [group_slacks $groups]
unset_timing_derate
set library [group_slacks $groups]

set table [format "%s %s %s: worst setup slack of each port group, in ps\n\n" $name $sdc $corner]
append table [format "%-11s %6s %12s %12s %12s %12s  %s\n" group ports "mode derates" "variation" "library" "arrival" "worst port"]
foreach {group side patterns} $groups {
  lassign [dict get $derated $group] count slack port arrival
  append table [format "%-11s %6d %12.1f %12.1f %12.1f %12.1f  %s\n" $group $count $slack \
    [lindex [dict get $variation $group] 1] [lindex [dict get $library $group] 1] $arrival $port]
}
puts -nonewline $table
set channel [open $report_dir/${name}_port_groups_$corner.txt w]
puts -nonewline $channel $table
close $channel
