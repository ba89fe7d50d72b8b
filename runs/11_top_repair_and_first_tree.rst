Top placement repair, the error log stage and the top's first tree
==================================================================

This session placed the top again with two flow changes, moved the error
log's search one cycle later in the RTL, built the top's first clock tree,
and tried an electrical ECO on the routed partition.

Top placement, ninth run
------------------------

The eighth placement missed by 144 ps with 7,253 slew misses, which we had
put down to ``keepouts.tcl`` moving buffers off the partitions. Two changes
went into the flow (commit b1cfe99):

* ``flow/tcm_top/wire_rc.tcl`` estimates signal wires at M5 (19 ohm/um)
  instead of the platform's 32 ohm/um, which is an M2 and M3 figure. The
  top's long nets run on M4 to M7.
* ``place_repair.tcl`` runs ``repair_design`` after the first legalization
  and before the setup repair.

The log confirms the keep-out cause. The resizer before legalization found
227 slew misses. ``keepouts.tcl`` then moved 10,759 cells off the partitions
and the macros' row halos, and after legalization there were 7,154::

    [INFO FLW-0927] Cells moved off the keep-outs before legalization: 10759, left: 0
    worst slack max -189.6
    [INFO FLW-0963] Slew misses 7154, capacitance misses 0
    [INFO RSZ-0038] Inserted 3414 buffers in 1556 nets.
    [INFO RSZ-0094] Found 266 endpoints with setup violations.
    [INFO FLW-0927] Cells moved off the keep-outs before legalization: 3472, left: 0
    worst slack max -48.0
    tns max -1325.0
    [INFO FLW-0963] Slew misses 5966, capacitance misses 0

The second pass of ``keepouts.tcl`` moved 3,472 of the repair's cells
again, so 5,966 slew misses remain. Global placement took 34 minutes.

===============================  ==========  ==========
Worst slack, ps                  eighth      ninth
===============================  ==========  ==========
all, legalized                   -350.6      -189.6
all, repaired                    -144.2      -48.0
TNS, repaired                    -7,967.5    -1,325.0
RQ                                           +283.4
AG                               -27.2       +4.7
MX                               -9.0        +4.0
RC                               +2.9        +0.8
GR                               -1.4        +0.7
MG                               -144.2      -48.0
LD                               -52.5       +23.1
DMA                                          +16.6
into the partitions              +108.2      +98.1
out of the partitions            -74.3       -48.0
slew misses after repair         7,253       5,966
===============================  ==========  ==========

The stage figures come from ``flow/report_timing.tcl`` on ``3_place.odb``
with ideal clocks. The worst path is now a west column data path, from
``u_part_sw/po_data[1033]`` through the column's OR gate and two runs of
three wire buffers (the last of each 120 ps) to ``u_merge_west.data_q[1033]``.
The error path through the east column no longer shows among the worst. The
placement is 1 ps short of the -47 ps target. Cell area with the macros is
71,377 um2 (53%).

This run used the RTL of commit b1cfe99, before the error log change below.

Error log one cycle later
-------------------------

The column merges' error path was the top's worst in the eighth placement,
and its log search (the lowest failing lane of 34 and its record) takes
about 600 ps on its own. The merge now copies the lane errors and lane
fields into band registers when a token completes and searches one cycle
later. The record follows its token into the output queue one cycle late,
and the log registers take each result one cycle after it leaves the
``ld_*`` registers. ``doc/interface.rst`` says when the log sees a result.
The top's bench passes 13 of 13 items and coverage passes (``signoff run
signoff/tcm_top.toml --only lock,design,bench,coverage``). The top's mutants
pass (``--only mutants -j 2``, 1,562 s) with survivors 7, 11 and 21.
Survivor 7 is new: lane 7's row bit 3 inverted in the chosen record, which
no run catches.

The change adds 476 flops at the top. The top's scan stitching then stopped::

    [ERROR FLW-0943] Clock clk needs chains of 409 flops, over 400

