# Slew on clock paths against the SDC's clock limit, run by layout_checks.sh

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set odb $::env(CHECK_ODB)
set report_dir $::env(CHECK_REPORTS)
set platform $::env(CHECK_PLATFORM)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set failures {}
file mkdir $report_dir

# Libraries and database
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners variable {CHECK_SLOW_LIBS CHECK_TYPICAL_LIBS CHECK_FAST_LIBS} {
    foreach library $::env($variable) {
        read_liberty -corner $corner $library
    }
}
read_db $odb
source [file join $platform setRC.tcl]
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]

# Parasitics
# Only a routed database with its SPEF is judged. Placement estimates read
# about 9% under the routed clock slews, so they would pass pins that fail.
if {$spef eq ""} {
    lappend failures "no SPEF for $odb"
}

# Constraints of the mode
set sdc [file join $::env(TCM_ROOT) constraints ${level}_${mode}.sdc]
sta::redirect_string_begin
set status [catch {source $sdc} message]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$status != 0} {
    lappend failures "reading $sdc stopped: $message"
}
foreach line [split $sdc_messages \n] {
    if {[regexp {^\[?(ERROR|Error)} $line]} {
        lappend failures "reading $sdc printed: $line"
    }
}
if {![info exists grade_clock_limit]} {
    lappend failures "the grade's clock transition limit was not set by $sdc"
    set grade_clock_limit 0.0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {$spef ne ""} {
    read_spef $spef
}

# Clock path pins
# A pin is on a clock path when a clock arrives at it as a clock, which the
# timer reports as the pin's clocks. The clock ports are the clocks' sources.
set clock_pins {}
foreach port [all_inputs] {
    set pin [sta::get_port_pin_error port $port]
    if {[sta::is_clock_src $pin]} {
        lappend clock_pins $pin
    }
}
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] > 0} {
        lappend clock_pins $pin
    }
}
if {[llength $clock_pins] == 0} {
    lappend failures "no pin on a clock path"
}

# Slew at each corner
set ps_per_unit [expr {[sta::unit_scale time] / 1e-12}]
set rows {}
foreach corner $corners {
    set scenes [sta::find_scenes $corner]
    set over {}
    set worst_slew 0.0
    foreach pin $clock_pins {
        set slew 0.0
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set value [$vertex slew_scenes_string $edge $scenes max 0 3]
                if {![string is double -strict $value]} {
                    lappend failures "unreadable slew '$value' at [get_full_name $pin], $corner"
                    continue
                }
                set slew [expr {max($slew, $value * $ps_per_unit)}]
            }
        }
        set worst_slew [expr {max($worst_slew, $slew)}]
        if {$slew > $grade_clock_limit} {
            lappend over [list [get_full_name $pin] $slew]
        }
    }
    set over [lsort -real -decreasing -index 1 $over]
    lappend rows [list $corner [llength $over] $worst_slew $over]
    if {[llength $over] > 0} {
        lappend failures [format "%s: %d clock path pins over %.1f ps, worst %s %.1f ps" $corner \
            [llength $over] $grade_clock_limit {*}[lindex $over 0]]
    }
}

# Table
set lines {}
lappend lines "Clock path slew of $level in $mode mode, $odb"
lappend lines "Parasitics [expr {$spef eq {} ? {none} : "SPEF $spef"}]"
lappend lines "SDC $sdc, clock limit [format %.1f $grade_clock_limit] ps"
lappend lines "Clock path pins [llength $clock_pins]"
lappend lines ""
lappend lines [format "%-8s %6s %10s" Corner Over "Worst ps"]
foreach row $rows {
    lassign $row corner count worst over
    lappend lines [format "%-8s %6d %10.1f" $corner $count $worst]
}
foreach row $rows {
    lassign $row corner count worst over
    foreach entry [lrange $over 0 9] {
        lappend lines [format "  %-8s %8.1f  %s" $corner [lindex $entry 1] [lindex $entry 0]]
    }
}
lappend lines ""
foreach failure $failures {
    lappend lines "FAIL  $failure"
}
lappend lines "clock_slew_$mode: [expr {[llength $failures] == 0 ? {PASS} : {FAIL}}]"

set channel [open [file join $report_dir clock_slew_$mode.txt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] == 0 ? 0 : 1}]
