# Threshold-voltage mix of a level's standard cells, run by layout_checks.sh

set level $::env(CHECK_LEVEL)
set odb $::env(CHECK_ODB)
set report_dir $::env(CHECK_REPORTS)
set limit_pct [expr {[info exists ::env(CHECK_SLVT_LIMIT)] ? $::env(CHECK_SLVT_LIMIT) : 35.0}]
set failures {}

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count by class
# Fill, decap and tap cells carry no logic and are left out, as are the banks
# and, at the top, the partition macros. A logic cell whose name ends in no
# known threshold is an error rather than a fourth class.
foreach class {SL L R} {
    set cells($class) 0
    set area($class) 0.0
}
set excluded [dict create macro 0 fill 0 tap 0]
set unknown {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        dict incr excluded macro
        continue
    }
    if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        dict incr excluded tap
        continue
    }
    if {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
        dict incr excluded fill
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> class]} {
        lappend unknown "[$inst getName] ($name, $type)"
        continue
    }
    incr cells($class)
    set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set total_cells [expr {$cells(SL) + $cells(L) + $cells(R)}]
set total_area [expr {$area(SL) + $area(L) + $area(R)}]
if {$total_cells == 0} {
    lappend failures "no standard cells found in $odb"
    set total_cells 1
    set total_area 1.0
}
if {[llength $unknown] > 0} {
    lappend failures "[llength $unknown] cells with no threshold suffix, first [lindex $unknown 0]"
}

# Table
set lines {}
lappend lines "Threshold voltage share of $level, $odb"
lappend lines ""
lappend lines [format "%-10s %8s %8s %12s %8s" Class Cells Share "Area um2" Share]
foreach {class label} {SL "SLVT _SL" L "LVT _L" R "RVT _R"} {
    lappend lines [format "%-10s %8d %7.1f%% %12.1f %7.1f%%" $label $cells($class) \
        [expr {100.0 * $cells($class) / $total_cells}] $area($class) [expr {100.0 * $area($class) / $total_area}]]
}
lappend lines [format "%-10s %8d %8s %12.1f" total $total_cells "" $total_area]
lappend lines ""
lappend lines "Left out: [dict get $excluded macro] macros, [dict get $excluded tap] tap cells,\
    [dict get $excluded fill] fill and decap cells"

# Limit
# The requirement counts cells, so the limit binds the share by count. The
# share by area is printed for information.
set slvt_pct [expr {100.0 * $cells(SL) / $total_cells}]
lappend lines [format "SLVT share %.1f%% of cells, limit %.1f%%" $slvt_pct $limit_pct]
if {$slvt_pct > $limit_pct} {
    lappend failures [format "SLVT share %.1f%% is over the limit of %.1f%%" $slvt_pct $limit_pct]
}
foreach failure $failures {
    lappend lines "FAIL  $failure"
}
lappend lines "vt_share: [expr {[llength $failures] == 0 ? {PASS} : {FAIL}}]"

file mkdir $report_dir
set channel [open [file join $report_dir vt_share.txt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] == 0 ? 0 : 1}]
