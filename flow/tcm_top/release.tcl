# South row request registers released before legalization
# requests.tcl held them firm through global placement. They are legal
# already, and legalization and the later repairs may now treat them as
# ordinary cells.

set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
utl::info FLW 926 "Request registers released: $released cells"

# Cells off the keep-outs, before legalization
source $::env(TCM_FLOW)/tcm_top/keepouts.tcl
