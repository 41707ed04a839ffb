name,figure,value
yampa_rob,bench_cycles,3174
yampa_rob,bench_dispatch_ops_per_cycle,4
yampa_rob,bench_retire_ops_per_cycle,4
yampa_rob,cell_area_um2,13965.2
yampa_rob,core_area_um2,25544.2
yampa_rob,die_area_um2,26249.1
yampa_rob,excepted_endpoints,15408
yampa_rob,exceptions,11
yampa_rob,hold_slack_ns,0.007408
yampa_rob,max_delays_ns,11.111
yampa_rob,period_ns,1.111
yampa_rob,power_mw,109.072
yampa_rob,setup_slack_ns,-0.003869
yampa_rob,synth_cells,81804
yampa_rob,timed_endpoints,91106
yampa_rob,wire_length_um,962099
