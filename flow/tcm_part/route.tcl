# Global route resources
# The platform holds back a quarter of every layer for the detailed router.
# The crossbar under the north edge, where every second M5 track holds a pin,
# then overflowed by one to three tracks in about 950 gcells, and at 15% in
# about 200, so we hold back 10% (runs/).
set_global_routing_layer_adjustment M2-M6 0.10

# Clock nets without the tree's spacing rule
# The tree builder gives its upper nets a double-spacing rule. Kept to M5 and
# M6, one such net of three pins then claimed 200 tracks of a gcell with room
# for 22, so the rule is dropped and the nets route at normal spacing.
set rule_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rule_nets
    }
}
utl::info FLW 960 "Spacing rule dropped from $rule_nets clock nets"
