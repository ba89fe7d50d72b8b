# Back gaps between bank pairs closed below M5
# The pairs stand 0.54 um apart, too narrow for a wire beside the banks'
# M4 obstruction, yet the detailed router ran bank 4's read data down the gap
# between banks 3 and 4 and broke M4 spacing twice (runs/).
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set banks [lsort -integer -index 0 $banks]
set tech [[ord::get_db] getTech]
set gaps 0
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 2]}]
    if {$gap > 0 && $gap < $dbu} {
        foreach layer {M1 M2 M3 M4} {
            odb::dbObstruction_create $block [$tech findLayer $layer] \
                [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]
        }
        incr gaps
    }
}
utl::info FLW 974 "Back gaps closed below M5: $gaps"

# Comb teeth removed
# The teeth under the north edge only steered placement. Left in, they keep
# the fill out of their sites, and the row pieces between them are n-wells
# without a tap, which the layout check counts.
set teeth 0
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
    incr teeth
}
utl::info FLW 976 "Comb teeth removed: $teeth"

# Electrical and timing repair on
# The route leaves about 130 slew misses and a few ps of setup. A scratch
# trial of this repair gave +2.8 ps setup and 49 slew misses (runs/).
set eco_repair 1

# Scan enable nets of more than 16 loads are split in the ECO. Their routed
# slew is mostly wire, which upsizing the driver does not reach. At 24, a
# 24-load net on a BUFx5 came to 93.9 ps at SS once the DMA pins moved.
set eco_scan_enable_fanout 16
