Top global route over the north row
===================================

This session's runs on the top's sixth placement (the database of *Partition
crossbar comb, legal top placement and the top's global route*), and the
partition's detailed route, restarted from its global route.

Why the top's global route overflowed
-------------------------------------

The last record blamed the router's layer assignment for the overflow over
the north partitions. A probe settled it. We loaded the placed top, deleted
every net but the south row's 2,196 request nets, and ran the global router
alone on them (``global_route`` with three extra iterations, about 50
seconds each). Only M7 is free over a partition, and these nets need about
10.4 tracks per micron of the 15.6 that M7 has, so they should fit.

=========================  ===============  =============  =========
Signal layers, M7 setting  M7 resources     Overflow       M7 used
=========================  ===============  =============  =========
M2 to M7, 10%              1,921,865        221,819        1.35%
M5 to M7, 10%              1,959,159        257,001        4.21%
M6 to M7, 10%              1,921,865        290,250        26.5%
M6 to M8, 10%              2,359,069        75,757         20.6%
M2 to M8, raised 50%       4,025,562        344            9.6%
M2 to M8, raised 80%       4,870,503        0              8.8%
=========================  ===============  =============  =========

With only M6 and M7 open, every gcell over the north partitions reported a
vertical capacity of zero, while the strips and the middle channel had seven
or eight tracks per gcell. So the router gives M7 no room over a partition
at all, and the first three rows pushed the nets onto the blocked M3 and M5
instead. Two rules of the router do this. A layer that has the top routing
layer above it and a block's obstruction below it is treated as closed, so
opening M8 brought M7 back, but only at three tracks per gcell. The rest is
the router's cut of a "transition layer" by half over an obstruction of the
layer below, meant to leave room for fat V6 vias. No via can land over a
partition, since M6 is blocked there.

The fix is in ``flow/tcm_top/route.tcl``, which the global route stage reads.
Signals may use M2 to M8 (clocks stay on M6 and M7), and M7 is raised by 80%
so that the partitions get back 90% of their tracks. Outside the partitions
that overstates M7 by the same factor.

The whole design
----------------

Two global routes of the whole sixth placement followed, each at 6 threads
with the platform's 25% reserve on the other layers (``flow/early_route.tcl``
in a scratch work folder). The first had ``route.tcl`` as committed. The
second added region adjustments of 0.5 on M7 over the band, the strips and
the channels, to take the overstatement back. The router warned 753 times
about those (GRT-0114, "Underflow in reduce") and the second route came out
worse, so they are not in the flow.

=====================================  ===========  ==========  =============
Overflow (congestion report)           sixth, M2    M2 to M8,   M2 to M8, M7
                                       to M7        M7 +80%     +80%, regions
=====================================  ===========  ==========  =============
total                                  235,797      2,554       31,672
congested gcells                       over 20,000  1,418       11,932
gcells of zero capacity                8,414        46          456
=====================================  ===========  ==========  =============

The sixth placement's figures are from *Partition crossbar comb, legal top
placement and the top's global route*, whose report stopped at 20,000 gcells.
The first route's own log was lost, because its wrapper was stopped to start
the second one while the router itself ran on, so its figures come from its
congestion report and its guide counts. A third route with the committed
settings (70 minutes) gave the same total, 2,554, and its layer table::

    Layer   Resource   Demand    Usage   Overflow
    M2       2201479    609863   27.70%      154
    M3       2702898   1055952   39.07%      874
    M4       2141021    661206   30.88%      135
    M5       1937033    649045   33.51%      403
    M6       1339924    413112   30.83%      190
    M7       4870503   1065624   21.88%      701
    M8       2536836    365431   14.40%       97

M7's demand is about 39% of its real tracks, since the resource column
counts the 80% raise.
Every congested gcell of the first route lies in the band's lower middle
(x 160 to 320 um, y 200 to 240 um), above the inner corners of the north
partitions, and the nets there are mostly ``pi_wdata`` and ``pi_dma_wdata``,
the requests that fan out from the band's centre to all four partitions.
Guides across the two cuts:

==========================  =====  =======  =======  =====
Cut                         Layer  Guides   Tracks   Share
==========================  =====  =======  =======  =====
centre line, band           M2     1,618    2,622    61.7%
centre line, band           M4     1,103    2,108    52.3%
centre line, band           M6     719      1,581    45.5%
band edge, west strip       M3     916      2,207    41.5%
band edge, west strip       M7     724      1,242    58.3%
band edge, mid channel      M3     290      333      87.1%
band edge, mid channel      M7     258      188      137.2%
band edge, east strip       M3     717      2,209    32.5%
band edge, east strip       M7     634      1,242    51.0%
==========================  =====  =======  =======  =====

The 137% on M7 in the 12 um channel between the columns is the
overstatement at work: the router counts 1.8 times the real tracks there.
The band carries its centre-line crossings with room. What is left for the
outline is the band's lower middle and the channel under it.

Partition detailed route
------------------------

The partition's route of *Partition crossbar comb, legal top placement and
the top's global route* ended with the last session, so ``make
tcm_part-route`` (8 threads) ran again from the tree. It repeats the last
run's counts exactly, pass for pass, as a run at a fixed thread count
should:

======  =======  =======  =======  =======  =======  =======  =======
Pass    0        1        2        3        4        5        6
count   26,056   11,510   9,605    2,558    1,670    1,312    1,156
Pass    7        8        9        10       11       12       13
count   1,058    1,037    1,028    831      564      467      387
Pass    14       15       16
count   267      260      252
======  =======  =======  =======  =======  =======  =======  =======

The global route took about 5 minutes. The first three passes took 15 to
18 minutes each, passes 3 to 16 between 4 and 18 minutes. After the drop to 267 the passes gain only a few
violations each (260, then 252), so it needs many more passes to reach zero.
It was still running when this session's runs ended, so there is again no
routed partition. Where the remaining violations sit, and of which kind, is
not known yet, since the router writes its report only at the end.

Own checks run this session
---------------------------

``scripts/reset_x_check.sh`` passes on the RTL (31 s, no control output
unknown after reset), and ``scripts/scan_shift.sh tcm_part`` passes on the
partition after the tree (8 of 8 chains, longest 316 flops, 55 s).

What failed or was not run
--------------------------

* No routed partition, so no GDS, no views from a routed partition and no
  full ``signoff run`` at either level. ``make signoff`` is in place for when
  there is.
* The committed top route settings overstate M7 outside the partitions by
  1.8 times, which shows as 137% in the mid channel at the band's edge. The
  detailed router has not seen them.
* The top's global route still overflows in the band's lower middle (2,554,
  1,418 gcells), and the outline is not frozen.
* The top's placed timing is unchanged since the last record (-90.2 ps after
  a scratch repair, the repair not in the flow).
* No clean-clone CI run this session; the changes touch the top's global
  route settings, a new make target and documents only.
