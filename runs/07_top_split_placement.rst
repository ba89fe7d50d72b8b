Top placement with the split merge
==================================

The top's fourth and fifth placements, after the RTL change that *Top
placement and global route* called for, with the partition abstract taken from
the placed partition (``make tcm_top-place``, ORFS, NUM_CORES 8).

What changed
------------

The earlier placements buried the partitions under repair buffers. One set of
GR request registers drove all four partitions, and one four-way merge in the
band pulled every lane set across the die. We changed three things.

* GR keeps one copy of the request registers for each partition
  (``copy[k]`` in ``tcm_grant``). Yosys merges equal flops, so the synthesis
  script marks the copies keep (``flow/synth_clock_gates.tcl``). The netlist
  has all four copies, 1,098 flops each.
* MG is split. Each column's merge (``tcm_merge_column``) ORs its north and
  south partition and accumulates the passes in its own registers, and the
  band ORs the two columns. The bench's nine runs pass on the new RTL.
* The south row's 2,196 request nets are left unbuffered (dont_touch) and
  routed over the north row on M7. A hard blockage keeps cells out of the
  horizontal channel.

Synthesis gave 78,407 cells (38,702 um2, 16.6% of it sequential), up from
66,094, because of the 3,294 register copies and the column merge registers.

Fourth placement
----------------

Global placement put the flop and inverter behind each unbuffered south net
next to the south pins, since only that net could not be buffered. Their input
nets then crossed the north row, and timing-driven placement, which in this
OpenROAD keeps its repair buffers, left 3,705 buffers over the north-west
partition alone. In all, 13,900 cells lay inside the blockages over the
partitions and the channel after resize. Legalization ran for over 30 minutes
and was stopped.

Fencing the pairs into the band with a region did not work. Global placement
counted the macros' area against the region and diverged at once (GPL-0304,
"steplength being nan"). So ``flow/tcm_top/requests.tcl`` now places each
flop and inverter itself, in the band's lowest 29 rows under the pin it
drives, holds them through global placement and releases them before
legalization. The inverters are sized to INVx4 for about 120 um of M7.

Fifth placement
---------------

Cells inside the blockages over the partitions and the channel, counted by
centre (``3_3_place_gp.odb`` and ``3_4_place_resized.odb``):

=====================  ===============  ================  ================
Region                 fourth, resize   fifth, global     fifth, resize
=====================  ===============  ================  ================
over NW                4,468            151               1,341
over NE                5,497            102               1,225
over SW                1,627            16                644
over SE                1,334            30                361
horizontal channel     988              156               513
=====================  ===============  ================  ================

Global placement is clean now. The resizer then put 8,703 buffers on 3,015
nets with slew misses, and about 4,100 of them land over the partitions.
Tracing each one back to its source gives 933 on the 32 scan pass-through nets
(``scan_in`` pins on the die's south edge to the partitions' north edges),
a few hundred on the column merge registers' nets to the band, and about 2,000
behind unnamed logic. Legalization (70 um displacement limit) ran for 65
minutes and then failed on 589 of those buffers (DPL-0036), which were too far
from any free row.

.. image:: pictures/tcm_top_resized.png
   :width: 600

The picture is ``3_4_place_resized.odb``. The request registers form the
hatched rows just above the north partitions, the column merges fill the side
strips beside the partitions, and the streaks over the partitions are the
resizer's buffers.

Timing after resize
-------------------

At SS with the grade's derates, ideal clocks and placement parasitics, before
any timing repair (``flow/report_timing.tcl`` with ``TCM_STAGE`` 3_4_place_resized
and the floorplan's SDC)::

    worst slack max -647.4
    worst slack min -0.0
    tns max -5971063.5

==============================  ==========  ========================================================
Group                           Slack ps    Worst path
==============================  ==========  ========================================================
RQ                              +150.9      ``u_regfile.skewed`` to ``u_request.skewed``
AG                              -84.1       ``u_request.v0_addr[4]`` to ``u_address.lane_part[49]``
MX                              -72.2       ``u_address.lane_local[19]`` to ``u_match.count[168]``
RC                              +27.5       ``u_match.count[391]`` to ``u_pass.lane_pass[172]``
GR                              -106.9      ``u_grant.ready`` to ``u_grant.grant_q[151]``
MG                              -391.7      ``u_merge_west.control_delay[13]`` to ``u_merge_east.error_q[35]``
LD                              -590.1      ``u_merge_east.error_q[60]`` to ``u_load.record_r[7]``
DMA                             -116.0      ``dma_valid`` to ``u_dma.idle``
into the partitions             -647.4      ``scan_in[8]`` to ``u_part_ne``
out of the partitions           -210.4      ``u_part_nw`` to ``scan_out[7]``
==============================  ==========  ========================================================

Causes read from the paths:

* MG: Yosys merged the two columns' identical pass-control registers, so the
  west strip's copy drives the east strip's 1,156 registers across the die.
  They need the same keep as the request copies. The registers now carry the
  ``copy_`` name, and synthesis keeps 26 register groups apart instead of 24
  (checked with Yosys's ``select``, and the bench passes). This fix has not
  been through placement.
* LD: the error log's lowest-failing-lane tree reads both strips' error
  registers and reaches ``record_r`` in the band in the same cycle. The record
  can be formed a cycle later without touching load data or latency.
* Scan: the partitions' chains pass from south-edge ports to north-edge pins,
  across the die, and ``scan_en`` is timed at the functional period with a
  fanout of 22,000. Both are test-only and need flow constraints or chain
  ports near the partitions.
* AG, MX and GR lost 70 to 100 ps against the second placement. They are
  before repair, and the band is now denser with the request copies.

What failed or was not run
--------------------------

This placement does not meet the -47 ps target, and its legalization failed,
so there is no legal placement, no timing after legalization and no global
route of it. The next run needs, besides the column fix above, the scan
pass-through and ``scan_en`` constraints or ports near the partitions, the
error record a cycle later, and a resizer that keeps its buffers out of the
partitions (for example dont_touch on the remaining crossing nets, with their
drivers sized, as for the south requests). The band's centre-line crossings (finding B3) are still
not measured, and the outline is not frozen. The top's 55 scan chains on
``clk`` hold 21,959 flops, 41 short of their 400-flop limit.
