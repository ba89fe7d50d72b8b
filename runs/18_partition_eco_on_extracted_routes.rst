Partition ECO on extracted routes, and the top's route after the tree
======================================================================

This session closed the partition's two sign-off misses from record 17 by
changes to its route ECO and a new swap step after it, and routed the top
after its tree for the first time on the new pins.

Partition ECO
-------------

Record 17 left the partition with 25 slew pins at SS up to 93.9 ps and setup
-4.9 ps at SS through a hold cell on ``rst_n``. The ECO that aimed at them
had stopped in its incremental global route with GRT-0116 and was backed
out. We put it back with three changes (commit 7210929):

* Input ports whose pin or single buffer is within 10% of the slew limit on
  the extracted routes get that buffer moved beside the port, at twice its
  drive (``FLW-0986``, 13 buffers). The SDC drives each input with a BUFx2,
  which can't carry 35 um of wire inside 90 ps.
* Scan enable nets of more than 16 loads are split, where 24 was the limit
  before, and the setup and hold repairs keep 10 ps of setup. The
  global-route estimates that both repairs read came to -11.7 ps where the
  extracted routes read -25.1 ps.
* The incremental global route leaves its overflow to the detailed router
  (``-allow_congestion``). With it, the ECO routed its 830 nets from 3,110
  markers to none in one round of seven detailed route iterations.

The ECO ran on a copy of the routed partition (``build/scratch/p18``, 6
threads, about 26 minutes). Its flow report still read setup -4.2 ps, on
bank 0's read data through the lane error XOR tree to
``u_lane_select.po_error[67]``. The repair had not seen it, since on the
estimates that path had 14 ps to spare.

Swap to SLVT
------------

``flow/eco_swap.tcl`` now follows the ECO in the ``eco`` stage. It reads
parasitics that ``flow/extract.tcl`` writes for ``5_route.odb`` in a session
of its own, swaps the driver of each net with a pin within 3% of the slew
limit to SLVT, and then swaps the cells of every path under 5 ps of setup to
SLVT, pass by pass, taking back a pass that would push hold below zero.
ASAP7's flavors share one layout, so no wire moves.

The first version extracted in its own session and wrote the database
after that. Sign-off's ``lvs`` then failed on four M2 shapes of the
database that the GDS lacked, at four scan flops that the swap had not
touched, while the same ECO without the swap passed ``lvs``. With the
extraction in a session of its own, ``lvs`` passed. This matches what the
ECO found earlier: a database that the extractor has read is not a
database to write again.

On the partition the swap took 2 slew drivers and 38 setup cells to SLVT::

    [INFO FLW-0988] Before the swap: setup -4.2 ps, hold 4.7 ps
    [INFO FLW-0991] Slew drivers swapped to SLVT: 2, slew misses now 0
    [INFO FLW-0990] Setup cells swapped to SLVT: 38, setup 9.9 ps, hold 2.6 ps

Partition sign-off
------------------

