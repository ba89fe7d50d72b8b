# Before the clock tree

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um, the tree's upper levels run
# on the layer named here.
set_wire_rc -clock -layer $::env(TCM_CLOCK_LAYER)

# Bank clock pins off the clock
# The tree builder would put the banks on a macro tree of their own, clocked
# well ahead of the flops. They are taken off here and hung on the register
# tree by post_cts.tcl.
set ::tcm_bank_clocks {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TCM_BANK_MASTER)} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 950 "Bank [$inst getName] has no clock"
    }
    lappend ::tcm_bank_clocks [$inst getName]
    $iterm disconnect
}
utl::info FLW 951 "Bank clock pins taken off the clock: [llength $::tcm_bank_clocks]"
