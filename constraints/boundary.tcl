# Port drivers, loads and transition limits

# Drive every input and load every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Limit transitions as the grade does
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [get_clocks {clk pclk}]
