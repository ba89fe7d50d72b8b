# Setup repair by threshold voltage on the routed database
# The route ECO repairs on global-route estimates, which read the partition's
# lane error paths 14 ps better than its extracted routes, so those paths
# ended at -4.2 ps. Here the drivers of nets near the slew limit and the cells
# of paths short of the setup margin, judged on the extracted routes, swap to
# SLVT. The flavors share one layout, so no wire changes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

# A level whose route ECO is left out takes the router's result as it stands.
if {[info exists ::env(TCM_ECO_ITERATIONS)] && $::env(TCM_ECO_ITERATIONS) == 0} {
    utl::info FLW 987 "Swap to SLVT left out"
    exit
}

# Extracted routes, from extract.tcl's session
set ::clock_tree_built 1
source $::env(TCM_SDC)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
utl::info FLW 988 [format "Before the swap: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Cells that may swap, with their masters
# Clock cells, registers and macros keep their flavor.
proc slvt_changes {block names} {
    set changes {}
    foreach name [lsort -unique $names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]
            || [llength [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock == 1"]] > 0} {
            continue
        }
        if {[regexp {^(\w+_ASAP7_75t_)(L|R)$} $master -> base flavor]
            && [[ord::get_db] findMaster ${base}SL] ne "NULL"} {
            dict set changes $name $master
        }
    }
    return $changes
}

# A swap that takes hold below zero, or lower where it was already below, is
# taken back whole.
proc swap_to_slvt {changes hold_before} {
    dict for {name master} $changes {
        replace_cell $name [regsub {(L|R)$} $master SL]
    }
    set hold [sta::worst_slack -min]
    if {$hold < min($hold_before, 0)} {
        dict for {name master} $changes {
            replace_cell $name $master
        }
        utl::info FLW 989 [format "Swap of %d cells taken back: hold %.1f ps" [dict size $changes] $hold]
        return 0
    }
    return [dict size $changes]
}

# Slew drivers
# The route ECO repairs slew on estimates, and left five select nets of 16 to
# 21 loads at 90.9 ps at SS. A net with a pin within 3% of the limit on the
# extracted routes gets its driver in SLVT.
set_max_transition [expr {0.97 * $grade_data_limit}] [current_design]
set_max_transition -data_path [expr {0.97 * $grade_data_limit}] [all_clocks]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set_max_transition $grade_data_limit [current_design]
set_max_transition -data_path $grade_data_limit [all_clocks]
set drivers {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
}
set slew_swapped [swap_to_slvt [slvt_changes $block $drivers] $hold_before]
utl::info FLW 991 "Slew drivers swapped to SLVT: $slew_swapped, slew misses now [sta::max_slew_violation_count]"

# Setup passes
set margin 5
set swapped 0
for {set pass 0} {$pass < 6} {incr pass} {
    set path_ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin]
    # The path ends go stale once another query searches the graph, so their
    # cells are listed first.
    set cells {}
    foreach path_end $path_ends {
        foreach pin [[$path_end path] pins] {
            set cell [$pin instance]
            if {$cell ne "NULL"} {
                lappend cells [get_full_name $cell]
            }
        }
    }
    set changes [slvt_changes $block $cells]
    if {[dict size $changes] == 0} {
        break
    }
    set count [swap_to_slvt $changes $hold_before]
    if {$count == 0} {
        break
    }
    incr swapped $count
}

set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
utl::info FLW 990 [format "Setup cells swapped to SLVT: %d, setup %.1f ps, hold %.1f ps" $swapped $setup_after $hold_after]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
