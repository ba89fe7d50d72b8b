Partition crossbar comb, legal top placement and the top's global route
=======================================================================

This session's runs of both levels at B = 8 (ORFS, NUM_CORES 8 for the
partition's route and the top's sixth placement, 4 for the top's seventh).
The partition was placed again to let its detailed route converge, and the
top got its first legal placement and its first global route with the split
merge.

Partition placement under the north edge
----------------------------------------

The last detailed route stopped at 23,477 violations after three passes
(*Partition clock tree and route*). Cell area in 20 um bins of the placed
partition showed why the crossbar was blamed: the four microns under the
north edge, below 1,110 request pins, held 56 to 78 um2 in each 80 um2 bin,
up to 96%. We changed two things in the place stage.

* ``flow/tcm_part/registers.tcl`` puts hard blockage teeth, 1.62 um wide
  every 4.32 um, over the top 8.1 um of the core (27 teeth). They keep 3 um
  clear of the row ends and step past the tap cells, since the first try
  covered 15 taps and failed legalization's check (DPL-0004).
* ``PLACE_DENSITY`` went from 0.62 to 0.55 and then to 0.48.

=============================  ===========  ============  ============
Cell area per bin, um2         0.62         0.55, comb    0.48, comb
=============================  ===========  ============  ============
strip under the pins (of 80)   17 to 78     13 to 42      12 to 39
y 80 to 100 (of 400)           49 to 286    42 to 240     48 to 219
=============================  ===========  ============  ============

At 0.55 the global route at the 10% layer reserve overflowed by one track in
114 gcells (132 in all, M3 64 and M5 50), all at x 80 to 125 um and y 90 to
100 um, just under the comb where the write-data pins come in. The reserve on
M3 and M5 does not change their capacity in this router (the same 386,181
and 300,886 tracks at 5%, 10% and 15%), so the cells had to spread instead.
At 0.48 the global route has no overflow:

    Layer   Resource   Demand   Usage (%)   Overflow
    M2        315878   156169     49.44%          0
    M3        386181   202087     52.33%          0
    M4        294755   121063     41.07%          0
    M5        300886    67554     22.45%          0
    M6        264488    51498     19.47%          0

Placed timing (``make tcm_part-timing``, SS with the grade, placement
parasitics) is -1.7 ps setup and -5.4 ps hold, and after the tree +1.3 ps
and -0.6 ps in the flow's own report. The floorplan check passes.

Partition detailed route
------------------------

A probe run of the router on this global route, stopped after its second
pass (``DETAILED_ROUTE_ARGS`` with ``-droute_end_iter 1``), gave 26,056
violations after the first pass and 11,510 after the second, against
37,846 and 24,727 before the change. The violations that remain sit where
the global route overflowed at 0.55::

    y \ x   80    90   100   110   120
    90     113   811   987   511   165
    80       9   165   206   347    92
    70     136   324   226   177    16

The flow's own detailed route (``make tcm_part-route``, 8 threads) on the
same global route was still running when this record was written. Its
violations after each pass:

======  =======  =======  =======  =======  =======  =======  =======
Pass    0        1        2        3        4        5        6
count   26,056   11,510   9,605    2,558    1,670    1,312    1,156
Pass    7        8        9        10       11       12
count   1,058    1,037    1,028    831      564      467
======  =======  =======  =======  =======  =======  =======  =======

It converges now, where the last one levelled off above 23,000, but it had
not reached zero, so there is still no routed partition.

Top placement
-------------

The fifth placement's legalization had failed on 589 repair buffers left over
the partitions. ``flow/tcm_top/keepouts.tcl``, sourced before legalization,
now moves every cell inside a hard blockage or a macro's row halo straight
across to the nearest point on a row, and removes the 150 tap cells that
tapcell put in the horizontal channel under its blockage. Tried on the fifth
placement's database it moved 4,209 cells and legalization finished in about
three minutes. The sixth placement (``make tcm_top-place``, after the MG
change below) moved 12,276 cells, legalized with a largest move of 10.3 um,
and is the first legal placement of the top.

.. image:: pictures/tcm_top_place6.png
   :width: 600

The band is full of logic, the strips are used only near the band, and the
cells moved off the partitions stand in lines along the partitions' outer
edges and the band's lower edge.

Top timing at placement
-----------------------

Three changes went in before the sixth placement.

* MG: the error log's lowest failing lane is now a prefix OR and an AND-OR
  (``rtl/tcm_merge.v``). It has the same function as the 2:1 mux tree, which
  Yosys proves (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``,
  4,093 of 4,093 points), and the bench's nine runs pass.
* The column merges' pass control copies from the last RTL change are in.
* The flow SDC gives scan paths ten core cycles, since only shift mode moves
  them and sign-off times that mode at 10 ns. It covers ``scan_in``,
  ``scan_en``, ``scan_out`` and, from the seventh placement on, the chains'
  own SI pins.

