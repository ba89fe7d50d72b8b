Reset copies, column merge placement and the top's clock root
==============================================================

This session gave every top unit its own copy of ``core_reset``, placed the
top again, looked for the cause of the global route overflow at the middle
channel's mouth, tried five variants of the top's clock tree, and took the
partition through the tree, route, ECO and GDS again with slew margin.

Reset copies
------------

One ``core_reset`` register drove the synchronous reset of the whole
pipeline. In the placement with the error log change it sat in the
southeast corner beside the reset pin, at (393, 33) um, and its 247 loads
were in the band between x 50 and 250 um, so its tree began with a 252 ps
BUFx12f stage (review D12). Now each unit (RQ, AG, MX, RC and GR inside
the scheduler, both column merges, the band's merge, LD, DMA, the scalar
slot and the register port) has a copy of its own, loaded from
``reset_request`` in the same cycle as ``core_reset`` (commit 480283a). The
copies are named ``copy_reset_*_q`` so that synthesis keeps them apart.

The top's bench passed 13 of 13 items and coverage passed
(``signoff run signoff/tcm_top.toml --only lock,design,bench,coverage``).
The top's mutants passed (``--only mutants -j 2``, 1,647 s) with survivors
11, 22 and control 111, which are in *Mutants*.

Column merge registers in the other strip
-----------------------------------------

The ninth placement's worst path ran from a south partition's lane set pin
to a column merge register across the die, and the global route overflowed
at the middle channel's mouth. Counting the column merges' registers by x
in that placement showed why::

    u_merge_west.data_q  n=1056   x 0-49: 122   x 50-99: 406   x 350-399: 528
    u_merge_east.data_q  n=1056   x 0-49: 142   x 50-99: 256   ...   x 350-399: 530

Half of each column's registers stand in the other side strip, next to the
load logic of the slot whose ``ld_*`` pins are on that half of the north
edge. For one such register the OR of its two partition pins sits at
(54, 102) um and the register at (389, 104) um, and the net between them
runs up to buffers at the band's lowest rows near x 258 to 271 um and down
again. In the guides of the ninth placement's global route, 192 M7, 262 M5
and 409 M3 guides cross y = 223 um within 8 um of the centre line, on 188
M7 tracks there. Most of them are such strip-to-strip nets and the store
and DMA data that the band sends to the grant copies (review D14).

The trial run held each column merge register in its own strip, beside
its two pins at their mean height, through global placement
(``columns.tcl``, sourced from ``requests.tcl``, released before
legalization). The merge cycle then had no long net, but the crossing moved
into LD, whose logic the placer put at the channel's mouth::

    [INFO FLW-0934] Column merge data registers fixed in the strips: 2112
    [INFO FLW-0927] Cells moved off the keep-outs before legalization: 5362, left: 0
    worst slack max -1178.9
    tns max -622315.2

The worst path at the resizer stage went from ``u_merge.v1_odd_r`` through
three runs of wire buffers to ``u_load.v1_data_r[491]`` and arrived at
1,783 ps. The repair stood at -329.7 ps after about 1,600 iterations and the
run was stopped. The change is not in the flow. Its scripts are kept out of
the repository, since nothing uses them.

Tenth placement
---------------

The top was placed again with the reset copies and the ninth placement's
flow settings (``make tcm_top-place``, 8 threads). Global placement took
32 minutes, and the whole stage 74.

=====================  ===========  ===========
Worst slack, ps        ninth        tenth
=====================  ===========  ===========
all, legalized         -189.6       -487.1
all, repaired          -48.0        -189.1
TNS, repaired          -1,325.0     -14,918.8
RQ                     +283.4       +158.5
AG                     +4.7         -32.3
MX                     +4.0         -51.0
RC                     +0.8         +12.8
GR                     +0.7         -37.1
MG                     -48.0        -189.1
LD                     +23.1        -70.1
DMA                    +16.6        -51.0
into the partitions    +98.1        +25.6
out of the partitions  -48.0        -189.1
slew misses            5,966        5,996
=====================  ===========  ===========

