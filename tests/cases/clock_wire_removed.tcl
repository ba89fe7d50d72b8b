# Bad input for scripts/clock_layers.tcl: one clock net loses its routing
# Run as openroad -no_init -exit with BREAK_DB and BREAK_OUT set, and
# BREAK_NET naming the net (the first routed clock net by default).

read_db $::env(BREAK_DB)
set block [ord::get_db_block]

if {[info exists ::env(BREAK_NET)]} {
    set net [$block findNet $::env(BREAK_NET)]
} else {
    set net NULL
    foreach candidate [$block getNets] {
        if {[$candidate getSigType] eq "CLOCK" && [$candidate getWire] ne "NULL"} {
            set net $candidate
            break
        }
    }
}
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "no routed clock net to break"
}

odb::dbWire_destroy [$net getWire]
puts "routing of [$net getName] removed"
write_db $::env(BREAK_OUT)
