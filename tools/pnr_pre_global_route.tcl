# Place-and-route tool options ahead of global routing
# The trunk from the clock pin to the centre tap stays on M6 and M7. Set at
# the clock tree stage, this setting is not kept to routing.
set trunk_nets [get_nets clock_trunk_*]
if {[llength $trunk_nets]} {
    set_net_routing -layers M6-M7 $trunk_nets
}
