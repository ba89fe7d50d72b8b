# Top routing and finishing settings

# Final report
export PRE_FINAL_REPORT_TCL = $(TCM_FLOW)/tcm_top/layer_rc.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TCM_FLOW)/tcm_top/route.tcl

# The first full pass is to find every class of violation at once, so the
# global router keeps any overflow and the detailed router stops early. Its
# end iteration is the last one's index. Two iterations took 4 hours and
# 41.5 GB on 8 threads, so the route now stops after the first, which gives
# the routed parasitics that the tree and timing are judged on, and the
# route ECO is left out, since rerouting the nets of tens of thousands of
# violations would be a second full route.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 0

# The detailed router takes its layers from the block, where route.tcl left
# M8 open for the global router, so detail_route.tcl sets M2 to M7 first.
# detailed_route no longer takes layer arguments (DRT-0509).
export PRE_DETAIL_ROUTE_TCL = $(TCM_FLOW)/tcm_top/detail_route.tcl
export DETAILED_ROUTE_ARGS = -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5
export TCM_ECO_ITERATIONS = 0

# GDS
# The partition's layout goes into the top's GDS in place of its abstract.
export ADDITIONAL_GDS = $(TCM_ROOT)/build/flow/tcm_part/results/asap7/tcm_part/base/6_final.gds

# As in the partition, timing is repaired after the tree, and the repair
# after global route is left out, since it reroutes incrementally.
export SKIP_INCREMENTAL_REPAIR = 1
