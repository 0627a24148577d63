# Clock trunk layers

# Keep the trunk nets on the trunk layers, since the router only takes the layers of a net from this command
set_net_routing -layers $::trunk_layers $::trunk_nets
