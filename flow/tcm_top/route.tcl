# Global route resources

# Over the north row the south row's 2,196 request nets have only M7, and the
# router undercounts it there in two ways. With M7 as the top routing layer it
# treats a layer over a block whose obstruction reaches the layer below as
# closed, so M8 is opened to the router as well.
# It also halves M7 over the partitions as a transition layer for fat V6 vias,
# although no via can land there. M7 is raised by 80% to give the partitions
# back 90% of their tracks. That overstates M7 outside them by the same factor,
# and region adjustments to take it back left the route worse (runs/).
#
# The specification keeps signals off M8, which carries the power mesh, and
# the first detailed route left 14,323 violations there on 196,514 um of
# signal wire. So M8 stays the router's top layer, which keeps M7 open over
# the partitions, but gets no capacity, and the detailed router stops at M7.
set_routing_layers -signal M2-M8 -clock M6-M7
set_global_routing_layer_adjustment M7 -0.8
set_global_routing_layer_adjustment M8 1.0
