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

# Banks onto the nearest flop's leaf net
# Each bank's clock pin joins the leaf net of the flop nearest to it, so that
# it is clocked with the flops around it.
foreach inst_name $::tcm_bank_clocks {
    set iterm [[$block findInst $inst_name] findITerm clk]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach sink $sinks {
        lassign [$sink getAvgXY] found sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance < $best_distance} {
            set best $sink
            set best_distance $distance
        }
    }
    set leaf [$best getNet]
    $iterm connect $leaf
    utl::info FLW 953 [format "%s clk on %s, %.1f um from %s" $inst_name [$leaf getName] \
        [expr {$best_distance / $dbu}] [[$best getInst] getName]]
}

# Constraints against the built tree
# Port delays count from the mean clock arrival at the registers, which the
# SDC measures once the tree exists, so it is read again here.
set ::clock_tree_built 1
source $::env(TCM_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
