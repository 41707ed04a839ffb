# Finishing

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/config/place.tcl
source $flow_dir/config/route.tcl
load_stage 6_route 1
set_layers

# Fill the rows
filler_placement $fill_cells
global_connect
check_stage 6_final

# Check each rail's static drop, fed at the bump points
foreach inst [macro_insts] {
  set_pdnsim_inst_power -inst [$inst getName] -power $macro_power -corner $drop_corner
}
foreach net [list $power_net $ground_net] {
  analyze_power_grid -net $net -corner $drop_corner -vsrc $build_dir/$net.vsrc \
    -voltage_file $report_dir/6_final_$net.voltage.csv
}

report_into $report_dir/6_final.rpt {
  report_design_area
  report_clock_skew
  {report_worst_slack -max}
  {report_tns -max}
  {report_worst_slack -min}
}
write_verilog $build_dir/6_final.v
save_stage 6_final
