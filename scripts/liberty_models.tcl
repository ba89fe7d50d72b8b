# Zero-delay Verilog models of standard cells, written from their Liberty views
#   tclsh scripts/liberty_models.tcl OUTPUT CELL_LIST LIBERTY...

lassign $argv output cell_list
set libraries [lrange $argv 2 end]
if {$output eq "" || $cell_list eq "" || [llength $libraries] == 0} {
    puts stderr "usage: tclsh liberty_models.tcl OUTPUT CELL_LIST LIBERTY..."
    exit 2
}

set wanted {}
set channel [open $cell_list]
foreach name [split [read $channel] \n] {
    if {[string trim $name] ne ""} {
        dict set wanted [string trim $name] 1
    }
}
close $channel

# Liberty reading
# Only the lines that carry a name, a direction, a function or a state are
# kept, and they are read in order, which is enough for these flat libraries.
set grep_pattern {^[[:space:]]*((cell|pin|ff|latch|statetable)[[:space:]]*\(|(direction|function|state_function|next_state|clocked_on|clear|preset|clear_preset_var1|clear_preset_var2|data_in|enable|clock_gating_integrated_cell)[[:space:]]*:)}
set cells {}

foreach library $libraries {
    if {![file readable $library]} {
        puts stderr "liberty_models: cannot read $library"
        exit 1
    }
    set channel [open |[list zcat -f -- $library | grep -E $grep_pattern]]
    set cell ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell ""
            set pin ""
            if {[dict exists $wanted $name] && ![dict exists $cells $name]} {
                set cell $name
                dict set cells $cell source [file tail $library]
                dict set cells $cell pins {}
                dict set cells $cell state {}
            }
            continue
        }
        if {$cell eq ""} {
            continue
        }
        if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set pin $name
            dict set cells $cell pins $pin {}
        } elseif {[regexp {^\s*(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)} $line -> kind first second]} {
            set pin ""
            dict set cells $cell state [list kind $kind variable $first complement $second]
        } elseif {[regexp {^\s*statetable} $line]} {
            set pin ""
            dict set cells $cell statetable 1
        } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:\s*"?(\w+)"?} $line -> type]} {
            dict set cells $cell clock_gate $type
        } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> attribute value]} {
            if {$pin ne "" && $attribute in {direction function state_function}} {
                dict set cells $cell pins $pin $attribute [string trim $value]
            } elseif {$pin eq "" && [dict size [dict get $cells $cell state]] > 0} {
                dict set cells $cell state $attribute [string trim $value]
            }
        }
    }
    # grep exits with 1 on a library with none of the wanted lines
    catch {close $channel}
}

set missing {}
foreach name [dict keys $wanted] {
    if {![dict exists $cells $name]} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    puts stderr "liberty_models: no Liberty view for [lsort $missing]"
    exit 1
}

# Liberty expression to Verilog
# ASAP7 writes only !, *, + and parentheses, so anything else is refused
# rather than guessed at.
proc expression {text names cell} {
    set result ""
    set rest $text
    while {$rest ne ""} {
        if {[regexp {^\s+(.*)$} $rest -> rest]} {
            continue
        }
        if {[regexp {^([A-Za-z_]\w*)(.*)$} $rest -> name rest]} {
            if {$name ni $names} {
                error "$cell: function \"$text\" names $name"
            }
            append result $name
        } elseif {[regexp {^([01])(.*)$} $rest -> bit rest]} {
            append result "1'b$bit"
        } elseif {[regexp {^([!*&+|^()])(.*)$} $rest -> operator rest]} {
            append result [string map {! ~ * " & " & " & " + " | " | " | " ^ " ^ "} $operator]
        } else {
            error "$cell: cannot read function \"$text\""
        }
    }
    return $result
}

# Edge of a Liberty clock or pin condition, for an event control
proc edge {condition names cell} {
    if {[regexp {^\s*!\s*(\w+)\s*$} $condition -> name] && $name in $names} {
        return "negedge $name"
    }
    if {[regexp {^\s*(\w+)\s*$} $condition -> name] && $name in $names} {
        return "posedge $name"
    }
    error "$cell: cannot take an edge of \"$condition\""
}

