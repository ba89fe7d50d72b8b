# Top clock trunk, taps and partition drivers, ahead of the tree builder

# Pin buffer and banks off the clock, as in the partition
source $::env(TCM_FLOW)/pre_cts.tcl

# Hooks are sourced inside a procedure, so the buffer procedure keeps its
# settings in globals.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::tcm_trunk_master [[ord::get_db] findMaster $::env(TCM_TRUNK_BUFFER)]
set half_width [expr {[$::tcm_trunk_master getWidth] / 2}]
set half_height [expr {[$::tcm_trunk_master getHeight] / 2}]

# One buffer, centred on a point, driving a new clock net
proc clock_buffer {name input x y} {
    set block [ord::get_db_block]
    set master $::tcm_trunk_master
    set buffer [odb::dbInst_create $block $master clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return $net
}

# Sinks of the pin buffer's net
set pin_net [$block findNet clknet_pin_clk]
set registers {}
set partitions {}
set ::tcm_clock_gates {}
foreach iterm [$pin_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend partitions $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend ::tcm_clock_gates [$inst getName]
    } else {
        lappend registers $iterm
    }
}
utl::info FLW 960 "Clock sinks: [llength $registers] registers, [llength $partitions] partitions,\
    [llength $::tcm_clock_gates] clock gates"

# Partition views with their tree
# A view written from the placed partition puts every register's clock pin
# behind its clk pin (1.37 pF), and a top tree balanced on it came out about
# 3.4 ns late. The tree needs views of a partition whose tree is built.
foreach iterm $partitions {
    set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    foreach pin [get_lib_pins $name] {
        if {[get_property $pin capacitance] > 50.0} {
            utl::error FLW 964 "The view's $name loads the clock with [get_property $pin capacitance] fF,\
                so it has no clock tree. Write the partition's views from its routed database\
                (PART_VIEW_STAGE=6_final)."
        }
    }
}

# Gates come off the clock
# Each gate's own tree is built from its output, and the gate goes back on
# the tree after it (clock_balance.tcl).
set gated_nets {}
foreach name $::tcm_clock_gates {
    set inst [$block findInst $name]
    [$inst findITerm CLK] disconnect
    lappend gated_nets [[$inst findITerm GCLK] getNet]
}
foreach iterm $registers {
    $iterm disconnect
}
foreach iterm $partitions {
    $iterm disconnect
}

