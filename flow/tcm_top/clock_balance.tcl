# Top clock gates, taps and partitions balanced after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_buffer [[ord::get_db] findMaster $::env(TCM_GATE_BUFFER)]
set ::tcm_delay_master [[ord::get_db] findMaster $::env(TCM_DELAY_BUFFER)]

proc rise_arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq ""} {
        utl::error FLW 966 "No clock arrival at $pin"
    }
    return $value
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Register clock pins below a net, through the tree's buffers and inverters
proc tree_sinks {net} {
    set sinks {}
    # The tree builder's dummy loads drive nothing.
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && $output ne "NULL"} {
            lappend sinks {*}[tree_sinks [$output getNet]]
        } else {
            lappend sinks [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $sinks
}

proc sink_arrivals {net} {
    set values {}
    foreach sink [tree_sinks $net] {
        set value [get_property [get_pins $sink] arrival_max_rise]
        if {$value ne ""} {
            lappend values $value
        }
    }
    return $values
}

# A chain of delay buffers ahead of a clock buffer's input, beside it
proc delay_ahead {name count} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set serial [incr ::tcm_delay_serial]
        set buffer [odb::dbInst_create $block $::tcm_delay_master clkbuf_delay_$serial]
        set net [odb::dbNet_create $block clknet_delay_$serial]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm Y] connect $net
        $input disconnect
        $input connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}

# Median register arrival of each group, keyed by the buffer that feeds it
# A partition's registers follow its clock pin by the latency in its view.
# The banks' clock pins are still off the clock here.
proc group_medians {} {
    set block [ord::get_db_block]
    set medians [dict create]
    foreach net [$block getNets] {
        if {[string match clknet_tap_* [$net getName]]} {
            set driver [[$net getFirstOutput] getInst]
            dict set medians [$driver getName] [median [sink_arrivals $net]]
        }
    }
    foreach name $::tcm_clock_gates {
        set net [[[$block findInst $name] findITerm GCLK] getNet]
        dict set medians clkbuf_gate_$name [median [sink_arrivals $net]]
    }
    foreach inst [$block getInsts] {
        set clock [$inst findITerm clk]
        if {![[$inst getMaster] isBlock] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set driver [[[$clock getNet] getFirstOutput] getInst]
        set pin [string map {\\ {}} [$inst getName]/clk]
        dict set medians [$driver getName] [expr {[rise_arrival $pin] + $::env(TCM_PARTITION_LATENCY)}]
    }
    return $medians
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::tcm_delay_serial 0

# Gates on the gates' branch
# Each gate goes back through a buffer beside it on the branch that
# clock_trunk.tcl left for the gates. A gate hung inside a tap's tree would
# move with every delay buffer put ahead of that tap, so the gates stay on
# their own branch and get delay buffers of their own below.
set gate_net [$block findNet clknet_gates]
foreach name $::tcm_clock_gates {
    set gate [$block findInst $name]
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    set buffer [odb::dbInst_create $block $gate_buffer clkbuf_gate_$name]
    set net [odb::dbNet_create $block clknet_gate_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $net
    [$gate findITerm CLK] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement

# Long clock nets
# Gates far from the branch get wire buffers here, before the balancing
# measures them.
repair_clock_nets
source $::env(TCM_CLOCK_NET_KEEPOUTS)
estimate_parasitics -placement

# Early groups delayed
# The tree builder balances each tap's tree and each gate's on its own, so
# the groups come out up to a few hundred picoseconds apart.
# The latest tap or partition before the first pass sets the mark, and it
# stays, since a mark taken again after each pass crept up by 10 ps with the
# groups that overshot. A gate that ends later than the mark stays as it is,
# so that one small gate cannot delay the whole tree. The first pass guesses
# each buffer's delay, later passes use what the inserted buffers gave, and a
# group gets a buffer once it is 70% of one behind.
set step $::env(TCM_DELAY_STEP)
set medians [group_medians]
set latest 0
dict for {name value} $medians {
    if {![string match clkbuf_gate_* $name]} {
        set latest [expr {max($latest, $value)}]
    }
}
for {set pass 1} {$pass <= 4} {incr pass} {
    set added [dict create]
    dict for {name value} $medians {
        set count [expr {int(($latest - $value) / $step + 0.3)}]
        if {$count > 0} {
            delay_ahead $name $count
            dict set added $name $count
        }
    }
    set values [lsort -real [dict values $medians]]
    utl::info FLW 970 [format "Balance pass %d: group medians %.1f to %.1f ps, mark %.1f ps, %d delay buffers in %d groups" \
        $pass [lindex $values 0] [lindex $values end] $latest [tcl::mathop::+ 0 {*}[dict values $added]] [dict size $added]]
    if {[dict size $added] == 0} {
        break
    }
    estimate_parasitics -placement
    set before $medians
    set medians [group_medians]
    set gained 0.0
    set count 0
    dict for {name value} $added {
        set gained [expr {$gained + [dict get $medians $name] - [dict get $before $name]}]
        incr count $value
    }
    set step [expr {max(5.0, $gained / $count)}]
}
dict for {name value} $medians {
    utl::info FLW 971 [format "Group %s: median %.1f ps" $name $value]
}

# Banks, long clock nets and timing repair, as in the partition
source $::env(TCM_FLOW)/post_cts.tcl

# Hold left after the repair
# The hold repair delays a net at its driver, so it stops where the driver's
# other loads have no setup to spare, as on scan hops from the load queue.
# A delay cell in front of the one pin mends those, where that pin's own
# setup has 150 ps to give.
# The platform bars the HB cells, so the cell is freed for this step alone.
set hold_cell [lindex [get_lib_cells */$::env(TCM_HOLD_PIN_CELL)] 0]
unset_dont_use $hold_cell
set margin [expr {$::env(HOLD_SLACK_MARGIN)}]
set inserted 0
for {set pass 1} {$pass <= 3} {incr pass} {
    # Querying a pin's slack while walking the paths frees them, so the
    # endpoints are collected first.
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        lappend endpoints [get_property $path endpoint]
    }
    # The resizer can't put a cell in front of a partition's pin
    # (RSZ-3017), so those misses stay to the repair at the driver, as do
    # output ports, which the port hold budget makes endpoints and which
    # have no instance pin to put a cell in front of.
    set pins {}
    set partition_pins 0
    set ports 0
    foreach pin $endpoints {
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < 150} {
            continue
        }
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL"} {
            incr ports
            continue
        }
        if {[[$db_pin getInst] isBlock]} {
            incr partition_pins
            continue
        }
        lappend pins $pin
    }
    utl::info FLW 985 "Hold pass $pass: $partition_pins partition pins and $ports ports left to the driver's repair"
    if {[llength $pins] == 0} {
        break
    }
    foreach pin $pins {
        incr inserted
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell $hold_cell -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name hold_pin_$inserted -net_name hold_pin_net_$inserted
    }
    estimate_parasitics -placement
    utl::info FLW 975 "Hold pass $pass: [llength $pins] pins given a delay cell"
}
set_dont_use $hold_cell
detailed_placement
estimate_parasitics -placement
