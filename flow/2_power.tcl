# Power grid

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/config/power.tcl
load_stage 1_floorplan

# Tie every cell and macro to the supplies
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build the core grid: rails, M5 and M6 straps, M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset \
  -spacing [expr {$m5_pitch / 2.0 - $m5_width}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset \
  -spacing [expr {$m6_pitch / 2.0 - $m6_width}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
  -spacing [expr {$m8_pitch / 2.0 - $m8_width}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
  -spacing [expr {$m9_pitch / 2.0 - $m9_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $upper_cut_pitch \
  -max_columns $m6_stack_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

# Macros take their supply from M5 straps over them, which climb straight
# to M8 where the mesh crosses, since no M6 strap runs over a macro
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $m5_pitch -offset $m5_offset \
  -spacing [expr {$m5_pitch / 2.0 - $macro_m5_width}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $upper_cut_pitch -max_rows $macro_stack_rows \
  -max_columns $macro_stack_columns

pdngen -failed_via_report $report_dir/2_power_failed_vias.rpt

# Check that each supply reaches every pin
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning -error_file $report_dir/2_power_$net.rpt
}

save_stage 2_power
