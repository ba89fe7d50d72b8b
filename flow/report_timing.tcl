# Timing at a stage, both corners with the grade's derates
# Run in a level's ORFS environment with TCM_STAGE naming the stage (3_place).

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TCM_STAGE)
load_design $stage.odb $stage.sdc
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
