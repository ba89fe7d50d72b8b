# Partition routing and finishing settings

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TCM_FLOW)/tcm_part/route.tcl
