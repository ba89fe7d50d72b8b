# Top routing and finishing settings

# Final report
export PRE_FINAL_REPORT_TCL = $(TCM_FLOW)/tcm_top/layer_rc.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TCM_FLOW)/tcm_top/route.tcl
