# Output register strip
# The lane set has a quarter of the cycle from its registers to the west edge,
# so the registers that drive po_* are kept in a strip along that edge. The
# input registers need no such help at 40% of the cycle.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_width [expr {round($::env(TCM_OUTPUT_STRIP) * $dbu)}]

set registers {}
foreach cell [get_fanin -to [get_ports po_*] -flat -startpoints_only -only_cells] {
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        lappend registers [sta::sta_to_db_inst $cell]
    }
}

set region [odb::dbRegion_create $block output_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + $strip_width}] [$core yMax]
set group [odb::dbGroup_create $region output_registers]
foreach inst $registers {
    $group addInst $inst
}
utl::info FLW 950 "[llength $registers] output registers kept within [expr {$strip_width / $dbu}] um of the west edge"
