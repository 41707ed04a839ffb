# Reset pins

# Bound both resets by one period of their own clock and drop their hold
# checks. rst_n and presetn are asynchronous at the pins and enter two-register
# synchronizers, or reach the registers directly in test mode.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports presetn] $apb_period
set_false_path -hold -from [get_ports {rst_n presetn}]
