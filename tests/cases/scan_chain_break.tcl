# Bad input for scripts/scan_shift.sh: the SI pin of the 100th flop of chain 3
# moves onto the output of the first flop of chain 5, or is left open
# Run as openroad -no_init -exit with BREAK_DB and BREAK_OUT set, and
# BREAK_OPEN=1 for an open pin.

read_db $::env(BREAK_DB)
set block [ord::get_db_block]

# Flop whose SI a net feeds, through any buffers on the link
proc next_flop {net} {
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set following {}
        foreach net $frontier {
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {[[$term getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[$term isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend following [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $following
    }
    error "no scan flop after [$net getName]"
}

proc stage {block bit count} {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    for {set i 0} {$i < $count} {incr i} {
        set flop [next_flop $net]
        set net [[$flop findITerm QN] getNet]
    }
    return $flop
}

set victim [stage $block 3 100]
set donor [stage $block 5 1]
set scan_input [$victim findITerm SI]
$scan_input disconnect
if {[info exists ::env(BREAK_OPEN)] && $::env(BREAK_OPEN)} {
    puts "SI of [$victim getName] left open"
} else {
    $scan_input connect [[$donor findITerm QN] getNet]
    puts "SI of [$victim getName] moved onto QN of [$donor getName]"
}

write_db $::env(BREAK_OUT)
