# ORFS synthesis with clock gates and kept register copies

# The stock script maps every enable to a mux in front of each flop, about two
# cells a flop here. We run it unchanged except for one clockgate pass ahead of
# the flop mapping. The ICG's scan enable is tied low here and joined to
# scan_en by the scan swap that follows synthesis.
set stock [open $::env(SCRIPTS_DIR)/synth.tcl]
set script [read $stock]
close $stock

set marker "# Technology mapping of flip-flops"
if { [string first $marker $script] < 0 } {
  error "synth.tcl no longer has the line '$marker'"
}
set gate "clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(TCM_CLOCK_GATE_MIN)\n"
set script [string map [list $marker "$gate$marker"] $script]

# Register copies
# The top gives each partition its own copy of the request registers, and
# each column merge its own pass control (the copy_ names). Yosys would merge them as equal flops, so they are marked keep
# before the first optimization. Tcl has a proc of its own, so the pass is
# called as "yosys proc". A level that sets TCM_REGISTER_COPIES must have
# some copies, or their names have changed.
if { [info exists ::env(TCM_REGISTER_COPIES)] && $::env(TCM_REGISTER_COPIES) } {
  set top_marker {hierarchy -check -top $::env(DESIGN_NAME)}
  if { [string first $top_marker $script] < 0 } {
    error "synth.tcl no longer has the line '$top_marker'"
  }
  set keep "yosys proc\nselect -set copies w:*copy_* %ci1 c:* %i\nselect -assert-min 1 @copies\nsetattr -set keep 1 @copies\n"
  set script [string map [list $top_marker "$top_marker\n$keep"] $script]
}

eval $script