The ECO and the swap ran on copies of the routed partition
(``build/scratch/p18`` and ``p18b``), whose results were then copied into
the main build with the ``eco`` and ``final`` stamps renewed, since their
inputs are the committed scripts. ``signoff run signoff/tcm_part.toml -j 4
--record`` on the main build (53 minutes, beside the top's placement)
ended::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS tcm_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A scratch sign-off of the ECO before the slew step had failed only on five
select pins at 90.9 ps, which is what the slew step was written for.

==========================  ==============  ==============  ==============
Figure                      Record 17       ECO alone       ECO and swap
==========================  ==============  ==============  ==============
Port buffers moved          none            13              13
Scan enable splits          8               33              33
ECO route markers, first    n/a             3,110           3,110
ECO route markers, last     0               0               0
Setup at SS, flow report    -3.9 ps         -4.2 ps         +9.9 ps
Slew misses at SS           25, 93.9 ps     5, 90.9 ps      0
Setup at SS, sign-off       -4.9 ps         n/a             +5.3 ps
Hold at FF, sign-off        +6.3 ps         n/a             +3.9 ps
Sign-off                    FAIL            not run in      PASS
                                            full
==========================  ==============  ==============  ==============

Cell area is 3,817.7 um2 and the power sign-off's figure 50.6 mW. Our own
checks on the same database: ``scripts/scan_shift.sh`` shifted 8 of 8
chains (longest 316 flops), ``scripts/layout_checks.sh`` read an SLVT share
of 14.3% and derated slack of +4.9 ps setup at SS and +4.0 ps hold at FF,
and its clock layer check fails as before, now with 5 of 31 nets over their
allowance and 141.5 of 1,277.4 um off M5 and M6.

Hold at FF is 2.4 ps lower than in record 17, since the hold repair now
keeps 10 ps of setup and inserted one hold buffer where it had put in
294. Flat timing found hold inside a block 4 to 6 ps worse than
the block alone on other designs, so the top's flat timing may show a few
ps of hold misses inside the partitions.

The top's route after the tree
------------------------------

``make tcm_top-route NUM_CORES=8`` started from record 17's tree, on the
views of record 17's partition, while the partition's ECO ran beside it.
Pin access took 10 minutes and the global route, with 30 extra iterations,
3 hours 32 minutes, most of it in the last fifteen iterations. The router's
congestion reports every five iterations counted 6,428, 2,482, 357, 47, 4
and 1 markers, and the final table read::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             1752483        468101           26.71%             2 /  1 / 247
    M7             6104340       1322754           21.67%             1 /  2 / 128
    Total         19685180       6024779           30.61%             3 /  3 / 375

That is about half of the 722 that the early route left before the tree.
The markers that remained sat by the middle channel as before (iteration
15: 388 overflow, 368 of it between x 200 and 260 um, over the north
partitions' inner corners and in the band just above them), and the one
large marker at iteration 25 was on a clock tap net of our trunk
(``clknet_0_clknet_tap_6``, usage 202 against a capacity of 16 in one
gcell by the north-east partition's top edge). The two reports don't count
alike, so the table's 375 is not the sum of the markers, and with no
database written we have no map of it.

The stage then stopped: after its main route, ORFS routes the nets of its
power recovery incrementally without ``-allow_congestion``, and that route
ended with GRT-0116 before ``5_1_grt.odb`` was written. The 3.5 hours gave
only the figures above. ``flow/tcm_top/route.tcl`` now adds
``-allow_congestion`` to every incremental end (commit f7a2e1d), tried on a
session without a design, where the flag reached the router's own command.

The top on the partition's new views
------------------------------------

The partition's new Liberty views made the top's synthesis stale, so
``make tcm_top-place NUM_CORES=7`` ran the top again from synthesis with
the same floorplan (LEF unchanged). Placement ended at +0.6 ps, TNS 0,
from -96.4 ps and TNS -8,555.8 ps after legalization, with global placement
taking 45 minutes. ``make tcm_top-cts NUM_CORES=4`` followed.

The tree stage (60 minutes on 4 threads) balanced the 22 groups' medians
to 723.5 to 741.3 ps with the mark at 735.6 ps and 104 delay buffers in two
passes. Its repair then ran as in record 17:

=============================  ==============  ==============
Tree stage                     Record 17       New views
=============================  ==============  ==============
Group medians after balancing  728.5-745.0 ps  723.5-741.3 ps
Setup before the repair        -89.0 ps        -99.6 ps
Setup after the repair         -31.4 ps        -35.1 ps
Hold before the hold repair    -131.1 ps       -128.1 ps
Hold after the hold repair     -59.3 ps        -57.3 ps
Hold buffers                   12,712          6,811
Pins given a delay cell        2,002 and 93    1,593 and 50
Partition pins left            10              14
=============================  ==============  ==============

``flow/report_timing.tcl`` on the new ``4_cts.odb`` (``build/scratch/tt18b``)
reads the same pattern as on record 17's, described below: setup -200.8 ps
at SS from ``u_merge_east.error_q[60]`` (clock pin at 1,128.3 ps) into the
load queue (761.3 ps), -131.4 ps on ``rst_n``, hold -194.6 ps at FF from the
load queue (552.4 ps) into ``u_load.v0_data_r[256]`` (901.8 ps), and TNS
-19,109.9 ps. The stage's own figures after its repair are far better, and
we have not found which of the two timings differs from the other's setup.

Timing of the tree stage's database
-----------------------------------

Record 17 had no figure for the top after the tree's hold step at the
pins, since ``flow/report_timing.tcl`` timed a stage with the SDC that ORFS
writes. It now times a stage from the tree on with the level's own SDC,
after ``::clock_tree_built``, and with propagated clocks, as the tree stage
does (commit c8a2647). On a copy of record 17's ``4_cts.odb``, with the
views it was built on (``build/scratch/tt18``)::

    worst slack max -161.2
    worst slack min -198.2
    tns max -43365.4

The worst setup path is ``rst_n`` into the core reset synchronizer, where
the input delay that follows the tree's mean arrival (1,016.8 ps at SS)
meets a one-cycle ``set_max_delay -ignore_clock_latency``, so it can never
be met in the flow. We have not checked how sign-off times it. The worst
path of the clock group, at -160.7 ps, runs from
``u_merge_east.error_q[14]``, whose clock pin reads 1,109.9 ps at SS, into
the load queue, clocked at 768.8 ps. The worst hold, -198.2 ps at FF, runs
from the load queue (561.3 ps) into ``u_load.v0_data_r[350]`` (913.9 ps).
The tree's delay buffers balanced the groups' medians to 740 ps, so these
registers lie far out in their groups' spread, and the tree stage's own
figures after its repair (-31.4 ps and -59.3 ps) don't show it.

What failed or was not done
---------------------------

The top was not routed in detail, so its flat timing, clock layer check,
IR and sign-off did not run on the new RTL, tree or pins. Its route after
the tree ran for 3.5 hours on views that are now replaced, and its database
was lost to the incremental route's stop. The fix for that stop was tried
only without a design. The rerun of the top on the new views has not
reached its global route.

The partition passes with hold +3.9 ps at FF, less than the 4 to 6 ps by
which flat timing has read hold inside a block worse than the block alone,
so the top's flat timing may find hold misses inside the partitions. The
flow's timing of the top after the tree can't meet ``rst_n``'s one-cycle
maximum delay while its input delay carries the tree's mean arrival; how
sign-off times that path is not checked. The skew of up to 350 ps between
the merge error registers, the load queue and its output registers is the
tree's open item (review D13) and was not worked on. The tree stage's
own figures after its repair (-35.1 ps and -57.3 ps) and the stage timing
script's on the same database (-200.8 ps and -194.6 ps) disagree, and we
have not found why.

The partition's ECO and swap ran in scratch work homes, and their results
were copied into the main build with the stamps renewed, not rerun there.
The swap's extraction adds a run to every level's ``eco`` stage, and the
top skips both (``FLW-0992``, ``FLW-0987``) while its route ECO is left
out.
