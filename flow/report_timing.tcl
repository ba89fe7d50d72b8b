# Timing at a stage, both corners with the grade's derates
# Run in a level's ORFS environment with TCM_STAGE naming the stage (3_place).

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TCM_STAGE)
# Intermediate stages have no SDC of their own: TCM_SDC_STAGE names one.
set sdc_stage [expr {[info exists ::env(TCM_SDC_STAGE)] ? $::env(TCM_SDC_STAGE) : $stage}]
load_design $stage.odb $sdc_stage.sdc

# After the tree the port budgets follow the tree's mean arrival, which only
# the level's own SDC sets up, so a stage written by the tree or later is
# timed with that SDC and propagated clocks, as the tree stage's repair is.
if {![string match {[123]_*} $stage]} {
    set ::clock_tree_built 1
    source $::env(TCM_SDC)
    set_propagated_clock [all_clocks]

    # Clock wires are estimated on the tree's own layer, as the tree stage
    # does (pre_cts.tcl). With the platform's 51 ohm/um the top's long gated
    # branch came out about 100 ps slower here than in the stage's repair.
    set_wire_rc -clock -layer $::env(TCM_CLOCK_LAYER)
}
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/${stage}_timing.txt
file delete $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
check_setup -verbose >> $report
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -scene slow -group_path_count 40 -format end -digits 1 >> $report
report_checks -path_delay min -scene fast -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts "Wrote $report"

# Worst path into each stage of the top
# Endpoints are found by the register names that synthesis keeps, and the
# partitions' pins stand for the boundary.
if {$::env(DESIGN_NAME) eq "tcm_top"} {
    set report $::env(REPORTS_DIR)/${stage}_stages.txt
    file delete $report
    set stage_groups {
        RQ {u_scheduler.u_request* u_scheduler.request_*}
        AG {u_scheduler.u_address* u_scheduler.address_*}
        MX {u_scheduler.u_match* u_scheduler.match_*}
        RC {u_scheduler.u_pass* u_scheduler.count_*}
        GR {u_scheduler.u_grant*}
        MG {u_merge*}
        LD {u_load*}
        DMA {u_dma*}
    }
    foreach {name patterns} $stage_groups {
        set endpoints {}
        foreach pattern $patterns {
            lappend endpoints {*}[get_pins -quiet $pattern/D]
        }
        set channel [open $report a]
        puts $channel "\n==== $name, [llength $endpoints] endpoints"
        close $channel
        if {[llength $endpoints] > 0} {
            report_checks -path_delay max -scene slow -to $endpoints -fields {fanout} -digits 1 >> $report
        }
    }

    set partition_inputs [get_pins -of_objects [get_cells u_part_*] -filter "direction == input"]
    set partition_outputs [get_pins -of_objects [get_cells u_part_*] -filter "direction == output"]
    set channel [open $report a]
    puts $channel "\n==== into the partitions"
    close $channel
    report_checks -path_delay max -scene slow -to $partition_inputs -fields {fanout} -digits 1 >> $report
    set channel [open $report a]
    puts $channel "\n==== out of the partitions"
    close $channel
    report_checks -path_delay max -scene slow -through $partition_outputs -fields {fanout} -digits 1 >> $report
    puts "Wrote $report"
}
