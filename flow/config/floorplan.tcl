# Floorplan settings

# The core sits this far inside the die on every side
set core_margin 1.08

# Macros by instance name
set operand_macro_pattern {u_bank([0-3])_operand}
set retire_macro_pattern {u_bank([0-3])_retire}
set destination_macro_pattern {u_destination}

# Macro origins go on a grid that both the rows (0.27) and the M4 and M5
# tracks (0.048) share, so that the pins of every macro lie on tracks.
set macro_grid_x 0.432
set macro_grid_y 2.16

# Rows stop 2 um short of a macro side. Above and below, the halo is half of
# the gap in a column, so that no row runs between two stacked macros.
set macro_halo_x 2.16
set macro_halo_y 1.08

# Taps and rows
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20
set row_min_width 14

# Half-density strips in front of the macro pins leave room for the hold
# buffers that every macro input needs.
set pin_strip_width 5.4
set pin_strip_density 50

# Fill bus flops, fenced at mid height in the channel
set fill_flop_pattern {^u_fill\W}

# Pins
set pin_margin 2.0
set edge_layers {west M4 east M4 north M5 south M5}
set clock_pin_layer M6
set fill_pin_layers {M5 M7}
set pin_order_file yampa_rob_pin_order.txt
