# Views of one level: the LEF and a Liberty view for TCM_VIEW_CORNER, or the SDC
# Each Liberty view is written in a session with only its corner loaded. With
# several corners loaded the fast view gets the slow clock-to-output, which
# hides hold misses at the next level up. The SDC is read without
# set_driving_cell for the Liberty views, because write_timing_model would
# count the clock port's driver into every arc.

set design $::env(DESIGN_NAME)
set item $::env(TCM_VIEW_CORNER)
set source_stage [expr {[info exists ::env(TCM_VIEW_SOURCE)] ? $::env(TCM_VIEW_SOURCE) : "3_place"}]
set output $::env(TCM_VIEW_OUT)

# The SDC is written at the slow corner, with the ports driven as the
# specification drives them.
set corner [expr {$item eq "sdc" ? "slow" : $item}]
source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$source_stage.odb

# Port delays count from the built tree's mean arrival once there is one.
if {![string match 3_* $source_stage]} {
    set ::clock_tree_built 1
}
set mode func
set drive_ports [expr {$item eq "sdc"}]
set root $::env(TCM_ROOT)
source $root/constraints/$design.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

if {![string match 3_* $source_stage]} {
    set_propagated_clock [all_clocks]
}
if {[file exists $::env(RESULTS_DIR)/$source_stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$source_stage.spef
} else {
    estimate_parasitics -placement
}

if {$item eq "sdc"} {
    write_sdc -digits 4 $output/$design.sdc
    exit
}

# write_timing_model adds the source latency to every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $output/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $output/$design.lef
}
