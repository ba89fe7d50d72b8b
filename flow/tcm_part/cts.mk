# Partition clock tree settings

# Clock tree
# Timing is repaired after the tree in post_cts.tcl, once the SDC has been
# read against the built tree. The tree above the leaves runs on M5 and M6.
export TCM_BANK_MASTER = fakeram7_256x34
export TCM_CLOCK_LAYER = M5
export TCM_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TCM_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TCM_FLOW)/post_cts.tcl

# Margins for the route
# The routed partition read 20 ps worse setup than the flow did after the
# tree (-17.9 ps against +2.6 ps) and had 1,104 slew misses, so the repair
# after the tree aims 20 ps and 30% inside the limits.
export SETUP_SLACK_MARGIN = 20
export TCM_SLEW_MARGIN = 30

# The specification's BUFx2 on clk sees only this buffer's input, placed at
# the pin (pre_cts.tcl). Without it, clk and the root buffer's input were
# over the slew limit at sign-off (92.6 and 95.6 ps).
export TCM_CLOCK_PIN_BUFFER = BUFx24_ASAP7_75t_L

# Clock slew
# The tree's nets are split until their estimated slew is 15% inside the
# 45 ps clock limit, which leaves room for the 9% that the routed clock nets
# read above the placement estimate. Each pair of banks, whose clock pins
# lie 6 um apart, shares a branch buffer.
export TCM_CLOCK_SLEW_MARGIN = 15
export TCM_BANK_GROUP_UM = 15
