# Sourced by the node flow (NET_LAYERS_TCL) with layer_nets and layer_range
# set. The router keeps these nets, and those behind buffers that repair adds
# to them, on the layers given.
set_net_routing -layers $layer_range [get_nets $layer_nets]
