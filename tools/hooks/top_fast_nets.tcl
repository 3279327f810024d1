# Layers of the top's fast and long nets ($fast_nets on $fast_layers,
# $long_nets on $long_net_layers), which the router and the repairs keep to
set_net_routing -layers $::fast_layers [get_nets $::fast_nets]
set_net_routing -layers $::long_net_layers [get_nets $::long_nets]