proc model {cell entry} {
    set inputs {}
    set outputs {}
    dict for {pin attributes} [dict get $entry pins] {
        set direction [expr {[dict exists $attributes direction] ? [dict get $attributes direction] : ""}]
        if {$direction eq "input"} {
            lappend inputs $pin
        } elseif {$direction eq "output"} {
            lappend outputs $pin
        } elseif {$direction ne "internal"} {
            error "$cell: pin $pin has direction \"$direction\""
        }
    }
    set ports [concat $outputs $inputs]
    set lines [list "module $cell ([join $ports {, }]);"]
    foreach pin $outputs {
        lappend lines "    output $pin;"
    }
    foreach pin $inputs {
        lappend lines "    input $pin;"
    }

    # The ICG's statetable is a latch, open while CLK is low, on ENA or SE.
    if {[dict exists $entry clock_gate]} {
        if {[dict get $entry clock_gate] ne "latch_posedge_precontrol" || [lsort $ports] ne {CLK ENA GCLK SE}} {
            error "$cell: clock gate [dict get $entry clock_gate] with pins $ports has no model"
        }
        lappend lines "    reg enabled;" \
            "    always @(CLK or ENA or SE)" \
            "        if (!CLK)" \
            "            enabled = ENA | SE;" \
            "    assign GCLK = CLK & enabled;" \
            "endmodule"
        return [join $lines \n]
    }
    if {[dict exists $entry statetable]} {
        error "$cell: statetable without a model"
    }

    set names $inputs
    set state [dict get $entry state]
    if {[dict size $state] > 0} {
        set variable [dict get $state variable]
        set complement [dict get $state complement]
        lappend names $variable $complement
        lappend lines "    reg $variable;" "    wire $complement = ~$variable;"

        # With clear and preset both active, the branch that comes first gives
        # the first variable its clear_preset_var1 value. The complement is
        # then only right if no output reads it.
        set order {clear 1'b0 preset 1'b1}
        if {[dict exists $state clear_preset_var1]} {
            switch -- [dict get $state clear_preset_var1] {
                L {}
                H {set order {preset 1'b1 clear 1'b0}}
                default {error "$cell: clear_preset_var1 [dict get $state clear_preset_var1] is not modelled"}
            }
        }
        if {[dict exists $state clear_preset_var2]} {
            foreach pin $outputs {
                if {[regexp "\\m$complement\\M" [dict get $entry pins $pin]]} {
                    error "$cell: output $pin reads $complement, whose clear_preset_var2 is not modelled"
                }
            }
        }

        if {[dict get $state kind] eq "ff"} {
            set events [list [edge [dict get $state clocked_on] $inputs $cell]]
            set body {}
            set keyword if
            foreach {attribute value} $order {
                if {[dict exists $state $attribute]} {
                    set condition [dict get $state $attribute]
                    lappend events [edge $condition $inputs $cell]
                    lappend body "        $keyword ([expression $condition $inputs $cell])" "            $variable <= $value;"
                    set keyword "else if"
                }
            }
            set next [expression [dict get $state next_state] $inputs $cell]
            if {$keyword eq "if"} {
                lappend body "        $variable <= $next;"
            } else {
                lappend body "        else" "            $variable <= $next;"
            }
            lappend lines "    always @([join $events { or }])" {*}$body
        } else {
            foreach attribute {clear preset} {
                if {[dict exists $state $attribute]} {
                    error "$cell: latch $attribute is not modelled"
                }
            }
            set enable [expression [dict get $state enable] $inputs $cell]
            set data [expression [dict get $state data_in] $inputs $cell]
            lappend lines "    always @*" "        if ($enable)" "            $variable = $data;"
        }
    }

    foreach pin $outputs {
        set attributes [dict get $entry pins $pin]
        if {[dict exists $attributes function]} {
            set function [dict get $attributes function]
        } elseif {[dict exists $attributes state_function]} {
            set function [dict get $attributes state_function]
        } else {
            error "$cell: output $pin has no function"
        }
        lappend lines "    assign $pin = [expression $function $names $cell];"
    }
    lappend lines "endmodule"
    return [join $lines \n]
}

set text [list "// Generated by scripts/liberty_models.tcl from the ASAP7 Liberty files. Do not edit." ""]
set failures 0
foreach cell [lsort [dict keys $cells]] {
    if {[catch {model $cell [dict get $cells $cell]} result]} {
        puts stderr "liberty_models: $result"
        incr failures
    } else {
        lappend text "// [dict get $cells $cell source]" $result ""
    }
}
if {$failures > 0} {
    exit 1
}

set channel [open $output w]
puts -nonewline $channel [join $text \n]
close $channel
puts "liberty_models: [dict size $cells] cells written to $output"
