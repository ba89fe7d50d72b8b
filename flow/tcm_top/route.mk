# Top routing and finishing settings

# Final report
export PRE_FINAL_REPORT_TCL = $(TCM_FLOW)/tcm_top/layer_rc.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TCM_FLOW)/tcm_top/route.tcl

# The band's lower middle still overflows in global route (runs/). The first
# full pass routes through it anyway, to find every class of violation at
# once, so the router keeps the overflow and the detailed router stops early.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 8
export TCM_ECO_ITERATIONS = 3

# As in the partition, timing is repaired after the tree, and the repair
# after global route is left out, since it reroutes incrementally.
export SKIP_INCREMENTAL_REPAIR = 1
