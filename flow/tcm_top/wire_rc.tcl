# Top wire estimate before global route
# The platform estimates signal wires at 32 ohm/um, an M2 and M3 figure. The
# top's long nets run on M4 to M7 (12 to 20 ohm/um), and with the platform's
# figure the resizer buffered them as if they were three times as resistive.
# M5 stands in for those layers until the router has assigned them.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layer M5
