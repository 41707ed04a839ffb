# Compact derivative layout

# Outline of the compact derivative, fixed by the plan: 463 rows by 3,241
# sites, 55% on release 2.0's synthesized scan netlist with the macros,
# 1.4 wide to 1 tall
set target_utilization 0.55
set outline_aspect 1.4
set frozen_core {175.014 125.01}

# Bands from west to east, in microns. The columns keep release 2.0's
# pitch, from the grid point nearest the centred position, so that column A
# keeps its M6 crossing budget. The east band holds little beside the fill
# channel (10% of its rows in release 2.0), so it gives 9.9 um of release
# 2.0's width, and the logic band, half full in release 2.0, gives 2 um.
# With 6 um from the east band alone, the west band spilled 750 um2 of
# cells across column A, and its nets overflowed the column's free M6
# tracks (run 21).
set east_band_width 20.352
set middle_band_width 23.0
set macro_pitch_y 30.24
set macro_column_y0 4.32
set destination_offset_x 30.24

# The core clock pin keeps its place in release 2.0's pin order, between
# these two operand pins. At mid height it stood one pin further up.
set clock_pin_between {opnd_value[286] opnd_value[285]}

# Fill bus channel. Its 288 pins a side alternate between M5 and M7, and
# the M7 pins need two tracks (0.128 um) each, so the channel is at least
# 18.4 um wide. The fence keeps release 2.0's flop density.
set fill_channel_width 18.6
set fill_fence_density 0.3

# Density plan. Release 2.0's cells need 77% of the west band's rows, so
# little of them must cross column A into the logic band. During global
# placement the logic band is capped at 60% and the east band at 25% of
# their rows: uncapped, 750 to 1,000 um2 crossed, and 1,819 to 1,922 nets
# crossed column A against its 1,573 free M6 tracks. Placement repair adds
# more buffers the lower the density, and at 0.70 to 0.72 the placed count
# passed the ceiling (run 21).
set place_density 0.76
set place_padding 0
set band_max_density {logic 60 east 25}
set scan_place_density 0.65
set repair_max_utilization 76

# Grid pitches and offsets, in microns. The bump rows and columns follow
# the smaller die, so the M9 offset puts each pad 2.5 um and 7.5 um from
# two straps of its rail, as in release 2.0.
set m5_pitch 4.32
set m5_offset 0.72
set m6_pitch 10.8
set m6_offset 5.4
set m8_pitch 10.8
set m8_offset 2.7
set m9_pitch 10.0
set m9_offset 5.0

# Boxes that global placement keeps nearly free of cells, as {x0 y0 x1 y1
# density} in um and percent. The 4.3 um channel under macro column A and
# the column's south-west corner carry the wires that pass the column at
# its foot. On the netlist of the reset repairs, with cells in the channel,
# detailed routing left 20 to 55 shorts there, most on M6, and two gated
# clock trunks that pass the corner were routed again round after round;
# cutting the global router's capacity there moved the trunks or the
# shorts instead (run 23, trials A to D). With the channel kept free the
# routes closed (trial E).
set channel_blockages {
  {113.6 0.0 126.3 4.32 5}
}

# Spare grid by region: name, box x0 y0 x1 y1 and pitch x y, in um. The
# grid keeps every register within 20 um of a group centre. The west band
# is split around the destination macro and its pin strip, and the fill
# fence has one group just above and one just below it.
set spare_regions {
  west_south    1.1   1.1 115.6  94.8  19.1  31.2
  west_corner   1.1  94.8  23.5 126.0  22.4  31.2
  west_north   41.6  94.8 115.6 126.0  18.5  31.2
  csr         126.3  98.1 145.1 126.0   9.4  13.9
  logic_band  126.3   0.0 145.1  98.1  18.8  19.6
  east_south  157.9   0.0 176.1  51.9  18.2  25.95
  fence_south 157.9  51.9 176.1  53.4  18.2  30.0
  fence_north 157.9  73.0 176.1  74.5  18.2  30.0
  east_north  157.9  74.5 176.1 126.0  18.2  25.75
}

# The derivative's clock latency is its own: no reference arrival, and the
# tree keeps the root that the tree builder gave it
set port_arrival_slow {}
set port_arrival_fast {}
set eco_clock_root_master {}
