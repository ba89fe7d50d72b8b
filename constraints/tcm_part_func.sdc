# Functional mode
set mode func

# The flow reads a copy of this file elsewhere, so paths start at the checkout.
set root [expr {[info exists ::env(TCM_ROOT)] ? $::env(TCM_ROOT) : [pwd]}]
source [file join $root constraints tcm_part.sdc]
