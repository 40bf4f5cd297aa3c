# laypnr keeps listed nets to a layer range in global and detailed routing, pin access aside
set_net_routing -layers $clock_layers [get_nets $trunk_nets]
puts "trunk nets held to $clock_layers: [llength $trunk_nets]"
