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

# Buffers and inverters that placement repair may not add. With the small
# sizes it built trees of about six loads a buffer under the 100 ps limit.
# BUFx2_ASAP7_75t_L stays for the port buffers.
set place_repair_dont_use {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_* INVxp67_ASAP7_75t_* INVx1_ASAP7_75t_* INVx2_ASAP7_75t_* HB*_ASAP7_75t_*}

# Tied macro inputs: one tie cell for each macro and value, and a buffer
# for every run of this many pins (5 fF each), this far west of the macro
set macro_tie_buffer BUFx12f_ASAP7_75t_L
set macro_tie_fanout 8
set macro_tie_offset 3.0
