# Pin placement along one die edge

# Spreads the pins evenly from start to end (um along the edge), taking the
# layers in turn and snapping each pin to its layer's track.
proc place_edge_pins {names edge layers start end} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set step [expr {($end - $start) / double($count)}]
    set taken {}
    set index 0
    foreach name $names {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set layer [$tech findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        set width [expr {double([$layer getWidth]) / $dbu}]
        set length [expr {4 * $width}]
        set along [expr {$start + ($index + 0.5) * $step}]

        if {$edge in {north south}} {
            lassign [$grid getGridPatternX 0] origin lines pitch
        } else {
            lassign [$grid getGridPatternY 0] origin lines pitch
        }
        set origin [expr {double($origin) / $dbu}]
        set pitch [expr {double($pitch) / $dbu}]
        set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
        set key $layer_name/[format %.3f $along]
        if {[dict exists $taken $key]} {
            utl::error FLW 920 "Pins $name and [dict get $taken $key] share a track on $layer_name"
        }
        dict set taken $key $name

        switch $edge {
            north {
                set location [list $along [expr {double([$die yMax]) / $dbu}]]
                set size [list $width $length]
            }
            south {
                set location [list $along [expr {double([$die yMin]) / $dbu}]]
                set size [list $width $length]
            }
            west {
                set location [list [expr {double([$die xMin]) / $dbu}] $along]
                set size [list $length $width]
            }
            east {
                set location [list [expr {double([$die xMax]) / $dbu}] $along]
                set size [list $length $width]
            }
        }
        place_pin -pin_name $name -layer $layer_name -location $location \
            -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Port names of a bus, lowest bit first
proc bus_bits {name} {
    set bits {}
    foreach port [get_ports -quiet $name] {
        lappend bits [get_full_name $port]
    }
    return [lsort -dictionary $bits]
}
