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

# Comb under the north edge
# The input registers gathered in the four microns under the request pins at
# 96% cell area, and the detailed router could not clear M2 to M4 there. Hard
# blockage teeth over 37.5% of the top 8 um keep that strip at most about 60%
# full and leave the router gaps to drop from the M5 pins.
set comb_depth [expr {round(8.1 * $dbu)}]
set tooth [expr {round(1.62 * $dbu)}]
set comb_pitch [expr {round(4.32 * $dbu)}]
# The teeth stay 3 um clear of the row ends and step past the tap cells,
# which stand every 25 um along each row.
set row_end [expr {round(3.0 * $dbu)}]
set comb_bottom [expr {[$core yMax] - $comb_depth}]
set taps {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match TAP* [$inst getName]] && [$box yMax] > $comb_bottom} {
        lappend taps [list [$box xMin] [$box xMax]]
    }
}
set teeth 0
set x [expr {[$core xMin] + $row_end}]
while {$x + $tooth <= [$core xMax] - $row_end} {
    set clear 1
    foreach tap $taps {
        lassign $tap left right
        if {$x < $right && $x + $tooth > $left} {
            set x $right
            set clear 0
        }
    }
    if {$clear} {
        odb::dbBlockage_create $block $x $comb_bottom [expr {$x + $tooth}] [$core yMax]
        incr teeth
        incr x $comb_pitch
    }
}
utl::info FLW 951 "$teeth blockage teeth under the north edge"
