# Core and APB crossings

# Bound every path between clk and pclk by one core period and drop its hold
# checks. Configuration and status cross by a request and acknowledge
# handshake whose data is held while the request passes two synchronizer
# stages, so the data only has to arrive within a period of its request.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
