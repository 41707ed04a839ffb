# Routing

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/config/place.tcl
source $flow_dir/config/cts.tcl
source $flow_dir/config/route.tcl
load_stage 5_cts 1
set_layers

# Name the trunk nets for the router's own layer setting, which the tool
# set-up gives as a hook: set_routing_layers -clock alone leaves the trunks
# behind the clock gates free to climb to M7.
set clock_trunk_nets {}
dict for {net role} [clock_nets $clock_ports] {
  if {$role eq "trunk"} {
    lappend clock_trunk_nets [$net getName]
  }
}
run_hook route_layers

# Route globally and repair on the global routes
global_route -congestion_report_file $report_dir/6_route_congestion.rpt
estimate_parasitics -global_routing
if {[worst_slack -max] < $route_setup_margin} {
  repair_timing -setup -setup_margin $route_setup_margin -sequence {size vt_swap swap}
}
repair_setup_misses $setup_margin
repair_hold $hold_margin
detailed_placement
global_connect
global_route -congestion_report_file $report_dir/6_route_congestion.rpt

# Route the trunks first on M5 and M6, then everything else in detail on
# M2 to M7
route_trunks_first $clock_trunk_nets
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $report_dir/6_route_drc.rpt

# Repair the slews that the extracted routes show, and route the nets that
# the repair touched once more
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
global_route -start_incremental
repair_design -slew_margin $route_extracted_slew_margin
detailed_placement
global_connect
global_route -end_incremental
route_trunks_first $clock_trunk_nets
set route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $report_dir/6_route_drc.rpt]
detailed_route {*}$route_args
mend_trunk_jogs $clock_trunk_nets $route_args

check_antennas -report_file $report_dir/6_route_antenna.rpt
check_stage 6_route

save_stage 6_route