The 55 ``clk`` chains at the top now hold at most 410 flops (commit
3de6fa4, with the reason in the plan's section Clocks, power and scan).

The placement with the change (a scratch run from the same flow settings,
``flow/report_timing.tcl`` on its ``3_place.odb``) came out at -184.0 ps,
TNS -4,648.5, with 5,930 slew misses:

=====================  ==========  ===========================
Worst slack, ps        ninth       with the error log change
=====================  ==========  ===========================
all, legalized         -189.6      -302.2
all, repaired          -48.0       -184.0
MG                     -48.0       -38.5
LD                     +23.1       +14.4
GR                     +0.7        -184.0
DMA                    +16.6       -141.1
=====================  ==========  ===========================

MG improved by 9.5 ps. The new worst paths start at ``core_reset``, whose
fanout tree put a BUFx12f stage of 252 ps ahead of the grant and DMA logic::

     68.6   68.6 v core_reset$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
     43.1  111.8 v place125764/Y (BUFx24_ASAP7_75t_SL)
    252.4  364.1 v place125760/Y (BUFx12f_ASAP7_75t_SL)
    ...
          1065.4 ^ u_scheduler.u_grant.grant_q[149]$_SDFF_PP0_/D

One register drives the synchronous reset of the whole pipeline, so how its
tree comes out decides GR and DMA from one placement to the next. It needs
copies of its own near its loads, as the request registers have.

Top clock tree
--------------

The tree stage failed four times before it built a tree:

=====  =============================================  ===================================
Try    Change                                         Result
=====  =============================================  ===================================
a      stock arguments                                DPL-0036 on ``wire135102``, a
                                                      buffer of the tree builder's clock
                                                      net repair, over a partition
b      ``-obstruction_aware``                         the same
c      clock net repair in ``post_cts.tcl``, then     EST-0104, inconsistent parasitics
       ``keepouts.tcl``                               state
d      ``estimate_parasitics`` before the repair      tree built, 3 long clock nets with
                                                      22 buffers, 18 moved off the
                                                      keep-outs; setup repair at
                                                      -283.8 ps, 1,619 endpoints, stopped
=====  =============================================  ===================================

A look at the tree before the repair (``4_1_pre_repair_hold_setup.odb``)
showed where the -284 ps came from::

     420.6  420.6 ^ clk (in)
     151.1  571.7 ^ delaybuf_11_clk/Y (BUFx24_ASAP7_75t_L)
     322.2  893.9 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_L)
     ...
     105.3 1349.9 ^ clkbuf_leaf_123_clk_regs/Y (BUFx24_ASAP7_75t_L)

The SDC gives every input, ``clk`` included, a BUFx2 driving cell, as the
specification does, and that buffer's long net to the tree's root took
420 ps. We first took that for a wrong constraint and dropped the clock
pins' driving cell (the flow run's ``3_place.sdc`` was edited by hand, and
commit 67cabe0 changed the SDC). A clean-clone CI run then failed
sign-off's sdc check::

    fail driver/func: clk, clk_rp: no set_driving_cell for both edges, min and max

and with a BUFx24 in its place the check said ``driven by
BUFx24_ASAP7_75t_R, and the specification has BUFx2_ASAP7_75t_R``. The
specification's driver binds clocks too, so the SDC is back to a BUFx2 on
every input, and the tree has to start with a strong buffer at the pin. The
figures below are from the run without the driving cell, so they leave out
the BUFx2's share of the pin net and are better than the specification's
case. Without the driving cell the port net still takes 297 ps before the
clock net repair, and the register tree has ten BUFx24 levels of 40 to
60 ps, so the registers' clock arrives between 81 and 1,333 ps (median
1,137 ps) and the partitions' clock pins at 828 to 954 ps. The tree with the committed settings, after the clock net repair and
before any timing repair (a scratch run that stopped there,
``4_cts_norepair.odb``), measured so::

     19.1   19.1 ^ clk (in)
     25.2   44.3 ^ wire135095/Y (BUFx12f_ASAP7_75t_SL)
     96.2  140.5 ^ delaybuf_11_clk/Y (BUFx24_ASAP7_75t_L)
    144.9  318.4 ^ wire135098/Y (BUFx12f_ASAP7_75t_SL)
     52.4  370.8 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_L)
     ...  (nine H-tree levels of 30 to 60 ps)
     47.7  766.1 ^ clkbuf_leaf_493_clk_regs/Y (BUFx24_ASAP7_75t_L)

