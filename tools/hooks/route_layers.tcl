# Clock trunk layers

# Keep the trunk nets on their layers through global and detailed routing.
# The router's own net setting holds the trunks behind the clock gates too,
# which the clock layer range of the routing set-up leaves free.
if {[llength $::clock_trunk_nets] == 0} {
  error "route_layers: no clock trunk net to hold"
}
set_net_routing -layers $::clock_trunk_layers {*}$::clock_trunk_nets
