# Routing and finishing settings

set route_bottom_layer M2
set route_top_layer M7

# Rows are filled after routing with plain fillers of every threshold
# flavour, so that each gap takes its neighbours' implant. Decap cells put
# in after routing can break the spacing to the wires.
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Drop analysis: the macro power that sign-off adds, at the fast corner,
# whose higher supply draws the most current
set macro_power 3.0e-3
set drop_corner fast
set drop_limit_pct 3.0
