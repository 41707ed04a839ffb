# Release 2.0 layout

# Outline, frozen at RTL freeze: the core held the synthesized scan netlist
# (9,910 um2) and the macros at 47% utilization, 1.4 wide to 1 tall
set target_utilization 0.47
set outline_aspect 1.4
set frozen_core {189.648 135.0}

# Bands from west to east, in microns. The value macros stand in two columns
# with the logic band between them; the east band holds the writeback
# registers, APB and the fill channel. An empty column origin centres the
# columns on the core height.
set east_band_width 30.24
set middle_band_width 25.056
set macro_pitch_y 30.24
set macro_column_y0 {}
set destination_offset_x 30.24

# The core clock pin stands at mid height on the west edge
set clock_pin_between {}

# Fill bus channel in the east band, its flops fenced at mid height. The
# fence is sized at 30% density of the flops, because their inverters and
# the hold buffers behind fill_in join them there: at 60% the fence was
# full after routing (1,334 cells in 181 um2) and the ECO could not place
# its hold buffers.
set fill_channel_width 24.0
set fill_fence_density 0.3

# Density plan. Spread the cells to this density, without padding. At 0.62
# with one site on each side the wires grew long enough for 4,300 more
# repair buffers. From 0.82 up, repair and hold cells filled some regions
# to 99%, and the buffers that routing and the ECO put in there found no
# site near their drivers.
set place_density 0.78
set place_padding 0
set scan_place_density 0.6
set band_max_density {}

# Leave the last 3% of the rows to the clock tree and hold repair
set repair_max_utilization 72

# Grid pitches and offsets, in microns. The M9 pitch is a quarter of the
# bump pitch, so that every bump of either rail sits alike over its straps,
# and the offset puts two straps of the bump's rail under each 16 um pad,
# 2.5 um and 7.5 um from its centre. At 10.8 um a VDD pad met two straps
# and a VSS pad one, and VSS dropped the more.
set m5_pitch 4.32
set m5_offset 0.72
set m6_pitch 10.8
set m6_offset 5.4
set m8_pitch 10.8
set m8_offset 2.7
set m9_pitch 10.0
set m9_offset 7.32

# Spare grid by region: name, box x0 y0 x1 y1 and pitch x y, in um. The
# counters and registers of u_csr fill the north of the logic band, so it
# gets four groups within 8 um of any of them. The west band holds most of
# the registers at 150 to 340 flops per 400 um2 and gets a 23 by 22.5 um
# grid. The rest of the logic band and the east band, with its fill
# channel, get a coarser one.
set spare_regions {
  csr        128.9 108.0 149.9 135.8  10.5 13.9
  logic_band 128.9   1.1 149.9 108.0  21.0 35.6
  east_band  162.6   1.1 190.7 135.8  28.1 44.9
  west_band    1.1   1.1 116.2 135.8  23.0 22.5
}

# Boxes that global placement keeps nearly free of cells, for the wires
# past a macro column, as {x0 y0 x1 y1 density} in um and percent: none
set channel_blockages {}

# Mean clock arrival at the clk port registers in release 1.3, in ps, which
# the SoC's tree is balanced to. The clock tree report measured both on
# release 1.3's routed layout in run 18.
set port_arrival_slow 234.2
set port_arrival_fast 138.8

# Clock root after the tree. The tree built under a BUFx12f puts the mean
# clock arrival at the port registers 4.7 ps ahead of release 1.3's at the
# slow corner and 0.4 ps behind it at the fast one; a BUFx6f in its place
# gives -0.4 and +0.9 ps (run 18). Built under a BUFx6f, the tree came out
# 12.6 ps late, so the tree keeps its root and the ECO swaps it.
set eco_clock_root_master BUFx6f_ASAP7_75t_L
