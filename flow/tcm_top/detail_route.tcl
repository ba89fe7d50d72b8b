# Detailed route layers
# The global route opens M8 with no capacity, and the block keeps M8 as its
# top routing layer, which detailed_route would follow. Signals stop at M7,
# as the specification asks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
