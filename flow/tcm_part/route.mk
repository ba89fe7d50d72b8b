# Partition routing and finishing settings

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TCM_FLOW)/tcm_part/route.tcl

# The incremental global route after the resizer's repair ran for over
# 40 minutes without finishing, a known weakness of this router. Timing is
# repaired after the tree instead (post_cts.tcl), and slew at the final
# report and sign-off.
export SKIP_INCREMENTAL_REPAIR = 1
