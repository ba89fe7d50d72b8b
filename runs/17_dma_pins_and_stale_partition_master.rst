DMA pins spread, and the top's stale partition master
=====================================================

This session spread each partition's DMA data pins along its north edge,
rebuilt the partition with the new pins and ran its sign-off, and found three
faults in the flow on the way: the detailed router's layer arguments are
gone from this OpenROAD, the top's tree stage accepted partition views
without a clock tree, and the top's floorplan took the partition's pins from
an old copy of its LEF. The top was placed on the new pins at the end.

DMA data pins
-------------

Record 16 traced the 130 um band's overflow to the partitions' pin order.
``flow/tcm_part/pins.tcl`` spread the store data among the lane fields but
listed ``pi_wdata`` before ``pi_dma_wdata``, so the 128 DMA data pins took
the last 24 um of the north edge, next to the middle channel in both
columns. The script now interleaves the DMA data with the store data in
proportion (one DMA pin in five data pins) and then the data with the lane
fields, as before. Pin positions on the partition's floorplan
(``build/scratch/t17/pinx.tcl``):

==============  ======  ==================  ==================
Pins            Count   Before (x, um)      After (x, um)
==============  ======  ==================  ==================
pi_wdata        512     1.2 to 100.1        1.2 to 124.2
pi_dma_wdata    128     100.3 to 124.3      1.8 to 124.3
pi_bank         114     1.3 to 121.4        unchanged
pi_row          304     1.9 to 123.5        unchanged
==============  ======  ==================  ==================

Partition rebuilt
-----------------

``make tcm_part-final NUM_CORES=8`` ran the partition from its floorplan.
Placement ended at +7.9 ps (flow estimate). The tree took 3 minutes, the
global route 5, and the detailed route 67 minutes on 8 threads (24.2 GB)
with no violation left, against 2 on the last route. The route ECO upsized
51 slew drivers on the extracted routes, split 8 scan enable nets, added
294 hold buffers, routed 732 nets again and ended clean after one round.
The flow's final report read setup -3.9 ps.

The first try of the ECO stopped at once: this OpenROAD rejects
``detailed_route -bottom_routing_layer`` (DRT-0509, "Use set_routing_layers
command instead"). The ECO now sources the level's ``route.tcl`` for its
incremental global route and sets the level's own layers with
``set_routing_layers`` before each detailed route. The top's route stage
had the same arguments in ``DETAILED_ROUTE_ARGS`` and would have stopped
too, so ``flow/tcm_top/detail_route.tcl`` (``PRE_DETAIL_ROUTE_TCL``) now
sets M2 to M7 there.

``signoff run signoff/tcm_part.toml -j 4 --record`` (37 minutes) ended::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 25 pins over; worst wdata_r[157]$_DFF_P_/SE 0.09393 ns (at most 0.09)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.004935 ns (at least 0), rst_n to g_bank[6].u_bank.u_ram/ce_in; 3 of 5404 endpoints miss, by 0.0089 ns in all
    SIGNOFF FAIL tcm_part (not signed off): 25 passed; failed: slack, electrical

Hold is +6.3 ps at FF. Of the 25 slew pins, 21 are scan enable pins. The
ten of them that we traced are all loads of one 24-load scan enable net on
a BUFx5 (``net23987``), which the ECO does not split, since it splits nets
of more than 24 loads. The other four are two request ports and their input
buffers, which placement left about 35 um from the port (``input597`` for
``pi_wdata[101]``). The
setup miss runs through an HB4 hold cell that the ECO's hold repair put on
``rst_n`` in front of bank 6's ``ce_in``.

==========================  ==============  ==============
Figure                      Old pins        DMA pins
                            (records 12,    spread
                            15)
==========================  ==============  ==============
Detailed route violations   2               0
Slew misses at SS           0               25, 93.9 ps
Setup at SS, sign-off       +2.0 ps         -4.9 ps
Hold at FF, sign-off        +5.7 ps         +6.3 ps
Setup, flow's final report  +1.1 ps         -3.9 ps
Sign-off                    PASS            FAIL (slack,
                                            electrical)
==========================  ==============  ==============

An ECO that split scan enable nets over 16 loads, kept 10 ps of setup in
the hold repair and moved the far port buffers beside their ports with
twice their drive (12 buffers, 32 splits, 800 nets to route again) stopped
in its incremental global route with GRT-0116. It was backed out, since
there was no time to find which part crowded the north edge, and the
misses stand in ``signoff/pending``.

Partition views without a tree
------------------------------

The first top placement of the session used the default
``PART_VIEW_STAGE=3_place``, and the tree stage on it balanced every group
to 3,456 ps with 3,374 delay buffers. A view written from the placed
partition has every register's clock pin behind ``clk`` (1,367 fF in the
slow view, against 2.5 fF with the tree built), so the driver above each
partition pin came out 2.7 ns late. The run was stopped. The Makefile's
default is now the routed partition, CI's flow target asks for the placed
view itself, and ``flow/tcm_top/clock_trunk.tcl`` stops with FLW-0964 on a
partition view whose ``clk`` loads more than 50 fF. A tree stage on the
placement view stopped there, as it should.

The top's stale partition master
--------------------------------

