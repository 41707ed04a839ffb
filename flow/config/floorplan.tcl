# Floorplan settings

# Outline, frozen at RTL freeze: the core held the synthesized scan netlist
# (9,910 um2) and the macros at 47% utilization, 1.4 wide to 1 tall
set target_utilization 0.47
set outline_aspect 1.4
set core_margin 1.08
set frozen_core {189.648 135.0}

# Macros by instance name
set operand_macro_pattern {u_bank([0-3])_operand}
set retire_macro_pattern {u_bank([0-3])_retire}
set destination_macro_pattern {u_destination}

# Bands from west to east, in microns. The value macros stand in two columns
# with the logic band between them; the east band holds the writeback
# registers, APB and the fill channel.
set east_band_width 30.24
set middle_band_width 25.056
set macro_pitch_y 30.24
set destination_offset_x 30.24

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

# Fill bus channel in the east band, its flops fenced at mid height. The
# fence is sized at 30% density of the flops, because their inverters and
# the hold buffers behind fill_in join them there: at 60% the fence was
# full after routing (1,334 cells in 181 um2) and the ECO could not place
# its hold buffers.
set fill_channel_width 24.0
set fill_flop_pattern {^u_fill\W}
set fill_fence_density 0.3

# Pins
set pin_margin 2.0
set edge_layers {west M4 east M4 north M5 south M5}
set clock_pin_layer M6
set fill_pin_layers {M5 M7}
set pin_order_file yampa_rob_pin_order.txt
