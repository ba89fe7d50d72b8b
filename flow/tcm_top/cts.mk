# Top clock tree settings

# Clock tree
# Timing is repaired after the tree in post_cts.tcl, once the SDC has been
# read against the built tree. The trunk and branches run on M6 and M7, and
# the scalar banks are hung on the register tree.
export TCM_BANK_MASTER = fakeram7_256x34
export TCM_CLOCK_LAYER = M6
export TCM_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TCM_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TCM_FLOW)/post_cts.tcl
