# Route ECO on the routed database
# Nets that the detailed router left in violation lose their wires and are
# routed again, after a level's own changes (flow/LEVEL/eco.tcl) go in. A level
# whose script sets eco_repair also has slew, setup and hold repaired on its
# extracted routes first. The rows are filled again at the end.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Route layers
# The level's global route settings apply to the incremental global route
# too. The top opens M8 to the global router with no capacity, and
# detailed_route takes its layers from the block, so it gets the level's own
# signal layers for each of its runs.
set route_settings $::env(TCM_FLOW)/$::env(DESIGN_NAME)/route.tcl
if {[file exists $route_settings]} {
    source $route_settings
}
set tech [ord::get_db_tech]
set global_layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set detail_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Nets named in a router report
proc report_nets {report} {
    if {![file exists $report]} {
        utl::error FLW 970 "No detailed route report $report"
    }
    set stream [open $report]
    set names {}
    set violations 0
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS} && $name ni $names} {
                lappend names $name
            }
        }
    }
    close $stream
    return [list $violations $names]
}

lassign [report_nets $::env(REPORTS_DIR)/5_route_drc.rpt] violations names
utl::info FLW 971 "Router report: $violations violations on [llength $names] signal nets"

# Pins that an earlier try found no access point for, named by the Makefile
set pin_list $::env(RESULTS_DIR)/5_eco_pins.txt
if {[file exists $pin_list]} {
    set stream [open $pin_list]
    set pins [split [string trim [read $stream]] "\n"]
    close $stream
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 980 "No instance for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {[$net getName] ni $names} {
            lappend names [$net getName]
            incr violations
        }
    }
    utl::info FLW 981 "Pins without an access point in an earlier try: [llength $pins]"
}

set level_eco $::env(TCM_FLOW)/$::env(DESIGN_NAME)/eco.tcl
if {[file exists $level_eco]} {
    source $level_eco
}

