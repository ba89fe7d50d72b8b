# After the clock tree: banks on the register tree, then timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Ungated register clock pins
# A bank must not join a net behind a clock gate, so each leaf net is traced
# back through the tree's buffers and inverters to the clock port.
proc ungated {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 1
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 0
        }
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        if {$next eq ""} {
            return 0
        }
        set net $next
    }
}

set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    if {[ungated [$iterm getNet]]} {
        lappend sinks $iterm
    }
}
if {[llength $sinks] == 0} {
    utl::error FLW 952 "No ungated register clock pins found"
}

# Bank branches
# A bank's clock pin loads 25 fF, which would slow a leaf buffer of the flops,
# and a long wire into it is too slow for the 45 ps clock limit. So each bank
# gets a buffer at its pin, and banks whose pins lie within TCM_BANK_GROUP_UM
# of each other share a branch buffer above those. The branch buffer hangs on
# the net one level above the branch of the flop nearest to the banks, beside
# that branch's own buffer, so a bank is as many buffers deep as the flops.
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    utl::error FLW 954 "Clock buffer [$inst getName] has no input net"
}

proc clock_buffer {block master name input x y} {
    set buffer [odb::dbInst_create $block $master clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $net
}

set group_distance [expr {[info exists ::env(TCM_BANK_GROUP_UM)] ? $::env(TCM_BANK_GROUP_UM) * $dbu : 0}]
set groups {}
foreach inst_name $::tcm_bank_clocks {
    lassign [[[$block findInst $inst_name] findITerm clk] getAvgXY] found x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) <= $group_distance} {
            lset groups $index end+1 [list $x $y $inst_name]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend groups [list [list $x $y $inst_name]]
    }
}

set group_number 0
foreach group $groups {
    incr group_number
    set centre_x [expr {[tcl::mathop::+ {*}[lmap bank $group {lindex $bank 0}]] / double([llength $group])}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap bank $group {lindex $bank 1}]] / double([llength $group])}]

    # nearest flop and the net above its branch
    set best ""
    set best_distance 1e18
    foreach sink $sinks {
        lassign [$sink getAvgXY] found sink_x sink_y
        set distance [expr {abs($sink_x - $centre_x) + abs($sink_y - $centre_y)}]
        if {$distance < $best_distance} {
            set best $sink
            set best_distance $distance
        }
    }
    set driver [[$best getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 955 "Clock net [[$best getNet] getName] has no buffer"
    }
    set leaf_buffer [$driver getInst]
    set branch [input_net $leaf_buffer]
    if {[$branch getFirstOutput] eq "NULL"} {
        utl::error FLW 955 "Clock net [$branch getName] has no buffer"
    }
    set branch_buffer [[$branch getFirstOutput] getInst]
    set trunk [input_net $branch_buffer]

    lassign [$branch_buffer getLocation] branch_x branch_y
    set bank_branch [clock_buffer $block [$branch_buffer getMaster] bank_branch_$group_number \
        $trunk $branch_x $branch_y]
    foreach bank $group {
        lassign $bank x y inst_name
        set name [string map {. _ [ _ ] _ \\ {}} $inst_name]
        set net [clock_buffer $block [$leaf_buffer getMaster] bank_$name $bank_branch $x $y]
        [[$block findInst $inst_name] findITerm clk] connect $net
        utl::info FLW 953 [format "%s clocked by clkbuf_bank_%s under clkbuf_bank_branch_%d from %s, beside %s" \
            $inst_name $name $group_number [$trunk getName] [$branch_buffer getName]]
    }
}
global_connect

# Long clock nets
# At the top, the tree builder's own repair of them stopped legalization, so
# they are repaired here and their buffers leave the keep-outs first.
if {[info exists ::env(TCM_CLOCK_NET_KEEPOUTS)]} {
    estimate_parasitics -placement
    repair_clock_nets
    source $::env(TCM_CLOCK_NET_KEEPOUTS)
}
detailed_placement

# Constraints against the built tree
# Port delays count from the mean clock arrival at the registers, which the
# SDC measures once the tree exists, so it is read again here.
set ::clock_tree_built 1
source $::env(TCM_SDC)
estimate_parasitics -placement

