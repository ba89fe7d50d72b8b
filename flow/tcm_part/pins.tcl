# Partition pins, requests north and lane set west

source $::env(TCM_FLOW)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set edge_clearance 1.0

# Requests, lane by lane
set lanes [llength [bus_bits pi_grant*]]
set local_bits [expr {[llength [bus_bits pi_bank*]] / $lanes}]
set requests {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend requests "pi_grant\[$lane\]"
    for {set bit 0} {$bit < $local_bits} {incr bit} {
        lappend requests "pi_bank\[[expr {$lane * $local_bits + $bit}]\]"
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend requests "pi_row\[[expr {$lane * 8 + $bit}]\]"
    }
}
lappend requests pi_store pi_parity_invert

# Store data spread among the lane fields
# With the data in the east half of the edge, the top's mirrored east column
# put all four partitions' 2,560 data pins within about 70 um of the die's
# centre line, and the top's global route overflowed on M3, M5 and M7 where
# their registers stood. Interleaved in proportion, each group spans the
# whole edge.
proc interleave {major minor} {
    set total [expr {[llength $major] + [llength $minor]}]
    set merged {}
    set taken 0
    for {set index 0} {$index < $total} {incr index} {
        if {($index + 1) * [llength $minor] / $total > $taken} {
            lappend merged [lindex $minor $taken]
            incr taken
        } else {
            lappend merged [lindex $major [expr {$index - $taken}]]
        }
    }
    return $merged
}

# The DMA data is spread among the store data too. Listed after it, each
# partition's 128 DMA pins ended beside the middle channel, and the top's
# global route overflowed where 512 DMA nets met there.
set data [interleave [bus_bits pi_wdata*] [bus_bits pi_dma_wdata*]]
set requests [interleave $requests $data]

# North edge on M5 alone
# The east column of the top is mirrored about Y, and a mirrored copy cannot
# keep M3 and M5 pins on track together, since the platform's M3 and M5 tracks
# start 3 nm apart modulo 12 nm. M5 with a pin on every second track holds the
# edge's 1,110 pins.

# Clock at the centre of the north edge, controls beside it
set centre [expr {$width / 2}]
set controls [concat rst_n scan_en test_mode [bus_bits scan_in*]]
set control_span [expr {0.5 * [llength $controls]}]
set half [expr {[llength $requests] / 2}]

place_edge_pins [lrange $requests 0 [expr {$half - 1}]] north {M5} \
    $edge_clearance [expr {$centre - $control_span - 1.0}]
place_edge_pins $controls north {M5} [expr {$centre - $control_span}] [expr {$centre - 0.5}]
place_edge_pins clk north {M5} [expr {$centre - 0.25}] [expr {$centre + 0.25}]
place_edge_pins [lrange $requests $half end] north {M5} \
    [expr {$centre + 1.0}] [expr {$width - $edge_clearance}]

# Lane set, lane 0 at the top of the west edge
set lane_count [expr {[llength [bus_bits po_error*]] / 2}]
set returns {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend returns "po_data\[[expr {$lane * 32 + $bit}]\]"
    }
    lappend returns "po_error\[[expr {2 * $lane}]\]" "po_error\[[expr {2 * $lane + 1}]\]"
}
lappend returns {*}[bus_bits scan_out*]
place_edge_pins [lreverse $returns] west {M4 M6} $edge_clearance [expr {$height - $edge_clearance}]