# Pins of every net, to find the nets that the repair touches
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# The farther half of a net's loads from its driver, with their places
proc far_half {net} {
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] < 4} {
        return {}
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set ranked {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    return [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
}

# A level may set TCM_ECO_ITERATIONS to 0 to take the router's result as it
# stands, as the top's first full pass does while its violations are counted
# in tens of thousands and a reroute of their nets would be a full route.
set iterations 10
if {[info exists ::env(TCM_ECO_ITERATIONS)]} {
    set iterations $::env(TCM_ECO_ITERATIONS)
}
if {$iterations == 0} {
    utl::info FLW 982 "Route ECO left out: the router's result stands"
    set violations 0
}

set repair [expr {[info exists eco_repair] && $eco_repair && $iterations > 0}]
if {$repair} {
    set ::clock_tree_built 1
    source $::env(TCM_SDC)
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_3_fillcell.spef
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    utl::info FLW 977 "Before the repair: slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
    set pins_before [net_pins $block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
}

if {$violations > 0 || $repair} {
    # The fill goes in again at the end. Left in, it took the access points
    # of a scan enable pin next to new slew buffers, on a net the ECO never
    # touched, and the router stopped (DRT-1231).
    remove_fillers
    set_routing_layers -signal $global_layers
    global_route -start_incremental

    if {$repair} {
        # Drivers of the routed slew misses
        # The repair below works on global-route estimates, which put some of the
        # partition's scan enable nets 30 ps under their routed slew (117 ps at SS
        # on a BUFx10 with 44 loads), and a larger margin there buffered thousands
        # of nets. So first each buffer that drives a pin within 10% of the limit
        # on the extracted routes gets at least twice its drive, judged again on
        # the same routes, up to three times.
        set strengths {2 BUFx2 3 BUFx3 4 BUFx4f 5 BUFx5 6 BUFx6f 8 BUFx8 10 BUFx10 12 BUFx12f 16 BUFx16f 24 BUFx24}
        set_max_transition [expr {0.9 * $grade_data_limit}] [current_design]
        set_max_transition -data_path [expr {0.9 * $grade_data_limit}] [all_clocks]

        # Far input buffers moved to their ports
        # An input port drives its wire with the SDC's BUFx2, so a buffer that
        # placement left 35 um inland gave the port itself 92 ps at SS. Each
        # port whose pin or single buffer is within 10% of the limit gets that
        # buffer beside it, at twice its drive for the wire it now takes over.
        sta::redirect_string_begin
        report_check_types -max_slew -violators
        set text [sta::redirect_string_end]
        set port_nets {}
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
                continue
            }
            set bterm [$block findBTerm $pin_name]
            if {$bterm ne "NULL"} {
                lappend port_nets [[$bterm getNet] getName]
            } elseif {[llength [set pin [get_pins -quiet $pin_name]]] > 0} {
                set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
                if {[llength [$net getBTerms]] > 0} {
                    lappend port_nets [$net getName]
                }
            }
        }
        set core [$block getCoreArea]
        set row_height [[lindex [$block getRows] 0] getSite]
        set row_height [$row_height getHeight]
        set moved_buffers {}
        foreach name [lsort -unique $port_nets] {
            set net [$block findNet $name]
            set bterms [$net getBTerms]
            set iterms [$net getITerms]
            if {[llength $bterms] != 1 || [llength $iterms] != 1} {
                continue
            }
            set inst [[lindex $iterms 0] getInst]
            if {![regexp {^BUFx([0-9]+)f?(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive corner_suffix]} {
                continue
            }
            set pin_box [[lindex $bterms 0] getBBox]
            set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $row_height)}]
            set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]
            set target BUFx[expr {$drive < 4 ? 4 : 2 * $drive}]$corner_suffix
            if {[[ord::get_db] findMaster $target] eq "NULL"} {
                set target BUFx[expr {$drive < 4 ? 4 : 2 * $drive}]f$corner_suffix
            }
            if {[[ord::get_db] findMaster $target] ne "NULL"} {
                replace_cell [$inst getName] $target
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend moved_buffers [$inst getName]
        }
        utl::info FLW 986 "Port buffers moved beside their ports: [llength $moved_buffers]"

        set upsized 0
        for {set pass 0} {$pass < 3} {incr pass} {
            sta::redirect_string_begin
            report_check_types -max_slew -violators
            set text [sta::redirect_string_end]
            set drivers {}
            foreach line [split $text \n] {
                if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
                    continue
                }
                set pin [get_pins -quiet $pin_name]
                if {[llength $pin] == 0 || [get_property $pin is_clock]} {
                    continue
                }
                set net [get_nets -of_objects $pin]
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    lappend drivers [get_full_name [get_cells -of_objects $driver]]
                }
            }
            set changed 0
            foreach name [lsort -unique $drivers] {
                set inst [$block findInst $name]
                if {![regexp {^BUFx([0-9]+)f?(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive corner_suffix]} {
                    continue
                }
                set target ""
                foreach {strength base} $strengths {
                    if {$strength >= 2 * $drive} {
                        set target $base$corner_suffix
                        break
                    }
                }
                if {$target eq "" || $target eq [[$inst getMaster] getName]} {
                    continue
                }
                replace_cell $name $target
                incr changed
            }
            incr upsized $changed
            if {$changed == 0} {
                break
            }
        }

        set_max_transition $grade_data_limit [current_design]
        set_max_transition -data_path $grade_data_limit [all_clocks]

        # A net still over the limit itself after that is held back by its wire,
        # as the 44 scan enable pins in a patch 22 um wide were with a BUFx24
        # (46 ps at the driver, 94 ps at the far pins). A BUFx12f near the
        # farther half of its loads takes that half.
        sta::redirect_string_begin
        report_check_types -max_slew -violators
        set text [sta::redirect_string_end]
        set split_nets {}
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
                set pin [get_pins -quiet $pin_name]
                if {[llength $pin] > 0 && ![get_property $pin is_clock]} {
                    lappend split_nets [get_full_name [get_nets -of_objects $pin]]
                }
            }
        }

        set split_db_nets [dict create]
        foreach name [lsort -unique $split_nets] {
            set net [sta::sta_to_db_net [get_nets $name]]
            dict set split_db_nets [$net getName] $net
        }

        set split_plan {}
        foreach net [dict values $split_db_nets] {
            lappend split_plan [list [$net getName] [far_half $net]]
        }

        utl::info FLW 983 "Slew drivers upsized on the extracted routes: $upsized, slew misses now [sta::max_slew_violation_count]"

        # Repair reads global-route estimates, since on the extracted routes
        # repair_design fell back to wire load models and left 213 slew
        # misses. The margin keeps new wires from tipping pins back over.
        estimate_parasitics -global_routing
        repair_design -slew_margin 20 -verbose
        # Both repairs keep 10 ps of setup, since these estimates read up to
        # 13 ps better than the extracted routes. With none kept, a hold cell
        # on rst_n to a bank's ce_in left -4.9 ps at sign-off's extraction.
        repair_timing -setup -setup_margin 10 -max_iterations 200 -verbose
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 10 -verbose

        # Slew nets split
        # The buffers and nets are made in odb after the repairs. Added ahead
        # of the estimate on global routes, by insert_buffer too, a net stopped
        # it (EST-0005), and added between it and repair_design it stopped the
        # repair (EST-0104).
        # Wide scan enable nets
        # A level may also split every net whose loads are all scan enable
        # pins and number more than eco_scan_enable_fanout. Judged here, after
        # the repairs, since the setup repair's unbuffering merged a 27-load
        # and a 17-load one, and the routed 44-load net came to 122 ps at SS.
        if {[info exists eco_scan_enable_fanout]} {
            set planned [lmap plan $split_plan {lindex $plan 0}]
            foreach net [$block getNets] {
                set loads 0
                set other 0
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        if {[[$iterm getMTerm] getName] eq "SE"} {
                            incr loads
                        } else {
                            incr other
                        }
                    }
                }
                if {$other == 0 && $loads > $eco_scan_enable_fanout && [lsearch -exact $planned [$net getName]] < 0} {
                    lappend split_plan [list [$net getName] [far_half $net]]
                }
            }
        }

        set split 0
        foreach plan $split_plan {
            lassign $plan name far
            set net [$block findNet $name]

            # The repairs may have moved loads to nets of their own since.
            set iterms {}
            foreach load $far {
                set iterm [[$block findInst [lindex $load 3]] findITerm [lindex $load 4]]
                if {[$iterm getNet] eq $net} {
                    lappend iterms $iterm
                }
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {[llength $iterms] < 2 || $driver eq ""} {
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach load $far {
                set sum_x [expr {$sum_x + [lindex $load 1]}]
                set sum_y [expr {$sum_y + [lindex $load 2]}]
            }

            regexp {_ASAP7_75t_\w+$} [[[$driver getInst] getMaster] getName] corner_suffix
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f$corner_suffix] slew_split_$split]
            set output [odb::dbNet_create $block slew_split_net_$split]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
            $buffer setPlacementStatus PLACED
            incr split
        }
        utl::info FLW 984 "Nets split for slew: $split"

        # Only new and resized cells move, so other wires still meet their pins.
        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
                && [$inst getPlacementStatus] eq "PLACED" && $name ni $moved_buffers} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }

        set pins_after [net_pins $block]
        set reported [dict create]
        foreach name $names {
            dict set reported $name 1
        }
        foreach net [$block getNets] {
            set name [$net getName]
            if {[$net getSigType] ni {POWER GROUND} && ![dict exists $reported $name]
                && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name])} {
                lappend names $name
            }
        }
        utl::info FLW 978 "Nets to route again after the repair: [llength $names]"
        global_connect
    }

    # A second round reroutes the nets of the markers that the first left.
    set_propagated_clock [all_clocks]
    foreach round {1 2} {
        if {$round > 1} {
            lassign [report_nets $::env(REPORTS_DIR)/5_eco_drc.rpt] violations names
            utl::info FLW 979 "After round [expr {$round - 1}]: $violations violations on [llength $names] signal nets"
            if {$violations == 0} {
                break
            }
            set_routing_layers -signal $global_layers
            global_route -start_incremental
        }
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                utl::error FLW 972 "Net $name of the report is not in the design"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        # A few new buffers beside the north edge's ports overflowed the
        # incremental route once (GRT-0116), so its overflow is left to the
        # detailed router, whose report the next round reads.
        global_route -end_incremental -allow_congestion
        set_routing_layers -signal $detail_layers
        detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $iterations -verbose 1
    }
}

# Fill again, for the sites that a level's keep-outs held free
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
    utl::error FLW 973 "Nets left unrouted after the ECO"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
