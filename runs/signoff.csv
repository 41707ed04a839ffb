name,figure,value
yampa_rob,bench_cycles,3219
yampa_rob,bench_dispatch_ops_per_cycle,4
yampa_rob,bench_retire_ops_per_cycle,4
yampa_rob,cell_area_um2,12706.2
yampa_rob,core_area_um2,25602.5
yampa_rob,die_area_um2,26308.4
yampa_rob,excepted_endpoints,15404
yampa_rob,exceptions,11
yampa_rob,hold_slack_ns,0.00544
yampa_rob,max_delays_ns,11.111
yampa_rob,period_ns,1.111
yampa_rob,power_mw,110.302
yampa_rob,setup_slack_ns,0.075948
yampa_rob,synth_cells,82019
yampa_rob,timed_endpoints,91100
yampa_rob,wire_length_um,952221
