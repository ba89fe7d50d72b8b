# Scan flop swap on the synthesized netlist
# scan_replace crashes on this platform, so we replace each DFFHQN by the SDFH
# of the same drive and threshold, by odb and under the same name. SDFH has QN
# alone and QN = !D with SE low, the same function as DFFHQN. swapMaster refuses
# a master with more pins, so each flop is made anew. That is done in a session
# of its own, ahead of the floorplan, because timing exceptions on a flop that
# is made anew in a session with the SDC read are lost. SI stays open until the
# chains are stitched after global placement.

set netlist $::env(RESULTS_DIR)/1_synth.odb
read_db $netlist
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
        if {[regexp {^DFF} $name]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        utl::error FLW 901 "No scan twin for $name"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 902 "Swapped $swapped flops for scan flops, [llength $kept] other flops kept"
foreach name $kept {
    utl::warn FLW 903 "Flop without a scan twin: $name"
}

# Clock gate test enables
# Synthesis ties each ICG's SE low. We join it to scan_en, so that shift mode
# clocks every flop whatever the enables hold.
set gates 0
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set tie_net [$test_enable getNet]
    if {$tie_net ne "NULL" && $tie_net ni $tie_nets} {
        lappend tie_nets $tie_net
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
}

foreach net $tie_nets {
    set loads 0
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers [$term getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach driver $drivers {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
}
utl::info FLW 904 "Joined $gates clock gates to scan_en"

write_db $netlist
