# Top macro placement, partitions and scalar banks
# The east column is mirrored about Y, so that every partition's lane set
# leaves toward the nearer side strip and its requests enter from the band.
# The scalar banks stand in facing pairs at the two ends of the band, clear of
# the band's middle, where the merged lane sets cross on M1 to M4.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel $::env(TCM_CHANNEL)

# Partitions
# Each copy is put on the track grid of its pin layers (M5 north, M4 and M6
# west) by hand. A copy mirrored about Y has its M5 pins on track only when its
# left edge plus its width is twice the M5 track offset, modulo the pitch. Each
# snap moves a copy toward the array's centre, so the channels stay at 12 um or
# less.
proc track_grid {layer_name direction} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    if {$direction eq "x"} {
        lassign [$grid getGridPatternX 0] origin count pitch
    } else {
        lassign [$grid getGridPatternY 0] origin count pitch
    }
    return [list [expr {double($origin) / $dbu}] [expr {double($pitch) / $dbu}]]
}
proc snap {value origin pitch direction} {
    set steps [expr {($value - $origin) / $pitch}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [expr {$origin + $steps * $pitch}]
}

set partition [[ord::get_db] findMaster tcm_part]
set part_width [expr {double([$partition getWidth]) / $dbu}]
set part_height [expr {double([$partition getHeight]) / $dbu}]

lassign [track_grid M5 x] m5_origin m5_pitch
lassign [track_grid M4 y] m4_origin m4_pitch
lassign [track_grid M6 y] m6_origin m6_pitch
set a [expr {round($m4_pitch * $dbu)}]
set b [expr {round($m6_pitch * $dbu)}]
set product [expr {$a * $b}]
while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
}
set row_pitch [expr {double($product / $a) / $dbu}]

set west [snap [expr {($core_left + $core_right) / 2 - $part_width - $channel / 2}] 0 $m5_pitch down]
set east [snap [expr {$west + $part_width + $channel}] [expr {2 * $m5_origin - $part_width}] $m5_pitch down]
set south [snap $core_bottom 0 $row_pitch up]
set north [snap [expr {$south + $part_height + $channel}] 0 $row_pitch down]

place_macro -macro_name u_part_nw -location [list $west $north] -orientation R0 -exact
place_macro -macro_name u_part_ne -location [list $east $north] -orientation MY -exact
place_macro -macro_name u_part_sw -location [list $west $south] -orientation R0 -exact
place_macro -macro_name u_part_se -location [list $east $south] -orientation MY -exact

# Keep-outs over the partitions
# Repair puts buffers along the long nets that cross a partition on M7, and
# the legalizer then fails on those it can't carry off. A hard blockage over
# each copy and its halo keeps the placer and the legalizer clear of it.
# ORFS reads halo_x and halo_y after this script, so they keep their values.
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y
set keepout_x [expr {round($keepout_x * $dbu)}]
set keepout_y [expr {round($keepout_y * $dbu)}]
foreach name {u_part_nw u_part_ne u_part_sw u_part_se} {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $keepout_x}] [expr {[$box yMin] - $keepout_y}] \
        [expr {[$box xMax] + $keepout_x}] [expr {[$box yMax] + $keepout_y}]
}

# Keep-out over the horizontal channel
# The south row's requests come down over the north row on M7 and drop to the
# south partitions' north edges in this channel. Cells here would sit under
# those vias, and registers pulled down toward the pins would put the long net
# on their inputs instead of their outputs, so the channel holds no cells.
set array_left [expr {min($west, $east) * $dbu - $keepout_x}]
set array_right [expr {(max($west, $east) + $part_width) * $dbu + $keepout_x}]
odb::dbBlockage_create $block [expr {round($array_left)}] [expr {round(($south + $part_height) * $dbu)}] \
    [expr {round($array_right)}] [expr {round($north * $dbu)}]

# Requests of the south row
# Each such net runs from its register in the band across the north row to
# the south partition's pin. Repair would buffer it over the north row, where
# no cell can stand, so these nets are left unbuffered and routed on M7. The
# scan flop has only QN, so an inverter drives each net, and it is sized up
# to carry about 120 um of wire. flow/tcm_top/requests.tcl places the flop
# and the inverter in the band.
set untouched 0
foreach name {u_part_sw u_part_se} {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || ![string match pi_* [[$iterm getMTerm] getName]]} {
            continue
        }
        $net setDoNotTouch 1
        incr untouched
        set inverter [[$net getFirstOutput] getInst]
        if {![string match INV* [[$inverter getMaster] getName]]} {
            utl::error FLW 923 "[$net getName] is driven by [[$inverter getMaster] getName], not an inverter"
        }
        $inverter swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_R]
    }
}
if {$untouched == 0} {
    utl::error FLW 921 "No request nets found on the south partitions"
}
utl::info FLW 922 "South row requests left unbuffered: $untouched nets"

# Scalar banks
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
set master [[ord::get_db] findMaster fakeram7_256x34]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]
set pin_channel 6.0
set y [expr {$core_top - $bank_height}]
set pair_width [expr {2 * $bank_width + $pin_channel}]

foreach {left right} $banks x [list $core_left [expr {$core_right - $pair_width}]] {
    place_macro -macro_name $left -location [list $x $y] -orientation MY
    place_macro -macro_name $right -location [list [expr {$x + $bank_width + $pin_channel}] $y] -orientation R0
}
