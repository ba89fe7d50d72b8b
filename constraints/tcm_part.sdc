# Copperhead-TCM partition constraints, shared by every mode
# The caller sets mode to func, shift or flow. The flow leaves scan_en and
# test_mode free so that shift paths get hold repair.

if {![info exists drive_ports]} {
    set drive_ports 1
}

# Core clock
set core_period [expr {$mode eq "shift" ? 10000.0 : 943.4}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Grade
source [file join $root flow grade.tcl]

# Test controls
if {$mode eq "func"} {
    # Functional mode holds the scan enable and the test bypasses off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode holds every flop on its scan input.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Port electrical
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {$drive_ports} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 $outputs

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Requests from the top's GR registers
# The top keeps 60% of the cycle ahead of the partition's input registers.
set request_ports [get_ports {pi_* rst_n}]
set_input_delay {*}$core -max [expr {0.60 * $core_period}] $request_ports

# The top also holds every request for at least 5% of the cycle after the mean
# clock arrival, so that hold at the input registers is repaired in the top's
# band. With 0 here the partition took about 1,700 hold buffers under its
# north edge, and the detailed router could not clear that corner.
set_input_delay {*}$core -min [expr {0.05 * $core_period}] $request_ports

# Lane set to the top's MG registers
# The top's merge takes 75% of the cycle after the partition's output registers.
set_output_delay {*}$core -max [expr {0.75 * $core_period}] [get_ports po_*]
set_output_delay {*}$core -min 0 [get_ports po_*]

# Scan ports
# In shift mode these carry the chains at 10 ns. In functional mode scan_out
# follows the last flop of its chain and is read by nobody, so the scan ports
# take half the cycle each way rather than the data ports' split.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
