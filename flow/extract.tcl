# Parasitics of the routed database for the route ECO
# The ECO reads them in a session of its own. Extracted in the ECO's session,
# the routes came back to the detailed router with 722,853 violations 30% into
# its first pass (runs/).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_fillcell.spef
