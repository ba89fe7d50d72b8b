# Cells off the keep-outs
# Repair buffers long nets along their Steiner trees, and a few thousand of
# those buffers land over a partition or the horizontal channel, up to 60 um
# from a free row. The legalizer searched for over an hour and then failed on
# them (DPL-0036). So each such cell first moves straight across to the
# nearest point outside every keep-out and every macro's row halo, which is
# the nearest point on a row, and is legalized from there. The vertical
# channel has no rows, since its 12 um are less than two row halos.
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Tap cells under the hard blockages
# Tapcell fills the rows of the horizontal channel too, but no cell can stand
# there, and legalization's check counts those taps as misplaced (DPL-0004).
set removed 0
foreach inst [$block getInsts] {
    if {![string match TAP* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach blockage $boxes {
        lassign $blockage left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
utl::info FLW 928 "Tap cells removed under the hard blockages: $removed"

set dbu [$block getDbUnitsPerMicron]
lassign $::env(TCM_ROW_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
}

proc overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
            return 1
        }
    }
    return 0
}

set moved 0
set stuck 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [expr {[$box xMax] - $x}]
    set height [expr {[$box yMax] - $y}]
    if {![overlaps $boxes $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
        continue
    }
    set best ""
    set best_distance 0
    foreach edge $boxes {
        lassign $edge left bottom right top
        foreach candidate [list [list [expr {$left - $width}] $y] [list $right $y] \
            [list $x [expr {$bottom - $height}]] [list $x $top]] {
            lassign $candidate cx cy
            if {$cx < [$core xMin] || $cy < [$core yMin] || $cx + $width > [$core xMax] || $cy + $height > [$core yMax]} {
                continue
            }
            if {[overlaps $boxes $cx $cy [expr {$cx + $width}] [expr {$cy + $height}]]} {
                continue
            }
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        incr stuck
        continue
    }
    $inst setLocation {*}$best
    incr moved
}
utl::info FLW 927 "Cells moved off the keep-outs before legalization: $moved, left: $stuck"
