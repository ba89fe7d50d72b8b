# Floorplan and scan check of a placed level, against its flow settings
# Run in the level's ORFS environment with CHECK_ODB naming the database:
#   make tcm_part-check, make tcm_top-check
# Exits with 1 on any miss.

set misses 0
proc miss {message} {
    global misses
    incr misses
    puts "MISS  $message"
}
proc pass {message} {
    puts "ok    $message"
}
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set results [file dirname $::env(CHECK_ODB)]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set design [$block getName]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Outline
set aspect [expr {$core_width / $core_height}]
if {abs($aspect / $::env(TCM_ASPECT) - 1.0) > 0.01} {
    miss [format "core aspect %.3f, target %s" $aspect $::env(TCM_ASPECT)]
} else {
    pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}

# Starting utilization
# Counted on the synthesized netlist, as the outline was.
if {[info exists ::env(TCM_UTILIZATION)]} {
    set synth_db [odb::dbDatabase_create]
    odb::read_db $synth_db $results/1_synth.odb
    set synth_area 0.0
    foreach inst [[[$synth_db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set start [expr {100.0 * $synth_area / ($core_width * $core_height)}]
    if {abs($start - $::env(TCM_UTILIZATION)) > 1.0} {
        miss [format "starting utilization %.1f%%, target %s%%" $start $::env(TCM_UTILIZATION)]
    } else {
        pass [format "starting utilization %.1f%%" $start]
    }
}

# Starting utilization outside the macros
if {[info exists ::env(TCM_FREE_UTILIZATION)]} {
    set synth_db [odb::dbDatabase_create]
    odb::read_db $synth_db $results/1_synth.odb
    set synth_cells 0.0
    set synth_macros 0.0
    foreach inst [[[$synth_db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set synth_macros [expr {$synth_macros + $area}]
        } else {
            set synth_cells [expr {$synth_cells + $area}]
        }
    }
    set start [expr {100.0 * $synth_cells / ($core_width * $core_height - $synth_macros)}]
    if {$start > $::env(TCM_FREE_UTILIZATION)} {
        miss [format "starting utilization outside the macros %.1f%%, limit %s%%" $start $::env(TCM_FREE_UTILIZATION)]
    } else {
        pass [format "starting utilization outside the macros %.1f%%" $start]
    }
}

# Placed utilization
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set flops {}
set other_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set name [$master getName]
    if {[string match SDFH* $name]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|SDFL)} $name]} {
        lappend other_flops [$inst getName]
    }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$unplaced > 0} {
    miss "$unplaced instances unplaced"
}
if {$placed > $::env(TCM_PLACED_UTILIZATION)} {
    miss [format "placed utilization %.1f%%, limit %s%%" $placed $::env(TCM_PLACED_UTILIZATION)]
} else {
    pass [format "placed utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $placed $cell_area $macro_area]
}

# Keep-outs
# No row may lie within the row halo of a macro, and every row segment is long
# enough for its taps.
set halo_x [expr {$::env(MACRO_ROWS_HALO_X) - 0.01}]
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) - 0.01}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set short_rows 0
set halo_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < $::env(TCM_MIN_ROW)} {
        incr short_rows
    }
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[um [$box xMax]] > [um [$keep xMin]] - $halo_x && [um [$box xMin]] < [um [$keep xMax]] + $halo_x
            && [um [$box yMax]] > [um [$keep yMin]] - $halo_y && [um [$box yMin]] < [um [$keep yMax]] + $halo_y} {
            incr halo_rows
        }
    }
}
if {$short_rows > 0} {
    miss "$short_rows rows shorter than $::env(TCM_MIN_ROW) um"
} else {
    pass "every row at least $::env(TCM_MIN_ROW) um"
}
if {$halo_rows > 0} {
    miss "$halo_rows rows inside a macro halo"
} else {
    pass "no row inside a macro halo"
}
set inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax]
            && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
            incr inside
        }
    }
}
if {$inside > 0} {
    miss "$inside cells overlap a macro"
} else {
    pass "no cell over a macro"
}

