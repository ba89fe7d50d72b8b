# Netlist, cell list and traced scan chains of one level, for scan_shift.sh
# Run as openroad -no_init -exit with SCAN_DB, SCAN_OUT and, for the top,
# SCAN_PART_CHAINS set.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

# Masters by kind
# Taps, fillers and decaps have no Liberty view and no function, so they stay
# out of the netlist.
set physical {}
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict set macros $name 1
        continue
    }
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        dict set physical $name 1
    } else {
        dict set cells $name 1
    }
}

write_verilog -remove_cells [dict keys $physical] $out/netlist.v

set channel [open $out/cells.txt w]
puts $channel [join [lsort [dict keys $cells]] \n]
close $channel
set channel [open $out/macros.txt w]
puts $channel [join [lsort [dict keys $macros]] \n]
close $channel

# Partition chains, for the top's chains that pass through a partition
set part_chains {}
if {[info exists ::env(SCAN_PART_CHAINS)]} {
    set channel [open $::env(SCAN_PART_CHAINS)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain (\d+) length (\d+) inversions (\d+)} $line -> bit length inversions]} {
            dict set part_chains $bit [list $length $inversions]
        }
    }
    close $channel
}

# Driver of a net, as {port NAME} or {term ITERM}
proc driver {net} {
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            return [list port [$port getName]]
        }
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [list term $term]
        }
    }
    return {}
}

proc input_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        return ""
    }
    return [$term getNet]
}

# Chains, each traced back from its scan output
# Every SDFH stage inverts, as does an inverter that repair put on a link.
set report {}
set outputs {}
foreach port [$block getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$port getName] -> bit]} {
        lappend outputs $bit
    }
}
foreach bit [lsort -integer $outputs] {
    set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set length 0
    set inversions 0
    set stages {}
    set result ""
    for {set step 0} {$step < 100000 && $result eq ""} {incr step} {
        if {$net eq "" || $net eq "NULL"} {
            set result "broken: an open input on the way back"
            break
        }
        lassign [driver $net] kind object
        if {$kind eq ""} {
            set result "broken: net [$net getName] has no driver"
            break
        }
        if {$kind eq "port"} {
            if {$object eq "scan_in\[$bit\]"} {
                set result "length $length inversions $inversions first [lindex $stages end] last [lindex $stages 0]"
            } else {
                set result "broken: starts at $object"
            }
            break
        }

        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        set pin [[$object getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "QN"} {
            incr length
            incr inversions
            lappend stages [$inst getName]
            set net [input_net $inst SI]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
            set net [input_net $inst A]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [input_net $inst A]
        } elseif {[dict exists $macros $master] && [regexp {^scan_out\[([0-9]+)\]$} $pin -> part_bit]} {
            if {![dict exists $part_chains $part_bit]} {
                set result "broken: no traced chain $part_bit for $master [$inst getName]"
                break
            }
            lassign [dict get $part_chains $part_bit] part_length part_inversions
            incr length $part_length
            incr inversions $part_inversions
            lappend stages "[$inst getName]/$pin"
            set net [input_net $inst "scan_in\[$part_bit\]"]
        } else {
            set result "broken: reaches $master [$inst getName] pin $pin"
        }
    }
    if {$result eq ""} {
        set result "broken: no end after $step steps"
    }
    lappend report "chain $bit $result"
}

set channel [open $out/chains.txt w]
puts $channel [join $report \n]
close $channel
puts "scan_netlist: [llength $report] chains, [dict size $cells] cell types, macros [dict keys $macros]"
