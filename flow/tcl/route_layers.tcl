# Clock routing layers

# Route the clock nets on M4 to M7 only, because the tree is sized for
# upper-metal wires and the lower layers have several times their resistance
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
puts "route_layers: signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), clocks on M4 to M7"
