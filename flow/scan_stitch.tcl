# Scan chain stitching by placement, run after global placement
# TCM_SCAN_DOMAINS lists each clock with the first and last scan port bit of
# its chains. Flops are ordered in a serpentine over horizontal bands and cut
# into chains of equal length. SDFH has only QN, so every stage inverts.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {10.0 * $dbu}]
set longest_chain $::env(TCM_SCAN_LENGTH)
set first_stage_pattern [expr {[info exists ::env(TCM_SYNC_FIRST_STAGE)] ? $::env(TCM_SYNC_FIRST_STAGE) : ""}]

# Scan flops by clock
set flops_by_clock {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_names {}
    foreach clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] {
        lappend clock_names [get_name $clock]
    }
    if {[llength $clock_names] != 1} {
        utl::error FLW 940 "Scan flop [$inst getName] has clocks {$clock_names}"
    }
    dict lappend flops_by_clock [lindex $clock_names 0] $inst
}

# Net that a scan input drives, after its input buffer where it has one
proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 941 "No port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    set loads [$net getITerms]
    set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
    if {$buffer ne "" && [regexp {^BUF} [[$buffer getMaster] getName]]} {
        set buffer_output [$buffer findITerm Y]
        if {[$buffer_output getNet] eq "NULL"} {
            $buffer_output connect [odb::dbNet_create $block ${name}_buffered]
        }
        set net [$buffer_output getNet]
    }
    return $net
}

# Hands a scan output to the last stage of its chain
# The RTL ties each scan output low, and the flow has buffered that tie since.
# The last stage's net takes the place of the tie, so that the port keeps its
# output buffer.
proc drive_scan_output {block name net} {
    set port [$block findBTerm $name]
    set load_net [$port getNet]
    set load_term ""
    while {1} {
        set driver ""
        foreach term [$load_net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            utl::error FLW 946 "$name is not held by a tie cell"
        }
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            break
        }
        if {![regexp {^(BUF|HB)} $master]} {
            utl::error FLW 947 "$name is driven by $master, not by a tie cell"
        }
        set load_term [$driver findITerm A]
        set load_net [$load_term getNet]
    }

    if {$load_term eq ""} {
        $port disconnect
        $port connect $net
    } else {
        $load_term disconnect
        $load_term connect $net
    }
    if {[llength [$load_net getITerms]] == 1 && [llength [$load_net getBTerms]] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $load_net
    }
}

# Distance from an instance to a port, in dbu
proc port_distance {inst port} {
    lassign [$inst getLocation] x y
    set box [[lindex [$port getBPins] 0] getBBox]
    return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}

proc output_net {block inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $term connect $net
    }
    return $net
}

set report {}
foreach {clock first_bit last_bit} $::env(TCM_SCAN_DOMAINS) {
    if {![dict exists $flops_by_clock $clock]} {
        utl::error FLW 942 "No scan flops on clock $clock"
    }

    # Serpentine order
    set placed {}
    foreach inst [dict get $flops_by_clock $clock] {
        lassign [$inst getLocation] x y
        set band [expr {int($y / $band_height)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend placed [list $band $key $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
        lappend order [lindex $item 2]
    }

    # Equal cuts
    set chains [expr {$last_bit - $first_bit + 1}]
    set total [llength $order]
    set length [expr {int(ceil(double($total) / $chains))}]
    if {$length > $longest_chain} {
        utl::error FLW 943 "Clock $clock needs chains of $length flops, over $longest_chain"
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set bit [expr {$first_bit + $chain}]
        set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        if {[llength $members] == 0} {
            utl::error FLW 944 "Chain scan_in\[$bit\] of clock $clock is empty"
        }

        # Each chain ends at whichever of its two ends lies nearer its scan
        # output, which shortens the one chain path that is timed in
        # functional mode.
        set out_port [$block findBTerm "scan_out\[$bit\]"]
        if {[port_distance [lindex $members 0] $out_port] < [port_distance [lindex $members end] $out_port]} {
            set members [lreverse $members]
        }

        # A chain that ends on a synchronizer's first stage makes its scan
        # output a crossing, so such a flop moves one place up the chain.
        set last [lindex $members end]
        if {$first_stage_pattern ne "" && [string match $first_stage_pattern [$last getName]]} {
            set members [lreplace $members end-1 end $last [lindex $members end-1]]
        }

        set previous [port_net $block "scan_in\[$bit\]"]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [output_net $block $inst]
        }
        drive_scan_output $block "scan_out\[$bit\]" $previous
        lappend report [format "%-12s %-8s %4d  %s .. %s" "scan_in\[$bit\]" $clock [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
}

set channel [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $channel [join $report \n]
close $channel
utl::info FLW 945 "Stitched [llength $report] scan chains"
