# Top outline from the partition's size and the band's routing
# The partitions form a 2x2 array with 12 um channels on the core's south edge.
# The north band above it holds the scheduler, merge and load stages and
# carries the horizontal routes between them, the strips and the centre line.
# The die is 1.3:1, and the side strips take the rest of its width.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster tcm_part]
set part_width [expr {double([$partition getWidth]) / $dbu}]
set part_height [expr {double([$partition getHeight]) / $dbu}]

set channel $::env(TCM_CHANNEL)
set band $::env(TCM_BAND)
set margin $::env(CORE_MARGIN)
set aspect $::env(TCM_ASPECT)

foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set array_width [expr {2 * $part_width + $channel}]
set array_height [expr {2 * $part_height + $channel}]
set core_height [expr {ceil(($array_height + $band) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [expr {ceil(($aspect * $die_height - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set strip [expr {($core_width - $array_width) / 2}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 911 [format "Outline: die %.2f x %.2f um, array %.2f x %.2f um, band %.2f um, strips %.2f um" \
    $die_width $die_height $array_width $array_height [expr {$core_height - $array_height}] $strip]

# Starting utilization outside the macros
# The clock-gated netlist has 11,380 um2 of cells, scan flops included. With
# the 100 um band the core is 419.4 x 322.1 um (135,100 um2), the partitions
# take 4 x 13,164 um2 and the scalar banks 4 x 375 um2, so 80,940 um2 are left
# and the cells start at 14%. A start of 40 to 45% would need a band of about
# 28 um and strips of about 31 um, far too little for the band's routing. So
# the band is set by its routing, and the cell area is only held below the
# limit here.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {$core_width * $core_height - $macro_area}]
set start [expr {100.0 * $cell_area / $free_area}]
utl::info FLW 912 [format "Cells %.0f um2 on %.0f um2 outside the macros, %.1f%%" $cell_area $free_area $start]
if {$start > $::env(TCM_FREE_UTILIZATION)} {
    utl::error FLW 913 [format "Starting utilization %.1f%% outside the macros, limit %s%%" \
        $start $::env(TCM_FREE_UTILIZATION)]
}