# Clock nets inside the clock slew limit
# The tree builder sizes its nets against the library's transition limit and
# never sees the SDC's 45 ps on clock paths, so a branch net of many leaf
# buffers spread over 40 um passes its check and can still be over the clock
# limit once routed. A level can give TCM_CLOCK_SLEW_MARGIN, in percent of the
# limit. Each clock net whose estimated slew is above that target is split in
# two halves along its longer side, and a copy of its driver, fed from the
# same net and placed at the centre of its half, takes one of them. The copy
# sits at the same depth as its driver, so the tree stays balanced by level.
proc clock_net_slew {net scale} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max] * $scale)}]
        }
    }
    return $worst
}

proc split_clock_net {block net number} {
    set driver [[$net getFirstOutput] getInst]
    set input [input_net $driver]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] < 2} {
        return 0
    }

    # halves along the longer side
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]

    # the half nearer the driver keeps it
    lassign [$driver getLocation] driver_x driver_y
    set centres {}
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
        lappend centres [list $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    set moved [expr {[lindex $centres 0 2] <= [lindex $centres 1 2] ? 1 : 0}]
    lassign [lindex $centres $moved] x y

    set copy_net [clock_buffer $block [$driver getMaster] split_$number $input $x $y]
    foreach load [lindex $groups $moved] {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    return 1
}

if {[info exists ::env(TCM_CLOCK_SLEW_MARGIN)]} {
    set scale [expr {[sta::unit_scale time] / 1e-12}]
    set target [expr {$grade_clock_limit * (1.0 - $::env(TCM_CLOCK_SLEW_MARGIN) / 100.0)}]
    set splits 0
    for {set round 1} {$round <= 4} {incr round} {
        set over {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
                continue
            }
            set master [[[$net getFirstOutput] getInst] getMaster]
            set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
            if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                continue
            }
            set slew [clock_net_slew $net $scale]
            if {$slew > $target} {
                lappend over [list $net $slew]
            }
        }
        if {[llength $over] == 0} {
            break
        }
        foreach entry $over {
            lassign $entry net slew
            if {[split_clock_net $block $net [expr {$splits + 1}]]} {
                incr splits
                utl::info FLW 993 [format "Round %d: %s split at %.1f ps, copy clkbuf_split_%d" \
                    $round [$net getName] $slew $splits]
            }
        }
        detailed_placement
        estimate_parasitics -placement
    }
    set left 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [clock_net_slew $net $scale] > $target} {
            incr left
        }
    }
    utl::info FLW 994 [format "Clock nets split: %d, nets over %.1f ps left: %d" $splits $target $left]
}

# Slew with room for the route
# The routed partition had 1,104 pins over the 90 ps limit at SS, because
# routed wires come out longer than the placement's estimate and the flow
# skips the repair after global route. A level can have the repair aim below
# the limit by this percentage.
if {[info exists ::env(TCM_SLEW_MARGIN)]} {
    repair_design -slew_margin $::env(TCM_SLEW_MARGIN) -verbose
}

# The top's first tree left 1,619 setup misses down to -284 ps, and an
# unbounded repair of those ran on for over ten minutes, so a level can bound
# it.
#
#
# At the top, setup and hold repaired together ran out of buffers (RSZ-0060
# after 26,390) on about 20,700 hold misses. A level can give
# TCM_CTS_HOLD_BUFFER_PERCENT to repair hold in a pass of its own with room
# for buffers, and TCM_CTS_HOLD_CELLS to let that pass use delay cells that
# the platform bars. With buffers alone the top's pass left hold TNS at
# -249,161 ps after 30,984 buffers; with the HB delay cells it left -47,913
# in scratch (runs/).
if {[info exists ::env(TCM_CTS_REPAIR_ITERATIONS)]} {
    if {[info exists ::env(TCM_CTS_HOLD_BUFFER_PERCENT)]} {
        repair_timing -setup -setup_margin 0 -repair_tns 100 \
            -max_iterations $::env(TCM_CTS_REPAIR_ITERATIONS) -verbose
        if {[info exists ::env(TCM_CTS_HOLD_CELLS)]} {
            unset_dont_use [get_lib_cells $::env(TCM_CTS_HOLD_CELLS)]
        }
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
            -max_buffer_percent $::env(TCM_CTS_HOLD_BUFFER_PERCENT) -verbose
        if {[info exists ::env(TCM_CTS_HOLD_CELLS)]} {
            set_dont_use [get_lib_cells $::env(TCM_CTS_HOLD_CELLS)]
        }
    } else {
        repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 \
            -max_iterations $::env(TCM_CTS_REPAIR_ITERATIONS) -verbose
    }
} else {
    repair_timing_helper
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