==================================  =================
Clock arrival at SS, ps             first tree
==================================  =================
registers, earliest                 81
registers, median                   771
registers, latest                   948
partition clock pins                505 to 593
limit, pin to any sink              595
==================================  =================

A partition adds 160 to 215 ps inside (its view's clock tree path), so its
flops see about 700 to 800 ps. Half the top's insertion is the 370 ps from
the pin at the south edge to the register tree's root, and the other half
the ten-level tree. The plan's trunk (from the southeast corner on M6 and
M7, 250 ps at the top) is not built yet, and the tree builder's own H-tree
does not come near it. The repair after this tree started at -130.5 ps
setup and -118.1 ps hold. The setup repair reached -64.9 ps and the hold
repair had inserted 5,043 buffers (TNS -317k to -255k ps) when it was
stopped, since a tree this far off is not worth repairing.

Top global route, ninth placement
---------------------------------

``flow/early_route.tcl`` on the ninth placement (6 threads, 51 minutes in
the router) overflows a little more than the eighth did, in the same place.
All 2,998 congested gcells lie at x 79 to 300 um and y 213 to 243 um, most
of them at x 160 to 280 um, the band's lowest rows and the top of the north
partitions around the middle channel::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             2695954       1161241           43.07%             0 /  5 / 2303
    M5             1932406        738724           38.23%             0 /  4 / 1071
    M7             4867941       1121314           23.03%             0 /  6 / 2347
    Total         17694804       5317124           30.05%            13 / 15 / 6391

=============  ===========  ===========
Overflow       eighth       ninth
=============  ===========  ===========
M2             256          211
M3             1,871        2,303
M4             231          215
M5             879          1,071
M6             267          151
M7             2,037        2,347
M8             153          93
total          5,694        6,391
channel M3     94.6%        82.6%
channel M7     136.2%       132.4%
=============  ===========  ===========

The 3,414 buffers of the slew repair added guides in the band (M2 across
the centre line 59.3% to 63.9%), and the vertical overflow at the channel's
mouth stayed. The outline stays unfrozen.

Route ECO with an electrical repair
-----------------------------------

The partition's setup and slew misses come from its route. We tried the
repair on the routed database: the extracted parasitics, ``repair_design``,
setup and hold repair, legalization with the unchanged cells locked, and a
reroute of every net whose pins changed. With the extraction in the same
OpenROAD session, the detailed router reported 722,853 violations 30% into
its first pass, twice, once with ``global_connect`` added. With the SPEF
written by a session of its own and read back, the same ECO routed clean:

================================  ==============  ==============
Partition                         before the ECO  after the ECO
================================  ==============  ==============
setup at SS                       -17.9 ps        -21.8 ps
hold (flow's estimate)            +3.7 ps         +5.5 ps
slew misses at SS                 1,104           813
router markers, passes            0               6,128, 1,014, 653, ..., 2, 0
================================  ==============  ==============

The repair found 193 nets over the slew limit (187 buffers), 20 setup
endpoints and 117 hold endpoints, and 633 nets were routed again. Slew
improved by a quarter and setup got 4 ps worse, so the repair is not
switched on for the partition. ``flow/eco_route.tcl`` keeps it for a level
whose ``eco.tcl`` sets ``eco_repair``, reads the SPEF that
``flow/extract.tcl`` writes in its own session, and now routes a second
round on the nets of any markers the first left.

What failed or was not run
--------------------------

* The top's placement misses its target by 1 ps (-48.0 ps against -47 ps),
  and 5,966 slew misses remain after it. Its global route overflows by
  6,391 at the middle channel's mouth.
* The placement with the error log change misses by 184 ps on
  ``core_reset``'s fanout. The reset register has no copies yet.
* The top's tree misses the insertion budget (948 ps against 595 ps) and
  skew is not measured across levels. Its repair was stopped, so there is
  no ``4_cts.odb`` and no route, GDS or sign-off of the top.
* The main top run of this session started from commit b1cfe99 and was
  continued with the ORFS targets directly, since the RTL change made the
  stage stamps stale. Its ``3_place.sdc`` was edited by hand to drop the
  clock pins' driving cell, which the specification does not allow, so its
  tree figures are better than the specification's case.
* The partition's SDC gives ``clk`` the same BUFx2, as it should. Its pin
  net's share of the partition's insertion was not looked at.
