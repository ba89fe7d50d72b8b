# Derated worst slack of a level in functional mode, run by layout_checks.sh

set level $::env(CHECK_LEVEL)
set odb $::env(CHECK_ODB)
set report_dir $::env(CHECK_REPORTS)
set platform $::env(CHECK_PLATFORM)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set failures {}
file mkdir $report_dir

# Libraries and database
define_corners slow fast
foreach library $::env(CHECK_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(CHECK_FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $odb
source [file join $platform setRC.tcl]

# Clock tree
# The SDC measures port delays from the built tree's mean arrival once there
# is a tree, and from the ideal clock before it. CTS names its buffers
# clkbuf_*, so their presence tells the two apart.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]

# Parasitics
# A routed database without a SPEF is extracted once with the platform's
# rules, and the result is read back like a given SPEF.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
        set routed 1
        break
    }
}
if {$spef ne ""} {
    set parasitics "SPEF $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
    set spef [file join $report_dir extracted.spef]
    write_spef $spef
    set parasitics "extracted by OpenRCX into $spef"
} else {
    set parasitics "estimated from placement"
}

proc load_parasitics {spef} {
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}
load_parasitics $spef

# Functional constraints
# The SDC's set_load comes after the parasitics, which the timer only takes
# into account once they are loaded again, so they are loaded a second time.
set sdc [file join $::env(TCM_ROOT) constraints ${level}_func.sdc]
sta::redirect_string_begin
set status [catch {source $sdc} message]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$status != 0} {
    lappend failures "reading $sdc stopped: $message"
}
set sdc_warnings {}
foreach line [split $sdc_messages \n] {
    if {[regexp {^\[?(ERROR|Error)} $line]} {
        lappend failures "reading $sdc printed: $line"
    } elseif {[string match {\[WARNING*} $line]} {
        lappend sdc_warnings $line
    }
}
if {![info exists grade_late_cell]} {
    lappend failures "the grade's derates were not set by $sdc"
    set derates "none"
} else {
    set derates [format "late cells x%.4f, late nets x%.3f, early x%.3f" \
        $grade_late_cell $grade_late_net $grade_early]
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
load_parasitics $spef

# Worst paths
set ps_per_unit [expr {[sta::unit_scale time] / 1e-12}]
set rows {}
foreach {check scene delay} {setup slow max hold slow min hold fast min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
        set slack [expr {[get_property $path slack] * $ps_per_unit}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq "" || ![string is double -strict [lindex $worst 0]]} {
        lappend failures "no $check path found at the $scene corner"
        set worst {- - -}
    }
    lappend rows [list $check $scene {*}$worst]
}

# Table
set lines {}
lappend lines "Derated worst slack of $level in functional mode, $odb"
lappend lines "Parasitics $parasitics"
lappend lines "Clocks [expr {$::clock_tree_built ? {propagated through the built tree} : {ideal, before the tree}}]"
lappend lines "Derates $derates"
lappend lines "SDC $sdc, [llength $sdc_warnings] warnings"
foreach line [lrange $sdc_warnings 0 4] {
    lappend lines "  $line"
}
lappend lines ""
lappend lines [format "%-6s %-6s %10s  %s" Check Corner "Slack ps" "Start point -> end point"]
foreach row $rows {
    lassign $row check scene slack start end
    set shown [expr {[string is double -strict $slack] ? [format %.1f $slack] : $slack}]
    lappend lines [format "%-6s %-6s %10s  %s -> %s" $check $scene $shown $start $end]
}
lappend lines ""
foreach failure $failures {
    lappend lines "FAIL  $failure"
}
lappend lines "derated_slack: [expr {[llength $failures] == 0 ? {PASS} : {FAIL}}]"

set channel [open [file join $report_dir derated_slack.txt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] == 0 ? 0 : 1}]
