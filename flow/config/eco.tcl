# ECO settings

# Slew limits in ps, with margins in percent for what the new routes add.
# Data nets get none: the ECO reads sign-off's parasitics, so a net it does
# not touch reads as sign-off will, and with 5% it buffered nets of 95 to
# 100 ps in rows with no free site near the driver, where legalization
# moved the buffers away and left 152 ps behind them.
set eco_data_slew 100
set eco_clock_slew 60
set eco_slew_margin 0
set eco_clock_slew_margin 15

# Drivers of data nets over this transition, in ps, are sized up in place,
# up to this many steps, so that a later metal-only change that lengthens a
# net has room under 100 ps. In release 1.1 ten drivers were over 92 ps.
set eco_data_slew_target 92
set eco_sizing_rounds 2

# Buffer put beside a data driver that still misses the slew limit after
# the repair on the ECO's routes
set eco_stub_buffer BUFx4_ASAP7_75t_R

# Clock drivers are sized up this ladder where their sinks miss the clock
# slew limit, since repair_design leaves clock nets alone.
set eco_clock_ladder {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Repeater for the far macro clock buffers of clock nets that still miss
# the limit after the ladder, and the distance (Manhattan, um) from the
# driver beyond which such a buffer counts as far. Beyond the far reach a
# net gets the repeater even where it meets the limit before the ECO.
set eco_clock_repeater BUFx12f_ASAP7_75t_L
set eco_clock_reach 30
set eco_clock_far_reach 60
set eco_clock_far_pattern clock_macro_buffer_*

# Far macro clock buffers within this many um of each other in x and in y
# share a repeater, which takes the two buffers of one macro together
set eco_clock_group_span 20

# Timing margins in ps. The ECO reads the parasitics that sign-off
# extracts, so the margins only cover the nets that it routes again, which
# are timed on estimates until the final reports extract them. Hold under
# each sign-off mode's constraints is repaired to a wider margin, which
# leaves room for a later metal-only change that reroutes nets near a
# short path. Only the ends under that margin are padded: without that, the
# repair padded ends that met it narrowly too, and put in 216 buffers for
# two ends under 7 ps.
set eco_setup_margin 5
set eco_hold_margin 2
set eco_mode_hold_margin 9
# Rounds of detailed routing that may follow the first one, each after the
# wires of the nets in violation are taken off
set eco_route_retries 2
