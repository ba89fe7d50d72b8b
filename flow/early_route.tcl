# Global route of a placed level ahead of the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# The level's own route settings, as its global route stage reads them
set route_settings $::env(TCM_FLOW)/$::env(DESIGN_NAME)/route.tcl
if {[file exists $route_settings]} {
    source $route_settings
}

pin_access
global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_iter_step 5 \
    -congestion_report_file $::env(REPORTS_DIR)/early_route_congestion.rpt
set guide_file $::env(RESULTS_DIR)/early_route.guide
write_guides $guide_file

# Regions of the floorplan
# The band lies above the partitions, the channel between their rows, and the
# strips beside them. Each region is a list of x and y ranges in dbu.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set part_left 1e12
set part_right 0
set part_top 0
set north_bottom 1e12
set south_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tcm_part"} {
        continue
    }
    set box [$inst getBBox]
    set part_left [expr {min($part_left, [$box xMin])}]
    set part_right [expr {max($part_right, [$box xMax])}]
    set part_top [expr {max($part_top, [$box yMax])}]
    if {[$box yMin] > [$die yMin] + 1000} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    } else {
        set south_top [expr {max($south_top, [$box yMax])}]
    }
}

# Tracks of a layer between two coordinates, across its preferred direction
# M2 has one pattern for each track of a row, so every pattern counts.
proc track_count {layer low high} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set patterns [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
    set tracks 0
    for {set index 0} {$index < $patterns} {incr index} {
        if {$horizontal} {
            lassign [$grid getGridPatternY $index] origin count step
        } else {
            lassign [$grid getGridPatternX $index] origin count step
        }
        set first [expr {max(0, int(ceil(double($low - $origin) / $step)))}]
        set last [expr {min($count - 1, int(floor(double($high - $origin) / $step)))}]
        incr tracks [expr {max(0, $last - $first + 1)}]
    }
    return $tracks
}

# Guides across the two cuts
# Horizontal guides that cross the die's vertical centre line are counted by
# the region they lie in, and vertical guides that cross the band's lower edge
# by the column they lie in.
set centre_cut {}
set band_cut {}
set channel [open $guide_file]
while {[gets $channel line] >= 0} {
    if {[llength $line] != 5} {
        continue
    }
    lassign $line x1 y1 x2 y2 layer_name
    if {$x1 < $centre_x && $x2 > $centre_x} {
        set y [expr {($y1 + $y2) / 2}]
        if {$y > $part_top} {
            set region band
        } elseif {$y > $south_top && $y < $north_bottom} {
            set region channel
        } else {
            set region partitions
        }
        dict incr centre_cut $layer_name/$region
    }
    if {$y1 < $part_top && $y2 > $part_top} {
        set x [expr {($x1 + $x2) / 2}]
        if {$x < $part_left} {
            set region west
        } elseif {$x > $part_right} {
            set region east
        } elseif {abs($x - $centre_x) < 6 * $dbu} {
            set region channel
        } else {
            set region partitions
        }
        dict incr band_cut $layer_name/$region
    }
}
close $channel

set report $::env(REPORTS_DIR)/early_route_cuts.txt
set out [open $report w]
puts $out [format "Horizontal guides across x = %.2f um, against the layer's tracks in the region" [expr {double($centre_x) / $dbu}]]
foreach {region low high} [list band $part_top [$die yMax] channel $south_top $north_bottom partitions [$die yMin] $part_top] {
    foreach layer_name {M2 M4 M6} {
        set layer [$tech findLayer $layer_name]
        set tracks [track_count $layer $low $high]
        set used [expr {[dict exists $centre_cut $layer_name/$region] ? [dict get $centre_cut $layer_name/$region] : 0}]
        set share [expr {$tracks > 0 ? 100.0 * $used / $tracks : 0.0}]
        puts $out [format "  %-10s %-3s %6d guides %6d tracks %5.1f%%" $region $layer_name $used $tracks $share]
    }
}
puts $out [format "Vertical guides across y = %.2f um, against the layer's tracks in the column" [expr {double($part_top) / $dbu}]]
set columns [list west [$die xMin] $part_left channel [expr {$centre_x - 6 * $dbu}] [expr {$centre_x + 6 * $dbu}] \
    east $part_right [$die xMax]]
foreach {region low high} $columns {
    foreach layer_name {M3 M5 M7} {
        set layer [$tech findLayer $layer_name]
        set tracks [track_count $layer $low $high]
        set used [expr {[dict exists $band_cut $layer_name/$region] ? [dict get $band_cut $layer_name/$region] : 0}]
        set share [expr {$tracks > 0 ? 100.0 * $used / $tracks : 0.0}]
        puts $out [format "  %-10s %-3s %6d guides %6d tracks %5.1f%%" $region $layer_name $used $tracks $share]
    }
}
foreach layer_name {M3 M5 M7} {
    set used [expr {[dict exists $band_cut $layer_name/partitions] ? [dict get $band_cut $layer_name/partitions] : 0}]
    puts $out [format "  %-10s %-3s %6d guides" partitions $layer_name $used]
}
close $out
puts "Wrote $report"
