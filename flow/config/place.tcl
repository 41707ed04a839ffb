# Placement settings

# Routing layers: signals on M2 to M7, clock nets above the last buffer
# level on M5 and M6
set signal_layers M2-M7
set clock_trunk_layers M5-M6
set layer_adjustment 0.25

# Spread the cells to this density, one site of padding on each side
set place_density 0.62
set place_padding 1

# Leave the last 3% of the rows to the clock tree and hold repair
set repair_max_utilization 72

# Port buffers
set port_buffer BUFx2_ASAP7_75t_L
