# Placement settings

# Routing layers: signals on M2 to M7, clock nets above the last buffer
# level on M5 and M6
set signal_layers M2-M7
set clock_trunk_layers M5-M6
set layer_adjustment 0.25

# Buffers and inverters that placement repair may not add. With the small
# sizes it built trees of about six loads a buffer under the 100 ps limit,
# and the large ones need fewer cells for a tree.
set place_repair_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* BUFx4_ASAP7_75t_* BUFx4f_ASAP7_75t_* BUFx5_ASAP7_75t_* INVxp67_ASAP7_75t_* INVx1_ASAP7_75t_* INVx2_ASAP7_75t_* HB*_ASAP7_75t_*}

# Input port buffers. An output gets a buffer only where the block also
# reads the port's net. Every other output is driven by its register or
# last gate, which placement sizes for the 5 fF load.
set input_port_buffer BUFx4_ASAP7_75t_L
set output_isolation_buffer BUFx4_ASAP7_75t_L

# Scan flops are sized up this ladder until their output meets this slew,
# in ps, which leaves room for what routing adds
set flop_ladder {x1 x2 x3 x4}
set flop_slew_target 92

# Tied macro inputs: one tie cell for each macro and value, and a buffer
# for every run of this many pins (5 fF each), this far west of the macro
set macro_tie_buffer BUFx12f_ASAP7_75t_L
set macro_tie_fanout 8
set macro_tie_offset 3.0

# Spare cells: the gates that a metal-only change most often needs, in
# groups of one each, with a tie-high and a tie-low cell a group. Inputs
# of the NOR and OAI gates are tied high and all others low, so that half
# the outputs rest high and half low.
set spare_masters {
  INVx1_ASAP7_75t_L INVx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L AOI22xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L
  NAND4xp25_ASAP7_75t_L NOR4xp25_ASAP7_75t_L XOR2xp5_ASAP7_75t_L
}
set spare_tie_high_masters {NOR2xp33_ASAP7_75t_L NOR4xp25_ASAP7_75t_L OAI22xp5_ASAP7_75t_L}
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L

# Each layout's settings give the spare grid. A group goes to the nearest
# free place within this reach of its grid point.
set spare_reach 4.0
set spare_macro_clearance 2.16
set spare_max_cells 500
