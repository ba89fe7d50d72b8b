# Parasitics of a routed database, for the route ECO and the swap after it
# Each reads them in a session of its own. Extracted in the ECO's session,
# the routes came back to the detailed router with 722,853 violations 30% into
# its first pass, and a database written after extraction in the swap's
# session lost four M2 shapes from its GDS (runs/).
set stage 5_3_fillcell
if {[info exists ::env(TCM_EXTRACT_STAGE)]} {
    set stage $::env(TCM_EXTRACT_STAGE)
}

# A level whose route ECO is left out runs no swap to read them.
if {$stage eq "5_route" && [info exists ::env(TCM_ECO_ITERATIONS)] && $::env(TCM_ECO_ITERATIONS) == 0} {
    utl::info FLW 992 "Extraction for the swap left out"
    exit
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stage.spef