# Pin sides and layers
# TCM_PIN_SIDES holds PATTERN:SIDE:LAYER,LAYER entries, the first match binds.
proc side_of {box die} {
    set sides {}
    if {[$box yMax] == [$die yMax]} { lappend sides north }
    if {[$box yMin] == [$die yMin]} { lappend sides south }
    if {[$box xMin] == [$die xMin]} { lappend sides west }
    if {[$box xMax] == [$die xMax]} { lappend sides east }
    return $sides
}
set pin_misses 0
set pin_count 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set rule ""
    foreach entry $::env(TCM_PIN_SIDES) {
        lassign [split $entry :] pattern side layers
        if {[string match $pattern $name]} {
            set rule [list $side [split $layers ,]]
            break
        }
    }
    if {$rule eq ""} {
        miss "port $name has no side in TCM_PIN_SIDES"
        incr pin_misses
        continue
    }
    lassign $rule side layers
    set pins [$port getBPins]
    if {[llength $pins] == 0} {
        miss "port $name is not placed"
        incr pin_misses
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$side ni [side_of $box $die] || $layer ni $layers} {
                if {$pin_misses < 20} {
                    miss "port $name on [side_of $box $die] $layer, wanted $side $layers"
                }
                incr pin_misses
            }
        }
    }
    incr pin_count
}
if {$pin_misses == 0} {
    pass "$pin_count ports on their sides and layers"
} elseif {$pin_misses >= 20} {
    miss "$pin_misses port misses in all"
}

# Partition clock pin at the centre of its north edge
if {$design eq "tcm_part"} {
    set clock_port [$block findBTerm clk]
    set clock_box [[lindex [$clock_port getBPins] 0] getBBox]
    set offset [expr {abs(([um [$clock_box xMin]] + [um [$clock_box xMax]]) / 2 - [um [$die xMax]] / 2)}]
    if {$offset > 2.0} {
        miss [format "clk is %.1f um off the centre of the north edge" $offset]
    } else {
        pass [format "clk %.2f um from the centre of the north edge" $offset]
    }
}

# Macros
# Banks stand in pairs along the south edge (within the half micron that
# place_macro takes to put their pins on track), the left one mirrored, so that
# their pin edges face each other.
proc check_bank_pairs {banks edge_y} {
    set by_x {}
    foreach bank $banks {
        lappend by_x [list [[$bank getBBox] xMin] $bank]
    }
    set by_x [lsort -integer -index 0 $by_x]
    foreach {left right} $by_x {
        set left [lindex $left 1]
        set right [lindex $right 1]
        if {$right eq ""} {
            miss "bank [$left getName] has no partner"
            continue
        }
        set pair "[$left getName] / [$right getName]"
        if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
            miss "pair $pair oriented [$left getOrient] / [$right getOrient], wanted MY / R0"
        } elseif {[um [expr {[[$left getBBox] yMin] - $edge_y}]] > 0.5 || [um [expr {[[$right getBBox] yMin] - $edge_y}]] > 0.5} {
            miss "pair $pair is off the south edge"
        } else {
            pass [format "pair %s faces across %.2f um" $pair \
                [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]]
        }
    }
}

set banks {}
set partitions {}
foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {$master eq "fakeram7_256x34"} {
        lappend banks $macro
    } elseif {$master eq "tcm_part"} {
        lappend partitions $macro
    }
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        miss "macro [$macro getName] leaves the core"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "macro [$macro getName] is not fixed"
    }
}

if {$design eq "tcm_part"} {
    if {[llength $banks] != $::env(TCM_BANKS)} {
        miss "[llength $banks] banks, wanted $::env(TCM_BANKS)"
    }
    check_bank_pairs $banks [$core yMin]
}

