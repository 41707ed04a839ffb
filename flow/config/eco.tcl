# ECO settings

# Slew limits in ps, with a margin for what the new routes add
set eco_data_slew 100
set eco_clock_slew 60
set eco_slew_margin 15

# Clock drivers are sized up this ladder where their sinks miss the clock
# slew limit, since repair_design leaves clock nets alone.
set eco_clock_ladder {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Repeater for the far macro clock buffers of clock nets that still miss
# the limit after the ladder, and the distance (Manhattan, um) from the
# driver beyond which such a buffer counts as far
set eco_clock_repeater BUFx12f_ASAP7_75t_L
set eco_clock_reach 30
set eco_clock_far_pattern clock_macro_buffer_*

# Timing margins in ps. Setup keeps 15 ps in hand at the slow aged corner,
# since the flow's extraction has read up to 100 ps apart between runs.
set eco_setup_margin 15
set eco_hold_margin 5

# Rounds of detailed routing that may follow the first one, each after the
# wires of the nets in violation are taken off
set eco_route_retries 2
