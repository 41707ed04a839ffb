# Clock tree settings

set clock_ports {clk pclk}

# Tree cells, all LVT
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Targets in ps: 80 ps of skew and about 350 ps of insertion delay. The
# tree builder is held to 60 ps, because registers on port paths must stay
# within 55 ps of their mean arrival.
set clock_max_skew 60
set clock_sink_cluster 24
set clock_build_slew 48

# Timing repair after the tree, in ps
set setup_margin 0
set hold_margin 5

# Each macro clock pin gets a buffer of its own, this far west of the
# macro in front of the pin, for the pin's 25 fF.
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_offset 3.0

# Trunk nets get twice the spacing on M5 and M6, the layers that the
# routing stage keeps them to, because they switch every cycle for the
# block's 15 years at 100 C
set trunk_rule clock_trunk
set trunk_width {M1:Pad *1}
set trunk_spacing {M1:M4 *1 M5:M6 *2 M7:Pad *1}