======================  ==========  ==========  ===============  ==============
Worst slack, ps         fifth,      sixth,      sixth, SI pins   sixth, SI pins
                        resized     placed      relaxed          and repair
======================  ==========  ==========  ===============  ==============
all                     -647.4      -402.8      -326.1           -90.2
TNS                     -5,971,064  -24,278     -17,647          -261.6
AG                      -84.1       -12.0
MX                      -72.2       -22.2
GR                      -106.9      -22.2
MG                      -391.7      -326.1
LD                      -590.1      -104.9
into the partitions     -647.4      +120.3
out of the partitions   -210.4      -170.8
======================  ==========  ==========  ===============  ==============

The sixth placement's worst paths were scan shift paths from the west strip
to the east strip's SI pins, which the chains cross where they change strip.
With the SI pins relaxed, 303 endpoints failed, and a setup repair at
placement (22 minutes on 4 threads, a scratch run of the commands that
``flow/tcm_top/place_repair.tcl`` now holds) left two endpoints below
-6.5 ps: ``u_merge_east.error_q[51]`` at -90.2 ps and ``error_q[50]`` at
-83.9 ps. Global placement put 1,001 of the east column's registers in the
west half. Most of them are slot 1's lanes, whose load data leaves on the
west half of the north edge, and repair fixed those. The two error bits of
lane 25 went west too, 310 um from their mask gate in the east strip, and no
buffering reaches that.

A seventh placement with the SI pins relaxed and the same repair as a
hook after legalization was stopped after 80 minutes in its repair, on a
loaded machine, and the hook is not in the flow. The committed flow's
placement timing is therefore the sixth placement's, and the -90.2 ps comes
from the scratch run.

Top global route
----------------

``make tcm_top-early-route`` on the sixth placement, with the partition
abstract and the platform's 25% layer reserve, ran 70 minutes and ended with
overflow. Horizontal guides across the die's centre line and vertical guides
across the band's lower edge (``early_route_cuts.txt``):

==========================  =====  =======  =======  =====
Cut                         Layer  Guides   Tracks   Share
==========================  =====  =======  =======  =====
centre line, band           M2     1,719    2,622    65.6%
centre line, band           M4     1,281    2,108    60.8%
centre line, band           M6     600      1,581    38.0%
centre line, channel        M2     7        29       24.1%
band edge, west strip       M3     1,512    2,207    68.5%
band edge, west strip       M5     867      1,655    52.4%
band edge, mid channel      M3     302      333      90.7%
band edge, mid channel      M5     173      250      69.2%
band edge, east strip       M3     1,417    2,209    64.1%
==========================  =====  =======  =======  =====

The band carries its centre-line crossings with room, so finding B3's worry
about the band holds no longer at this height. The overflow is elsewhere::

    Layer   Resource    Demand   Usage   Overflow
    M2       2201479   1034564  46.99%      44567
    M3       2702898   1662930  61.52%      88386
    M4       2141021   1084934  50.67%      26746
    M5       1937033   1076614  55.58%      37291
    M6       1339924    584305  43.61%       9870
    M7       1468997    365068  24.85%      28937

Over 20,000 gcells are congested (the report stops there). In the north
partitions' area, 8,414 of 8,599 congested gcells have zero capacity, so the
router laid nets on the layers that the abstract blocks, and most of them are
the south row's ``pi_wdata`` nets, each over about 40 gcells, the height of
a partition. M7, the only free layer there, was a quarter used. Count of
congested gcells in 40 um bins (x across, y up; the north partitions span
x 84 to 341 and y 118 to 223)::

    y \ x   40    80   120   160   200   240   280   320
    200     42   558  1122  2015  1578  1733   716   110
    160      0   228   628  1081   748   782   605   226
    120    267   598   630   607   435   670   597   987
     80    268   240    15    15    10    23    11   554

A second route with M7's reserve cut to 10% (``flow/tcm_top/route.tcl``,
a scratch copy of the same placement) gave M7 31% more tracks and ended at
206,406, still with 14,316 zero-capacity gcells over the partitions. So the
cause is not M7's share but how the router assigns layers to those nets:
they come down from the band on M7 and must reach M5 pins in the horizontal
channel, and the router prefers the blocked lower layers on the way. That
is open, and the outline is not frozen. The next tries are a per-region
layer limit or pre-routed guides for the south row's requests, or pins for
the south row on the channel's M7 side.

What failed or was not run
--------------------------

* No routed partition: its detailed route was at 467 violations after
  pass 12 and still running when the session's runs ended. No GDS, no routed views, no full ``signoff
  run`` at either level.
* The top's placed timing is -90.2 ps after a scratch repair (two
  endpoints), against the -47 ps target. The repair is not in the flow.
* The top's global route overflows over the north partitions, so the
  centre-line and band shares above come from a route with overflow.
* The partition abstract that the sixth placement used came from the
  partition's placement at density 0.55; its pins and outline are those of
  the 0.48 placement, its timing is not.
* The seventh placement was stopped; the flow SDC with the SI pins relaxed
  has only been read by that run and the scratch repair.
