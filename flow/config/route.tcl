# Routing and finishing settings

set route_bottom_layer M2
set route_top_layer M7

# Setup repair on the global routes sizes cells until this much slack, in
# ps, is in hand for what detailed routing adds. Slews are repaired only on
# the extracted routes: on the global routes a 20% margin put in 5,200
# buffers where the extracted routes needed 230. The margin of 5% there
# leaves the ECO no slew to mend, because the ECO cannot place a buffer
# near its driver in full rows and the open extractor reads a few long
# nets slower than the router's.
set route_setup_margin 20
set route_extracted_slew_margin 5

# Rows are filled after routing with plain fillers of every threshold
# flavour, so that each gap takes its neighbours' implant. Decap cells put
# in after routing can break the spacing to the wires.
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Drop analysis at the fast corner, whose higher supply draws the most
# current. Each macro is given the 8 mW that sign-off's power analysis
# finds for it on the workload, its Liberty power and the 3 mW that sign-off
# adds. The macros' own draw sets the worst drop.
set macro_power 8.0e-3
set drop_corner fast
set drop_limit_pct 3.0

# Feed points. The package has rows of bumps bump_pitch um apart, centred
# on the block, with VDD and VSS alternating every bump_pitch / 2 um along
# each row and from row to row, a checkerboard in which each rail has a
# bump every bump_pitch um along a row. Each bump has a square pad of
# bump_pad um over the M9 straps. The pad lands on every M9 strap of its
# rail that it covers, along its whole height, so each such strap gets a
# source every bump_contact_step um over the pad.
set bump_pitch 40.0
set bump_pad 16.0
set bump_contact_step 2.0
