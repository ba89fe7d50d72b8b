# Setup repair after legalization
# The flow repairs setup only after the clock tree, but the top's long band
# and strip paths need buffering before the tree is built on them. The repair
# drops some buffers over the partitions, so keepouts.tcl moves them off
# before the second legalization.

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# The repair reached its best within about 300 iterations and then
# oscillated for over 600 more, so it stops there.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 300 -verbose

source $::env(TCM_FLOW)/tcm_top/keepouts.tcl
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
optimize_mirroring
utl::info FLW 962 "Placement violations after repair [check_placement -verbose]."

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
