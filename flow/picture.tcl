# Layout picture of one stage's database, for the run records

read_db $::env(PICTURE_ODB)
set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "picture_view.tcl"}]
gui::show "source $::env(TCM_ROOT)/flow/$view" false