The ninth placement had the RTL before the error log change. The stage
figures come from ``flow/report_timing.tcl`` on ``3_place.odb``
(``make tcm_top-timing``). No worst path starts at a reset register any
more. GR's worst path now runs from the pass counter to ``grant_q[110]``.
The worst path of all is again MG, from ``u_part_sw`` to
``u_merge_west.data_q[956]``, the cross-die net of review D14, and the
placement misses its -47 ps target by 142 ps. The picture is
``pictures/tcm_top_place12.png``. A global route on it was started and
stopped after about ten minutes to free the cores for a CI run, so none
finished.

Top clock root
--------------

The tree variants ran in scratch folders on the placement with the error
log change (before the reset copies), each through the tree builder and the
clock net repair but without timing repair. Arrivals are at SS with the
specification's BUFx2 on ``clk`` (``skew4.tcl`` in the scratch folders).

====  ==============================================  =======================  ===============
Run   Change                                          registers, ps            partition pins
                                                      (earliest, median,       ps
                                                      latest)
====  ==============================================  =======================  ===============
a     BUFx24 at the ``clk`` pin                       122, 866, 1,003          647 to 678
b     a, sink clusters of 40 within 60 um             122, 881, 1,034          645 to 684
c     a, sink clusters of 60 within 80 um             122, 870, 976            628 to 655
d     a, clock gates copied for at most 200 flops     122, 920, 1,026          635 to 714
e     a, ``-distance_between_buffers 120``            122, 896, 1,073          640 to 675
f     e, partition clock pins off the tree            122, 951, 1,065          n/a
g     e, ``-no_insertion_delay``                      111, 811, 1,302          618 to 722
====  ==============================================  =======================  ===============

The pin buffer works as meant, since the BUFx2 now reaches it in 32 ps.
Nothing else moved the median. The tree builder takes the twelve clock
gates and the four partitions for macros, builds each gate's subtree, and
then delays the register tree to match the macro side. Every run puts delay
buffers between the pin buffer and the register tree's root, 140 ps in run
a and 510 ps in run f::

     31.5   41.5 ^ clkbuf_pin_clk/Y (BUFx24_ASAP7_75t_L)
     54.5  118.6 ^ delaybuf_18_clk/Y (BUFx24_ASAP7_75t_L)
     ...   (seven more delay buffers)
     32.5  605.8 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_L)
     31.1  636.9 ^ clkbuf_0_clknet_pin_clk_regs/Y (BUFx24_ASAP7_75t_L)
    123.7  760.6 ^ clkbuf_2_2_0_clknet_pin_clk_regs/Y (BUFx24_ASAP7_75t_L)
    131.4  892.0 ^ clkbuf_4_11_0_clknet_pin_clk_regs/Y (BUFx24_ASAP7_75t_L)
     59.8  951.8 ^ clkbuf_6_46__f_clknet_pin_clk_regs/Y (BUFx24_ASAP7_75t_L)

The register tree itself is not the problem. With longer buffer spacing
(runs e and f) it takes 346 ps from its root in four buffers, against
about 430 ps in eleven with the stock spacing. Run f shows that the
partitions do not set the delay, since without them the delay grew. The
gates' subtrees do, and copying the gates (run d) did not help either. The
next step is to build the gated subtrees first and hang their gates on the
register tree as ordinary sinks, as ``post_cts.tcl`` does for the banks, or
to build the trunk by hand and give the tree builder only the tap nets
(review D13). Run g shows the other side of it. Without the balance the
delay buffers go, and ungated registers are clocked about 730 ps after the
pin, but the gated ones come up to 570 ps later. Its path also shows the
trunk's cost, 400 ps from the pin to the tree's root at the band's mouth
through four BUFx12f wire buffers, one of them driving 169 ps of wire. The
pin buffer is in the flow (``TCM_CLOCK_PIN_BUFFER`` in
``flow/tcm_top/cts.mk``). The gate copies are not.

Partition with slew margin
--------------------------

