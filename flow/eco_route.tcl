# Route ECO on the routed database
# Nets that the detailed router left in violation lose their wires and are
# routed again, after a level's own changes (flow/LEVEL/eco.tcl) go in. The
# rows are filled again at the end.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Nets named in the router's last report
set report $::env(REPORTS_DIR)/5_route_drc.rpt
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
utl::info FLW 971 "Router report: $violations violations on [llength $names] signal nets"

set level_eco $::env(TCM_FLOW)/$::env(DESIGN_NAME)/eco.tcl
if {[file exists $level_eco]} {
    source $level_eco
}

if {$violations > 0} {
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 972 "Net $name of the report is not in the design"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    set_propagated_clock [all_clocks]
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 10 -verbose 1
}

# Fill again, for the sites that a level's keep-outs held free
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
    utl::error FLW 973 "Nets left unrouted after the ECO"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
