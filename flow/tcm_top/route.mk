# Top routing and finishing settings

# Final report
export PRE_FINAL_REPORT_TCL = $(TCM_FLOW)/tcm_top/layer_rc.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TCM_FLOW)/tcm_top/route.tcl

# The first full pass is to find every class of violation at once, so the
# global router keeps any overflow and the detailed router stops early. Its
# end iteration is the last one's index, so 1 runs two, which took 4 hours
# and 41.5 GB on 8 threads. The route ECO is left out, since rerouting the
# nets of tens of thousands of violations would be a second full route.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 1
export TCM_ECO_ITERATIONS = 0

# GDS
# The partition's layout goes into the top's GDS in place of its abstract.
export ADDITIONAL_GDS = $(TCM_ROOT)/build/flow/tcm_part/results/asap7/tcm_part/base/6_final.gds

# As in the partition, timing is repaired after the tree, and the repair
# after global route is left out, since it reroutes incrementally.
export SKIP_INCREMENTAL_REPAIR = 1
