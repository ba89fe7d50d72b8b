# Global route resources

# Over the north row the south row's 2,196 request nets have only M7, and the
# router undercounts it there in two ways. With M7 as the top routing layer it
# treats a layer over a block whose obstruction reaches the layer below as
# closed, so signals get M8 as well (the mesh's straps leave about 78% of it).
# It also halves M7 over the partitions as a transition layer for fat V6 vias,
# although no via can land there. M7 is raised by 80% to give the partitions
# back 90% of their tracks. That overstates M7 outside them by the same factor,
# and region adjustments to take it back left the route worse (runs/).
set_routing_layers -signal M2-M8 -clock M6-M7
set_global_routing_layer_adjustment M7 -0.8