A request driver count on that placement (``build/scratch/t16/fanout.tcl``)
still found each partition's DMA data drivers at mean x 212 to 250 um,
beside the middle channel, although the views had the new pins. The top's
floorplan loads ``1_synth.odb``, and that database keeps the partition's
LEF as it was when the top was synthesized (DMA pins at 100.3 to 124.3 um
in the master). Synthesis did not key on the views, so it never ran again.
The same fault is the likely cause of the LEF difference in the top's
``macros`` pending row. The top's synthesis now keys on the partition's views, and the
floorplan on ``1_synth.odb``. The second floorplan of the session still
came from the old master, because it had been stamped before synthesis
reran, and it is the reason for the second key.

Adding ``1_synth.odb`` to the floorplan's inputs also made the partition's
floorplan stale. A top placement started just after it ran the partition's
floorplan again in the partition's build, while the partition's ECO try
ran there too, and was stopped after seven minutes. The partition's
placement and later databases are from this session's earlier run, with
the same input content, so their stamps were renewed without reruns (the
rerun floorplan and ``6_final.odb`` give the same pins as the first
floorplan, by ``pinx.tcl``).

Trials on the old pins
----------------------

Two runs on the top's placement with the old master are kept for their
other findings. The early global route (``make tcm_top-early-route``, 4
threads) stopped in its ninth extra iteration with GRT-0228 ("Horizontal
edge usage exceeds the maximum allowed", usage 65535 on one edge). Its
report after five iterations held 22,894 overflow, 9,372 of it over the
north partitions beside the middle channel, with ``pi_dma_wdata`` the most
named net group. A scratch tree stage on a copy of that placement, with
views written from the partition's tree database
(``build/scratch/top17``), ran the fixed balancing mark in the flow for the
first time: group medians 722.7 to 739.5 ps, mark 734.7 ps, 108 delay
buffers, then setup -50.4 ps and hold -62.5 ps after 3,604 hold buffers.
Its hold step at the pins then stopped with RSZ-3017 at
``u_part_sw/pi_wdata[74]``, since the resizer can't put a cell in front of a
block's pin. ``clock_balance.tcl`` now leaves partition pins to the repair
at the driver and counts them.

The top on the new pins
-----------------------

``make tcm_top-place NUM_CORES=7`` ran the top again from its floorplan,
now with the partition's master from the new views. It ended at +0.4 ps,
TNS 0 (legalized -171.5 ps before the repair). The DMA data drivers now
stand above their pins along each partition's edge:

==============  =================  =================
Partition       Old pins (mean x)  New pins (mean x)
==============  =================  =================
``u_part_nw``   214 um             151 um
``u_part_ne``   249 um             299 um
``u_part_sw``   212 um             161 um
``u_part_se``   250 um             300 um
==============  =================  =================

The early global route with M8 closed (``make tcm_top-early-route
NUM_CORES=8``, 9 minutes of pin access and 28.5 minutes of global route)
ended with 722 overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2920216        861774           29.51%             2 /  0 / 52
    M4             2813177        809501           28.78%             4 /  0 / 110
    M6             1752483        464881           26.53%             4 /  0 / 540
    Total         19686083       5558018           28.23%            10 /  7 / 722

==========================  ==============  ==============  ==============
Early global route          Record 16,      Old master,     New pins
                            130 um band     this session
==========================  ==============  ==============  ==============
Overflow, 5 extra passes    n/a             22,894          4,344
Overflow at the end         12,405          stopped         722
North row middle, 5 passes  n/a             9,372           2,097
North row middle, end       n/a             stopped         532
==========================  ==============  ==============  ==============

What is left lies over the inner corners of the two north partitions and
in the band just above them (``pictures/tcm_top_overflow17.png``), almost
all horizontal, on the request nets of every field. The middle channel's
M7 is 98.4% used where it meets the band (``early_route_cuts.txt``), so the
nets that go down the channel find no room there and step sideways over the
partitions' corners, where no horizontal layer is open. Keeping some of the
band's nets out of the channel's mouth, or a wider channel, is the next
thing to try.

The tree stage on this placement (``make tcm_top-cts NUM_CORES=4``, with
the routed partition's views) passed the view check and balanced the 22
groups with the fixed mark:

=============================  ==============  ==============
Tree stage                     Record 16,      New pins
                               130 um band
=============================  ==============  ==============
Group medians after balancing  731.4-747.5 ps  728.5-745.0 ps
Mark                           creeping        740.3 ps
Setup before the repair        -98.2 ps        -89.0 ps
Setup after the repair         -44.4 ps        -31.4 ps
Hold before the hold repair    -139.7 ps       -131.1 ps
Hold after the hold repair     -46.8 ps        -59.3 ps
=============================  ==============  ==============

The hold repair then added 12,712 hold buffers and left setup -31.4 ps and
hold -59.3 ps. The hold step at the pins ran in the flow for the first time:
it put a delay cell in front of 2,002 pins in its first pass and 93 in its
second, found none left with 150 ps of setup in its third, and left 10
partition pins to the repair at the driver. The stage took 54 minutes on 4
threads. It prints no slack after that step, and ``flow/report_timing.tcl``
on ``4_cts.odb`` (-164.6 ps setup, -198.2 ps hold on ``rst_n`` into the
reset synchronizer) loads the stage's SDC without the tree's port budgets,
so it is no measure of the stage either; the hold left after the step is
not known.

What failed or was not done
---------------------------

The partition fails sign-off on 25 slew pins and 4.9 ps of setup after the
pin change, and the ECO that aimed at them was backed out. The top's tree
stage on the new pins ended, but its hold after the step at the pins is not
measured, and its post-tree global route,
detailed route, flat timing and sign-off did not run. The early route of the
old master stopped with a router error, so its overflow is a five-pass
figure. The partition's views
were written from the failing partition, and the top reads them.
