# Finishing

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/config/place.tcl
source $flow_dir/config/power.tcl
source $flow_dir/config/route.tcl
load_stage 6_route 1
set_layers

# Fill the rows
filler_placement $fill_cells
global_connect
check_stage 6_final

# Find the feed points: rows of bumps centred on the die, the rails
# alternating along each row and from one row to the next
proc bump_sources {net} {
  global bump_pitch bump_pad bump_contact_step
  set die [[block] getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  set rows [expr {int($height / $bump_pitch)}]
  set columns [expr {int($width / ($bump_pitch / 2.0))}]
  set y0 [expr {($height - ($rows - 1) * $bump_pitch) / 2.0}]
  set x0 [expr {($width - ($columns - 1) * $bump_pitch / 2.0) / 2.0}]
  set layer [[ord::get_db_tech] findLayer M9]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y0 + $row * $bump_pitch}]
    set first [expr {($row + ($net eq $::power_net ? 0 : 1)) % 2}]
    for {set column $first} {$column < $columns} {incr column 2} {
      set x [expr {$x0 + $column * $bump_pitch / 2.0}]
      foreach swire [[[block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] ne $layer} {
            continue
          }
          set strap [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
          if {abs($strap - $x) > $bump_pad / 2.0} {
            continue
          }
          set contact [expr {$y - $bump_pad / 2.0 + $bump_contact_step / 2.0}]
          for {} {$contact < $y + $bump_pad / 2.0} {set contact [expr {$contact + $bump_contact_step}]} {
            if {[um [$box yMin]] <= $contact && $contact <= [um [$box yMax]]} {
              lappend points [list $strap $contact]
            }
          }
        }
      }
    }
  }
  if {$points eq {}} {
    error "no M9 strap of $net lies under a bump"
  }
  return $points
}

# Write the feed points for the drop analysis and for sign-off
set toml [open $report_dir/power_sources.toml w]
puts $toml "\[power\]"
foreach net [list $power_net $ground_net] {
  set vsrc [open $build_dir/$net.vsrc w]
  set entries {}
  foreach point [bump_sources $net] {
    lassign $point x y
    puts $vsrc [format "%.3f, %.3f, %.3f, %s" $x $y $m9_width [expr {$net eq $power_net ? 0.7 : 0.0}]]
    lappend entries [format {["M9", %.3f, %.3f]} $x $y]
  }
  close $vsrc
  puts $toml "sources.$net = \[[join $entries {, }]\]"
  puts "$net: [llength $entries] feed points"
}
close $toml

# Check each rail's static drop, fed at the bump points
foreach inst [macro_insts] {
  set_pdnsim_inst_power -inst [$inst getName] -power $macro_power -corner $drop_corner
}
set drops [open $report_dir/6_final_drop.txt w]
foreach net [list $power_net $ground_net] {
  analyze_power_grid -net $net -corner $drop_corner -vsrc $build_dir/$net.vsrc \
    -voltage_file $report_dir/6_final_$net.voltage.csv
  set channel [open $report_dir/6_final_$net.voltage.csv r]
  gets $channel
  set worst 0.0
  while {[gets $channel line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq $power_net ? 0.7 - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $channel
  set line [format "%s static drop %.1f mV, %.2f %% of 0.7 V (limit %.1f %%)" $net [expr {1000 * $worst}] \
    [expr {100 * $worst / 0.7}] $drop_limit_pct]
  puts $line
  puts $drops $line
}
close $drops

report_into $report_dir/6_final.rpt {
  report_design_area
  report_clock_skew
  {report_worst_slack -max}
  {report_tns -max}
  {report_worst_slack -min}
}
write_verilog $build_dir/6_final.v
save_stage 6_final
