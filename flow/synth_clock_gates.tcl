# ORFS synthesis with clock gates on enabled register groups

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

eval $script
