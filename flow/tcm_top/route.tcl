# Global route resources
# Over the north row M7 is the only free layer, and it carries the south row's
# 2,196 request nets. At the platform's 25% reserve the router put nets on the
# blocked layers over the north partitions (235,797 overflow in all), so M7
# holds back 10%. That gave M7 31% more tracks but cut the overflow only to
# 206,406, most of it still over the north partitions (runs/).
set_global_routing_layer_adjustment M7 0.10
