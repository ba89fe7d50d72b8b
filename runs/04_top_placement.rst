Top placement and global route
==============================

The top, ``tcm_top``, was placed twice with the partition's abstract taken
from the placed partition (so every figure that crosses the boundary is an
estimate). Neither run reached a clean legal placement, and the cause is the
lane sets that leave the partitions.

First run
---------

Synthesis without clock gates (89,089 cells, 17,490 flops), outline 382.64 by
294.30 um with a 70 um band and 59 um side strips. Global placement reported
48% of its routability tiles overflowed, timing-driven repair inserted 25,374
buffers on 9,689 nets, the worst path was -391 ps, and detailed placement
failed with 679 repair buffers over the partitions, too far from any row.
The worst path ran from ``u_regfile.skewed`` across the die into the hash and
grant logic.

Second run
----------

Changes, each from a cause read in the first run:

* ICG cells on enabled register groups (the enable muxes were about two cells a
  flop), 66,294 cells, 17,659 flops, 13 clock gates joined to ``scan_en``.
* The hash mode is taken with the bundle in RQ, so the register file's flop no
  longer feeds 34 hash units across the die.
* A 100 um band and 78 um strips (421.58 by 324.27 um), set by the band's
  routing (about 3,600 horizontal nets across its middle in the first run, at
  about 36 usable tracks per um), and hard blockages over the partitions.

The overflow figure fell to 39%, which tracks the share of the die under the
partitions (38.5%). It comes from nets whose bounding box spans a partition,
where M2 to M6 are blocked, and does not measure the band. Timing-driven
repair then inserted 60,420 buffers on 8,441 nets, and 22,227 of them landed
over the partitions despite the blockages. Almost all sit on nets driven by
partition outputs (``po_data`` of SW 4,206, NW 3,571, SE 3,456, NE 2,463).
The merge registers went to the band, not to the side strips, so the lane
sets of the south row run diagonally across the north partitions. Detailed
placement with a 70 um displacement limit then failed on 42 buffers.

Worst paths after resize, before legalization, at SS with the derates
(``3_4_place_resized_stages.txt``):

==============================  ==========  ===================================================
Group                           Slack ps    Worst path
==============================  ==========  ===================================================
RQ                              +266.6      ``rq_v1_valid`` to ``u_request.v1_valid``
AG                              -6.5        ``u_request.v1_addr[1]`` to ``u_address.lane_row[63]``
MX                              -9.8        ``u_address.lane_local[98]`` to ``u_match.count[527]``
RC                              +29.6       ``u_match.count[543]`` to ``u_pass.lane_pass[201]``
GR                              -306.9      ``u_regfile.skewed`` through the DMA hash to ``u_grant.grant_q[149]``
MG                              +34.4       ``u_part_se`` to ``u_merge.lane_data[507]``
LD                              -346.3      ``test_mode`` through the reset bypass to ``u_load``
into the partitions             +91.8       ``scan_in[8]`` to ``u_part_ne``
out of the partitions           -48.3       ``u_part_nw`` to ``scan_out[7]``
==============================  ==========  ===================================================

The scheduler stages (finding B1) are within 10 ps of the clock: AG, MX and
RC, which the plan feared most, close at placement. The GR and LD misses are
not functional logic. GR's came through the DMA queue's hash, which still read
the register file's flop; the queue now keeps a local copy. LD's came from
``test_mode``, which the flow's SDC left free; it now holds it off, since it
only selects the reset bypass. Neither fix has been through placement yet.

.. image:: pictures/tcm_top_global_place.png
   :width: 500

The picture is the floorplan with the four partitions and the scalar banks at
the ends of the band. The placed cells are too small to show at this scale.

Legal placement
---------------

Detailed placement of the same resized database with a 250 um displacement
limit legalized every cell (ORFS ``do-3_5_place_dp``, 38 minutes, 111,401
cells). The buffers that sat over the partitions moved to the nearest rows, so
the partitions are now ringed by walls of buffers and the horizontal channel is
full, and timing fell (``make tcm_top-timing`` on ``3_place.odb``)::

    worst slack max -747.9
    worst slack min -0.4
    tns max -1539819.5
    Startpoint: scan_en (input port clocked by clk)

==============================  ==========  ==========  ==================================================
Group                           resized     legal       Worst path, legal placement
==============================  ==========  ==========  ==================================================
RQ                              +266.6      +258.7
AG                              -6.5        -12.4
MX                              -9.8        -6.1
RC                              +29.6       +30.7
GR                              -306.9      -304.5      hash-mode flop through the DMA hash (fixed since)
MG                              +34.4       -169.8      ``u_part_nw`` to ``u_merge.lane_data[584]``
LD                              -346.3      -424.0      ``test_mode`` (fixed since)
into the partitions             +91.8       -124.3      ``scan_in[24]`` to ``u_part_se``
out of the partitions           -48.3       -246.6      ``u_part_sw`` to ``scan_out[23]``
==============================  ==========  ==========  ==================================================

The worst path of all starts at ``scan_en``, which the flow's SDC leaves free
and times at the functional period. The scheduler stages hold within 13 ps.
The merge path from the partitions lost 200 ps to the displaced buffers.

.. image:: pictures/tcm_top_place.png
   :width: 600

Global route
------------

We ran the global route once on the legal placement with the partition
abstracts (``flow/early_route.tcl`` through ORFS ``run``, 8 threads). Its
first pass overflowed and it went into the extra iterations that try to
remove overflow. It had not finished when this record was written, so there
is no final overflow figure. The congestion report at extra iteration 5
(``early_route_congestion-5.rpt``) lists 20,000 congested gcells, which is
where the report stops, so the counts below are a lower bound. We sorted them
by the gcell's centre against the floorplan's regions (partitions at x 79 to
343 um and y 0 to 224 um, channels between them, the band above y 224 um):

=================  ===========  =========  ==============
Region             gcells       overflow   share
=================  ===========  =========  ==============
over partitions    18,354       92,280     90%
channels           920          8,504      8%
band               686          1,805      2%
side strips        40           108        0%
=================  ===========  =========  ==============

Most congested gcells over the partitions report a capacity of 0, since M2 to
M6 are blocked there and only M7 is free, and they carry the nets of the
legalized repair buffers and of the lane sets that cross the partitions. The
band itself, which the plan sized for the centre-line crossings (finding B3),
is not where this placement fails, but its crossings cannot be judged until
the lane sets stop running over the partitions.

What failed or was not run
--------------------------

The legal placement is not one to build on: its timing is 750 ps short, its
buffers wall in the partitions, and its global route overflows, mostly over the
partitions. The route's final overflow and the guide counts across the centre
line were not obtained. The outline is not frozen. The fix that the placement points to is in the RTL and the
floorplan together: register each column's merge in its own instance, fence
it into its side strip as the plan intends, give the vertical channel rows,
and repair after legalization instead of during timing-driven placement.