# Trunk up the east strip and along the band
# The tree builder's own tree clocked the registers 1.4 ns after the pin,
# since it balanced the register tree against the partitions and gates
# through long chains of delay buffers, so the upper levels are built here.
# The band's middle row carries the trunk's last leg and the splits.
set partition_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tcm_part"} {
        set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
    }
}
set band_y [expr {($partition_top + [$core yMax]) / 2}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set strip_x [expr {[$core xMax] - round($::env(TCM_TRUNK_INSET) * $dbu)}]
set pin_buffer [$block findInst clkbuf_pin_clk]
lassign [[$pin_buffer findITerm Y] getAvgXY] found start_x start_y
set spacing [expr {round($::env(TCM_TRUNK_SPACING) * $dbu)}]
set rise [expr {$band_y - $start_y}]
set length [expr {$rise + abs($strip_x - $centre_x)}]
set stages [expr {int(ceil(double($length) / $spacing))}]
set step [expr {double($length) / $stages}]
set net $pin_net
for {set index 1} {$index <= $stages} {incr index} {
    set distance [expr {$index * $step}]
    if {$distance <= $rise} {
        set x $strip_x
        set y [expr {round($start_y + $distance)}]
    } else {
        set x [expr {round($strip_x - ($distance - $rise))}]
        set y $band_y
    }
    set name [expr {$index == $stages ? "root" : "trunk_$index"}]
    set net [clock_buffer $name $net $x $y]
}
set root_net $net

# The gates' own branch
# The clock gates' buffers hang on a net of their own beside the root, so
# that they load neither the root nor the splits that the taps share.
set root [$block findInst clkbuf_root]
set root_input [[$root findITerm A] getNet]
lassign [$root getLocation] x y
clock_buffer gates $root_input [expr {$x + $half_width}] [expr {$y + $half_height - 2 * $half_height}]
utl::info FLW 961 [format "Clock trunk: %d buffers over %.0f um to the band's centre" $stages [expr {$length / double($dbu)}]]

# Two-level split to the taps
# Each tap takes an equal share of the registers, in slices across the die,
# so that the tree builder gives every tap a tree of about the same depth.
set taps $::env(TCM_CLOCK_TAPS)
set sorted {}
foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    lappend sorted [list $x $iterm]
}
set sorted [lsort -integer -index 0 $sorted]
set share [expr {double([llength $sorted]) / $taps}]
set tap_nets {}
set side_nets {}
foreach side {0 1} {
    set side_x [expr {round([$core xMin] + ([$core xMax] - [$core xMin]) * (2 * $side + 1) / 4.0)}]
    lappend side_nets [clock_buffer split_$side $root_net $side_x $band_y]
}
for {set tap 0} {$tap < $taps} {incr tap} {
    set first [expr {round($tap * $share)}]
    set last [expr {round(($tap + 1) * $share) - 1}]
    set slice [lrange $sorted $first $last]
    set x [lindex $slice [expr {[llength $slice] / 2}] 0]
    set side_net [lindex $side_nets [expr {$x < $centre_x ? 0 : 1}]]
    set net [clock_buffer tap_$tap $side_net $x $band_y]
    lappend tap_nets $net
    foreach entry $slice {
        [lindex $entry 1] connect $net
    }
}
utl::info FLW 962 "Registers per tap: [expr {round($share)}]"

# Partition drivers
# Each partition's clock pin gets a buffer in the band straight above it,
# so that the south partitions' pins are reached over M7 across the north
# ones. The partitions' own trees take about 200 ps, so their drivers hang
# well above the taps, on the root or on their side's split.
set driver_y [expr {$partition_top + round([lindex $::env(TCM_ROW_HALO) 1] * $dbu) + 2 * $half_height}]
foreach iterm $partitions {
    lassign [$iterm getAvgXY] found x y
    set inst [$iterm getInst]
    set name [string map {. _ [ _ ] _} [$inst getName]]
    set offset [expr {$y < $partition_top - 10 * $dbu ? 4 * $half_width : 0}]
    set source $::env(TCM_PARTITION_CLOCK_SOURCE)
    if {$source eq "split"} {
        set partition_source [lindex $side_nets [expr {$x < $centre_x ? 0 : 1}]]
    } else {
        set partition_source [$block findNet clknet_$source]
    }
    $iterm connect [clock_buffer part_$name $partition_source [expr {round($x) + $offset}] $driver_y]
}

# Double width and spacing on the upper levels
# Every sink shares the trunk, so its wire delay adds to the insertion but
# not to the skew. Twice the width halves the resistance of these long nets.
# Placement's estimate does not see it, the extraction after routing does.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net [$block getNets] {
    if {[regexp {^clknet_(pin_clk|trunk_|root|gates|split_|tap_|part_)} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# The tree builder's roots
set roots {}
foreach net [list {*}$tap_nets {*}$gated_nets] {
    lappend roots [$net getName]
}
if {[$block findNet clk_rp] ne "NULL"} {
    lappend roots clk_rp
}

# Gates on the register port's clock stay on it, but their registers need a
# tree of their own too.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $::tcm_clock_gates [$inst getName]] < 0} {
        lappend roots [[[$inst findITerm GCLK] getNet] getName]
    }
}
set ::env(CTS_ARGS) [list {*}$::env(CTS_ARGS) -clk_nets $roots]
utl::info FLW 963 "Tree roots: [llength $roots]"
