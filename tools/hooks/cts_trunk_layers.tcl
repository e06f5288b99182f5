set_net_routing -layers $::CLOCK_TRUNK_LAYERS [get_nets $::trunk_nets]
