# Layout picture of one stage's database, for the run records

read_db $::env(PICTURE_ODB)
gui::show "source $::env(TCM_ROOT)/flow/picture_view.tcl" false
