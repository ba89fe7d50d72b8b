# Top outline from the partition's size
# The partitions form a 2x2 array with 12 um channels on the core's south edge.
# The north band above it holds the scheduler, merge and load stages and
# carries the centre-line crossings on M4 and M6 (about 2,500 nets at 36
# tracks a micron, so about 70 um). The die is 1.3:1, and the side strips take
# the rest of its width.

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