if {$design eq "tcm_top"} {
    # Partitions in a 2x2 array, the east column mirrored about Y
    set wanted {u_part_nw R0 u_part_ne MY u_part_sw R0 u_part_se MY}
    foreach {name orientation} $wanted {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            miss "no partition $name"
        } elseif {[$inst getOrient] ne $orientation} {
            miss "$name oriented [$inst getOrient], wanted $orientation"
        } else {
            pass "$name at [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]], $orientation"
        }
    }
    set nw [[$block findInst u_part_nw] getBBox]
    set ne [[$block findInst u_part_ne] getBBox]
    set sw [[$block findInst u_part_sw] getBBox]
    set vertical [um [expr {[$ne xMin] - [$nw xMax]}]]
    set horizontal [um [expr {[$nw yMin] - [$sw yMax]}]]
    if {$vertical > $::env(TCM_CHANNEL) || $horizontal > $::env(TCM_CHANNEL)} {
        miss [format "channels %.2f and %.2f um, limit %s um" $vertical $horizontal $::env(TCM_CHANNEL)]
    } else {
        pass [format "channels %.2f um (vertical) and %.2f um (horizontal)" $vertical $horizontal]
    }
    if {[llength $banks] != 4} {
        miss "[llength $banks] scalar banks, wanted 4"
    }

    # Hard placement blockage over each partition
    set open_partitions {}
    foreach partition $partitions {
        set keep [$partition getBBox]
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {![$blockage isSoft] && [$box xMin] <= [$keep xMin] && [$box yMin] <= [$keep yMin]
                && [$box xMax] >= [$keep xMax] && [$box yMax] >= [$keep yMax]} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend open_partitions [$partition getName]
        }
    }
    if {[llength $open_partitions] > 0} {
        miss "no placement blockage over [join $open_partitions {, }]"
    } else {
        pass "placement blockages over the [llength $partitions] partitions"
    }
}

# Routing layers
set tech [[ord::get_db] getTech]
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) ne $::env(TCM_TOP_LAYER)} {
    miss "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), wanted $::env(TCM_TOP_LAYER)"
} else {
    pass "signals routed up to $::env(MAX_ROUTING_LAYER)"
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set supply [expr {[$port getSigType] in {POWER GROUND}}]
            if {!$supply && $level > $top_layer} {
                miss "port [$port getName] on [[$box getTechLayer] getName], above $::env(MAX_ROUTING_LAYER)"
            }
            if {$supply && [[$box getTechLayer] getName] ne $::env(TCM_SUPPLY_LAYER)} {
                miss "supply pin [$port getName] on [[$box getTechLayer] getName], wanted $::env(TCM_SUPPLY_LAYER)"
            }
        }
    }
}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL" || [llength [$supply getBTerms]] == 0} {
        miss "no $net pins"
    }
}

# Scan chains
# Each chain runs from scan_in[k] through SI and QN to scan_out[k]. Repair may
# have put buffers or inverters on a link, so each link is followed through
# them.
proc next_link {net bit} {
    set frontier [list $net]
    for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
        set following {}
        foreach net $frontier {
            foreach port [$net getBTerms] {
                if {[$port getName] eq "scan_out\[$bit\]"} {
                    return end
                }
            }
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set inst [$term getInst]
                set pin [[$term getMTerm] getName]
                if {$pin eq "SI"} {
                    return $inst
                }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend following [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $following
    }
    return ""
}

set chain_of {}
set longest 0
set chains 0
foreach {clock first last} $::env(TCM_SCAN_DOMAINS) {
    for {set bit $first} {$bit <= $last} {incr bit} {
        set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
        set length 0
        set ended 0
        while {$net ne "NULL" && $length <= 10000} {
            set next [next_link $net $bit]
            if {$next eq "end"} {
                set ended 1
                break
            }
            if {$next eq "" || [dict exists $chain_of [$next getName]]} {
                break
            }
            dict set chain_of [$next getName] $bit
            incr length
            set net [[$next findITerm QN] getNet]
        }
        if {!$ended} {
            miss "chain scan_in\[$bit\] does not reach scan_out\[$bit\] ($length flops)"
        } elseif {$length > $::env(TCM_SCAN_LENGTH)} {
            miss "chain scan_in\[$bit\] has $length flops, limit $::env(TCM_SCAN_LENGTH)"
        }
        set longest [expr {max($longest, $length)}]
        incr chains
    }
}
set loose 0
foreach flop $flops {
    if {![dict exists $chain_of [$flop getName]]} {
        incr loose
    }
}
if {$loose > 0} {
    miss "$loose of [llength $flops] scan flops on no chain"
} else {
    pass "[llength $flops] scan flops on $chains chains, longest $longest"
}
if {[llength $other_flops] > 0} {
    miss "[llength $other_flops] flops without scan, first [lindex $other_flops 0]"
}

if {$misses > 0} {
    puts "check_floorplan: $design FAILED with $misses misses"
    exit 1
}
puts "check_floorplan: $design passed"