The routed partition had missed setup by 17.9 ps and had 1,104 slew misses
after the route. ``post_cts.tcl`` now runs ``repair_design`` with a margin
after the tree (``TCM_SLEW_MARGIN`` 30%), and the partition's setup repair
aims 20 ps inside the limit (``SETUP_SLACK_MARGIN``). The tree stage then
found 1,440 slew misses, inserted 1,244 buffers in 954 nets and 542 hold
buffers, and ended at +19.6 ps setup and +9.9 ps hold (placement
parasitics). The route took 75 minutes and left 2 markers, both on bank
4's read data bit 13 against the bank's M4 obstruction.

The route ECO then stopped twice, 40% into its first pass::

    [ERROR DRT-1231] Pin wdata_r\[211\]$_DFF_P_/SE does not have access point

The flop stands beside a new slew buffer (``load_slew24937``), and its
scan enable net was not among the nets the ECO reroutes. Taking the fill out
first did not help. The Makefile now reads the pin from the log and runs the
ECO again with that pin's net rerouted too. The second try went from 125
markers to 0 and the finish wrote the GDS.

A second route ran by mistake, after ``pre_cts.tcl`` changed under a
running build. Its tree and global route databases had the same checksums
as the first (``fd9d0466297e07c86307`` and ``ce4f32ec267557d36620`` in the
flow's log), so it was stopped and the stage stamps were written again
with ``flow/stage.sh`` for the first route's result.

Electrical repair in the ECO, again
-----------------------------------

With only one setup miss and 129 slew misses left, we tried the ECO's
electrical repair once more, in a scratch copy of the partition
(``eco_repair`` set in a copy of ``flow/tcm_part/eco.tcl``). On the
extracted route it saw exactly what sign-off had seen, -7.2 ps and 129
slew misses. ``repair_design`` worked from wire load models (EST-0027) and
found only 14 slew misses, the setup repair resized two cells, and the hold
repair added 132 buffers against the 10 ps margin. 296 nets were rerouted,
and the route went from 1,163 markers to 0. Measured on the result after a
fresh extraction (``eco_measure.tcl`` in the scratch folder, the same
reading as the ECO's own):

=====================  ============  ============
Partition              flow result   first try
=====================  ============  ============
setup at SS, ps        -7.2          +2.3
hold at FF, ps         +3.7          +9.7
slew misses at SS      129           213
=====================  ============  ============

Setup would pass, but slew gets worse, so the repair stays off. A second
try in the same scratch copy estimated the parasitics from the incremental
global route before ``repair_design`` and gave it a 20% slew margin. It
found 44 slew misses and 29 setup endpoints, added 27 buffers and 144 hold
buffers, rerouted 339 nets (1,181 markers, then 0) and measured +2.8 ps
setup, +5.6 ps hold and 49 slew misses. That is better on both counts than
the flow's result, but it still misses slew, and there was no time left in
the session to run it through the flow, the finish and sign-off, so it is
not switched on either.

Partition sign-off
------------------

``signoff run signoff/tcm_part.toml`` on the new GDS passed 25 checks, left
slack and electrical open against their pending rows, and failed only its
record, since the cell area had grown from 3,616.2 to 3,741.3 um2 with the
slew buffers. ``signoff run signoff/tcm_part.toml -j 4 --record`` renewed
``signoff.csv`` and ended open::

    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 129 pins over; worst _31641_/A1 0.1093 ns (at most 0.09)
    OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.007176 ns (at least 0), g_bank[2].u_bank.u_ram/rd_out[10]
             to u_lane_select.po_error[58]$_DFF_P_/D; 1 of 5404 endpoints miss
    SIGNOFF OPEN tcm_part (not signed off): 25 passed; open: slack, electrical

===================  ===============  ===============
Partition            first sign-off   second sign-off
===================  ===============  ===============
setup at SS          -17.9 ps, 3      -7.2 ps, 1
slew misses at SS    1,104            129
worst slew at SS     144 ps           109 ps
cell area            3,616.2 um2      3,741.3 um2
===================  ===============  ===============

What failed or was not run
--------------------------

* The top's placement misses its target by 142 ps, on the cross-die merge
  path (review D14), and no global route was run on the tenth placement.
* The top has no clock tree in the flow, no route, GDS or full sign-off.
* The column merge trial and the clock gate copies are not in the flow.
* The tree variants ran on the placement before the reset copies, without
  timing repair, so their slack figures say nothing about the flow.
