# Global route resources
# The platform holds back a quarter of every layer for the detailed router.
# The crossbar under the north edge then overflowed by one or two tracks in
# about 950 gcells (runs/), so we hold back 15% instead.
set_global_routing_layer_adjustment M2-M6 0.15
