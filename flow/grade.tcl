# Automotive grade derates and transition limits, from the loaded platform

# grade figures
set grade_ocv 0.05
set grade_aging 0.07
set grade_typical_ocv 0.10
set grade_data_transition_ps 90.0
set grade_clock_transition_ps 45.0

# Liberty header
# Returns the default transition limit in ps and the name of the operating
# conditions, read from the lines ahead of the first cell.
proc grade_library_header {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto
    set scale 1.0
    set limit ""
    set conditions ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(} $line]} {
            break
        }
        if {[regexp {time_unit\s*:\s*"1(ps|ns)"} $line -> unit]} {
            set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
        }
        regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> limit
        regexp {operating_conditions\s*\(\s*"?([^")]+)} $line -> conditions
    }
    close $channel
    if {$limit ne ""} {
        set limit [expr {$limit * $scale}]
    }
    return [list $limit $conditions]
}

# Libraries of the session
set grade_libraries {}
foreach library [get_libs *] {
    set path [get_property $library filename]
    if {[lsearch -exact $grade_libraries $path] < 0} {
        lappend grade_libraries $path
    }
}

# Transition limits
set grade_platform_limit_ps 1e9
set grade_conditions {}
foreach path $grade_libraries {
    lassign [grade_library_header $path] limit conditions
    dict set grade_conditions $path $conditions
    if {$limit ne "" && $limit < $grade_platform_limit_ps} {
        set grade_platform_limit_ps $limit
    }
}
set grade_data_limit [expr {min($grade_data_transition_ps, $grade_platform_limit_ps)}]
set grade_clock_limit [expr {min($grade_clock_transition_ps, $grade_platform_limit_ps)}]

set_max_transition $grade_data_limit [current_design]
set_max_transition -data_path $grade_data_limit [all_clocks]
set_max_transition -clock_path $grade_clock_limit [all_clocks]

# OCV and aging
# The aging derate compounds with OCV (1.05 x 1.07 late on cells), which is the
# stricter reading of the two.
set grade_late_cell [expr {(1.0 + $grade_ocv) * (1.0 + $grade_aging)}]
set grade_late_net [expr {1.0 + $grade_ocv}]
set grade_early [expr {1.0 - $grade_ocv}]

set_timing_derate -early -cell_delay $grade_early
set_timing_derate -early -net_delay $grade_early
set_timing_derate -late -cell_delay $grade_late_cell
set_timing_derate -late -net_delay $grade_late_net

# Typical-only macros
# A macro whose Liberty is the platform's only view of it, and whose conditions
# are typical, is timed at every corner from that one view. It gets the wider
# OCV band, with aging on top.
set grade_typical_cells {}
foreach library [get_libs *] {
    set path [get_property $library filename]
    if {![regexp -nocase {^(tt|typ)} [dict get $grade_conditions $path]]} {
        continue
    }
    foreach cell [get_lib_cells -quiet [get_name $library]/*] {
        set name [get_name $cell]
        if {![get_property $cell is_memory] || $name in $grade_typical_cells} {
            continue
        }
        set views [glob -nocomplain -directory [file dirname $path] *${name}*.lib *${name}*.lib.gz]
        if {[llength $views] == 1} {
            lappend grade_typical_cells $name
        }
    }
}
puts "grade: transition limits $grade_data_limit ps data, $grade_clock_limit ps clock"
puts "grade: typical-only macros [join $grade_typical_cells]"

set grade_typical_late [expr {(1.0 + $grade_typical_ocv) * (1.0 + $grade_aging)}]
set grade_typical_early [expr {1.0 - $grade_typical_ocv}]
foreach name $grade_typical_cells {
    set cells [get_lib_cells */$name]
    set_timing_derate -early -cell_delay $grade_typical_early $cells
    set_timing_derate -late -cell_delay $grade_typical_late $cells
}
