# Copperhead-TCM top constraints, shared by every mode
# The caller sets mode to func, shift or flow. The flow leaves scan_en and
# test_mode free so that shift paths get hold repair.

if {![info exists drive_ports]} {
    set drive_ports 1
}

# Clocks
set core_period [expr {$mode eq "shift" ? 10000.0 : 943.4}]
set port_period 10000.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name clk_rp -period $port_period [get_ports clk_rp]
set_clock_uncertainty -setup 28 [get_clocks {clk clk_rp}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_rp}]

# Grade
source [file join $root flow grade.tcl]

# Test controls
if {$mode eq "func"} {
    # Functional mode holds the scan enable and the test bypasses off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "flow"} {
    # The flow keeps scan_en free for hold repair on shift paths, but holds
    # test_mode off. It only selects the reset bypass, and timed at the
    # functional period its paths across the die drew hundreds of repair
    # buffers for a pin that never changes in functional operation.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode holds every flop on its scan input and bypasses the reset
    # synchronizers.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Port electrical
# The specification drives every input with a BUFx2, the clock pins too, so
# the tree must start with a strong buffer right at the clk pin. Before the
# clock net repair, the BUFx2's net to the first tree's root took 420 ps.
if {$drive_ports} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port_side [at_mean_arrival clk_rp]

# The SoC clocks the registers that face these ports within 100 ps of the
# block's port registers, either way (integration notes, Clocks and port
# timing). An input may then change 100 ps before the reference edge, and an
# SoC register clocked 100 ps late still samples an output, so every -min
# below is -100 ps and hold repair covers the skew.
set port_hold -100

# Slot requests and load data
set requests [get_ports rq_* -filter "direction == input"]
set_input_delay {*}$core -max 380 $requests
set_input_delay {*}$core -min $port_hold $requests
set loads [get_ports {rq_ready ld_*}]
set_output_delay {*}$core -max 420 $loads
set_output_delay {*}$core -min $port_hold $loads

# DMA
set_input_delay {*}$core -max 470 [get_ports dma_* -filter "direction == input"]
set_input_delay {*}$core -min $port_hold [get_ports dma_* -filter "direction == input"]
set_output_delay {*}$core -max 470 [get_ports dma_* -filter "direction == output"]
set_output_delay {*}$core -min $port_hold [get_ports dma_* -filter "direction == output"]

# Register port on clk_rp
set_input_delay {*}$port_side -max 4000 [get_ports rp_* -filter "direction == input"]
set_input_delay {*}$port_side -min $port_hold [get_ports rp_* -filter "direction == input"]
set_output_delay {*}$port_side -max 4000 [get_ports rp_* -filter "direction == output"]
set_output_delay {*}$port_side -min $port_hold [get_ports rp_* -filter "direction == output"]

# Resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$port_side 0 [get_ports rst_rp_n]

# Both reset pins are asynchronous and reach two-flop synchronizers, and in
# test mode the internal resets directly. Their delay is bounded to one core
# cycle so that a reset reaches every synchronizer and bypass within a cycle.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n rst_rp_n}]

# The synchronizers absorb any arrival, so the reset pins have no hold check.
set_false_path -hold -from [get_ports {rst_n rst_rp_n}]

# Scan ports
# Chains 0 to 31 pass through to the partitions, chain 32 is on clk_rp and the
# rest are the top's own chains on clk.
set core_scan_in [get_ports scan_in[*] -filter "full_name != scan_in\[32\]"]
set core_scan_out [get_ports scan_out[*] -filter "full_name != scan_out\[32\]"]
set_input_delay {*}$core -max [expr {0.30 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.30 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$port_side -max [expr {0.30 * $port_period}] [get_ports scan_in[32]]
set_input_delay {*}$port_side -min 0 [get_ports scan_in[32]]
set_output_delay {*}$port_side -max [expr {0.30 * $port_period}] [get_ports scan_out[32]]
set_output_delay {*}$port_side -min 0 [get_ports scan_out[32]]

# Test controls
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.30 * $core_period}] $test_inputs
set_input_delay {*}$core -min 0 $test_inputs

if {$mode eq "flow"} {
    # The flow leaves scan_en and test_mode free, so they also reach the
    # register-port flops, which have no common period with clk. Both only
    # change around a scan load, which shifts at 10 ns, so they are bounded
    # to ten core cycles there, as the scan paths below.
    set_max_delay -ignore_clock_latency [expr {10 * $core_period}] -from $test_inputs -to [get_clocks clk_rp]

    # Static test controls need no hold check at the register-port flops.
    set_false_path -hold -from $test_inputs -to [get_clocks clk_rp]
}

if {$mode ne "shift"} {
    # Scan paths get ten core cycles in the flow and in functional mode. They
    # only carry data in shift mode, which times them at its 10 ns clock. In
    # functional mode scan_en is held at 0, so every scan flop takes D and no
    # SI value reaches a register: sign-off's rtl check proves the netlist
    # with scan_en at 0 equal to the RTL, which has no scan path. The scan
    # flops' Liberty SI checks carry no condition on SE, so without this the
    # functional mode timed the partitions' pass-through chains at 943 ps,
    # and in the flow they pulled their cells across the die. Hold stays at
    # the same edge, so hold is still repaired and checked on every scan path.
    # Case analysis leaves scan_en no path in functional mode.
    set scan_paths $core_scan_in
    if {$mode eq "flow"} {
        lappend scan_paths {*}[get_ports scan_en]
    }
    set_multicycle_path -setup 10 -from $scan_paths
    # Hold from the scan inputs at the launch edge
    set_multicycle_path -hold 9 -from $scan_paths
    # Scan outputs get the same ten cycles
    set_multicycle_path -setup 10 -to $core_scan_out
    # Hold to the scan outputs at the launch edge
    set_multicycle_path -hold 9 -to $core_scan_out

    # Chain hops from one scan flop to the next one's SI pin have no exception,
    # in the flow too. Sign-off took ten cycles on every SI pin in functional
    # mode for a blanket over clk, so the flow times the hops at one cycle and
    # repairs the few that cross the band.
}

# Register port crossings
set register_port u_register_port
set request_sync [get_pins $register_port.u_request_sync.stage1*/D]
set ack_sync [get_pins $register_port.u_ack_sync.stage1*/D]

# The request and acknowledge levels cross through two-flop synchronizers.
# Each is bounded to one core cycle, so that it never lags the held data that
# it qualifies by more than the synchronizer's first cycle.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_rp] -to $request_sync
# The acknowledge level back to clk_rp gets the same bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to $ack_sync

# The synchronizers' first stages may go metastable by design, so they have no
# hold check against the other clock.
set_false_path -hold -from [get_clocks clk_rp] -to $request_sync
# The acknowledge synchronizer's first stage likewise.
set_false_path -hold -from [get_clocks clk] -to $ack_sync

# Held data is stable for at least two cycles of the receiving clock before it
# is qualified, so it gets the same one-cycle bound.
set held_request [get_cells $register_port.hold_*]
set held_response [get_cells $register_port.read_hold*]
set_max_delay -ignore_clock_latency $core_period -from $held_request -to [get_clocks clk]
# The read data held for clk_rp gets the same bound.
set_max_delay -ignore_clock_latency $core_period -from $held_response -to [get_clocks clk_rp]

# Held data does not change while the other side samples it, so it has no hold
# check across the clocks.
set_false_path -hold -from $held_request -to [get_clocks clk]
# The held read data likewise.
set_false_path -hold -from $held_response -to [get_clocks clk_rp]
