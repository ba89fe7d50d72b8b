# Top routing and finishing settings

# Final report
export PRE_FINAL_REPORT_TCL = $(TCM_FLOW)/tcm_top/layer_rc.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TCM_FLOW)/tcm_top/route.tcl

# The global router may end with no overflow, and the detailed router runs
# to its default end, so that the route ECO (flow/eco_route.tcl) and the swap
# to SLVT start from a clean route. The route after the tree reports its
# congestion every five of its 30 extra iterations.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# The detailed router takes its layers from the block, where route.tcl left
# M8 open for the global router, so detail_route.tcl sets M2 to M7 first.
# detailed_route no longer takes layer arguments (DRT-0509).
export PRE_DETAIL_ROUTE_TCL = $(TCM_FLOW)/tcm_top/detail_route.tcl

# GDS
# The partition's layout goes into the top's GDS in place of its abstract.
export ADDITIONAL_GDS = $(TCM_ROOT)/build/flow/tcm_part/results/asap7/tcm_part/base/6_final.gds

# As in the partition, timing is repaired after the tree, and the repair
# after global route is left out, since it reroutes incrementally.
export SKIP_INCREMENTAL_REPAIR = 1
