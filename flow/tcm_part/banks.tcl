# Bank placement in mirrored pairs along the south edge
# Each pair faces its pin edges (the macro's west edge, M4) across a channel
# kept free of rows, and the pairs stand back to back. Rows shorter than 14 um
# get no tap, so the channels are routing only and the hold buffers for the
# bank inputs sit north of the banks. The row of banks is flush with the
# core's south and east edges, which leaves a strip on the west for the lane
# select and output registers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set pin_channel 6.0
set back_gap 0.54

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
set bank_count [llength $banks]
if {$bank_count % 2} {
    utl::error FLW 930 "Banks come in pairs, found $bank_count"
}

set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set pair_width [expr {2 * $bank_width + $pin_channel}]
set row_width [expr {$bank_count / 2 * $pair_width + ($bank_count / 2 - 1) * $back_gap}]

set x [expr {double([$core xMax]) / $dbu - $row_width}]
set y [expr {double([$core yMin]) / $dbu}]
foreach {left right} $banks {
    # Pins face east on the mirrored bank and west on the upright one.
    place_macro -macro_name $left -location [list $x $y] -orientation MY
    place_macro -macro_name $right -location [list [expr {$x + $bank_width + $pin_channel}] $y] -orientation R0
    set x [expr {$x + $pair_width + $back_gap}]
}

