# Power grid settings

# Rails along the rows on M1 and M2
set rail_width 0.018

# M5 straps run over rows and macros. A macro's supply pins are M4 stripes
# across its whole width, so every M5 strap over it lands on them.
set m5_width 0.12

# M6 straps run over the rows and stop at the macro halos. They climb to M9
# in the middle of the gaps between M8 straps, because M8 keeps one micron
# from its wide straps. The stacks keep to four columns of cuts, so that
# their M7 pads leave most M7 tracks through.
set m6_width 0.576
set m6_stack_columns 4

# Over a macro the M5 straps are wider and climb straight to M8. Their
# stacks keep to four rows of cuts, so that their M6 pads leave the M6
# tracks across the macro columns free. Each macro draws about 11 mA, and
# its M4 supply stripes reach the grid only through these straps: at
# 0.504 um the drop at the destination macro was 20 mV with the macros
# alone, at 1.5 um 10.5 mV.
set macro_m5_width 1.5
set macro_stack_rows 4

# The stacks on the wide straps keep to five columns of cuts, because their
# M7 pads may be at most 0.64 um wide (M7.W.2). With all thirteen columns
# the macros alone dropped 10.5 mV, with five 13.4 mV.
set macro_stack_columns 5

# Main mesh, block pins on M9. Each layout's settings give the pitches and
# offsets of the straps.
set m8_width 2.0
set m9_width 2.0

# Via arrays above M5 keep their cuts apart for the deck's V6 to V8 spacing
set upper_cut_pitch 0.114

# Keep the M6 straps this far from a macro
set macro_grid_halo 1.0
