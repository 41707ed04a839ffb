name,figure,value
yampa_rob,bench_cycles,3223
yampa_rob,bench_dispatch_ops_per_cycle,4
yampa_rob,bench_retire_ops_per_cycle,4
yampa_rob,cell_area_um2,13149.3
yampa_rob,core_area_um2,25602.5
yampa_rob,die_area_um2,26308.4
yampa_rob,excepted_endpoints,23628
yampa_rob,exceptions,11
yampa_rob,hold_slack_ns,0.006884
yampa_rob,max_delays_ns,11.111
yampa_rob,period_ns,1.111
yampa_rob,power_mw,112.069
yampa_rob,setup_slack_ns,0.117482
yampa_rob,synth_cells,81716
yampa_rob,timed_endpoints,91132
yampa_rob,wire_length_um,969305
yampa_rob-eco,bench_cycles,3223
yampa_rob-eco,bench_dispatch_ops_per_cycle,4
yampa_rob-eco,bench_retire_ops_per_cycle,4
yampa_rob-eco,cell_area_um2,12900.7
yampa_rob-eco,core_area_um2,25602.5
yampa_rob-eco,die_area_um2,26308.4
yampa_rob-eco,excepted_endpoints,15404
yampa_rob-eco,exceptions,11
yampa_rob-eco,hold_slack_ns,0.009074
yampa_rob-eco,max_delays_ns,11.111
yampa_rob-eco,period_ns,1.111
yampa_rob-eco,power_mw,110.953
yampa_rob-eco,setup_slack_ns,0.106589
yampa_rob-eco,synth_cells,82224
yampa_rob-eco,timed_endpoints,91100
yampa_rob-eco,wire_length_um,964880
yampa_rob_1g,bench_cycles,3223
yampa_rob_1g,bench_dispatch_ops_per_cycle,4
yampa_rob_1g,bench_retire_ops_per_cycle,4
yampa_rob_1g,cell_area_um2,13149.3
yampa_rob_1g,core_area_um2,25602.5
yampa_rob_1g,die_area_um2,26308.4
yampa_rob_1g,excepted_endpoints,23628
yampa_rob_1g,exceptions,11
yampa_rob_1g,hold_slack_ns,0.006884
yampa_rob_1g,max_delays_ns,11
yampa_rob_1g,period_ns,1
yampa_rob_1g,power_mw,124.487
yampa_rob_1g,setup_slack_ns,0.006482
yampa_rob_1g,synth_cells,81716
yampa_rob_1g,timed_endpoints,91132
yampa_rob_1g,wire_length_um,969305
yampa_rob_c,bench_cycles,3223
yampa_rob_c,bench_dispatch_ops_per_cycle,4
yampa_rob_c,bench_retire_ops_per_cycle,4
yampa_rob_c,cell_area_um2,12939.8
yampa_rob_c,core_area_um2,21878.5
yampa_rob_c,die_area_um2,22531.2
yampa_rob_c,excepted_endpoints,23628
yampa_rob_c,exceptions,11
yampa_rob_c,hold_slack_ns,0.008997
yampa_rob_c,max_delays_ns,11.111
yampa_rob_c,period_ns,1.111
yampa_rob_c,power_mw,110.861
yampa_rob_c,setup_slack_ns,0.160164
yampa_rob_c,synth_cells,81716
yampa_rob_c,timed_endpoints,91132
yampa_rob_c,wire_length_um,933990
yampa_rob_c_1g,bench_cycles,3223
yampa_rob_c_1g,bench_dispatch_ops_per_cycle,4
yampa_rob_c_1g,bench_retire_ops_per_cycle,4
yampa_rob_c_1g,cell_area_um2,12939.8
yampa_rob_c_1g,core_area_um2,21878.5
yampa_rob_c_1g,die_area_um2,22531.2
yampa_rob_c_1g,excepted_endpoints,23628
yampa_rob_c_1g,exceptions,11
yampa_rob_c_1g,hold_slack_ns,0.008997
yampa_rob_c_1g,max_delays_ns,11
yampa_rob_c_1g,period_ns,1
yampa_rob_c_1g,power_mw,123.147
yampa_rob_c_1g,setup_slack_ns,0.055535
yampa_rob_c_1g,synth_cells,81716
yampa_rob_c_1g,timed_endpoints,91132
yampa_rob_c_1g,wire_length_um,933990
