The top's first detailed route, and rotate select copies
========================================================

This session ran the top's global and detailed route on the third tree,
with the machine kept clear of other large jobs, and tried the change that
review D14 named for the top's placement: one copy of each slot's rotate
select for every load lane, with the column merge registers held in their
strips.

Global route on the third tree
------------------------------

``make -o tcm_top-place tcm_top-final PART_VIEW_STAGE=6_final NUM_CORES=8``
started from the third tree (hold repaired with the HB delay cells). The
``-o`` keeps make from placing the top again, since its floorplan stamp
names the partition's views from the first ECO. The views written after
the clock pin buffer differ from those only in twelve obstruction
rectangles, whose lower edge moved from 0.679 to 0.715 um; the pins are the
same. The global route took 25 minutes after 11 minutes of pin access and
ended without overflow, with the hold cells in::

    M2             2187697        775303           35.44%             0 /  0 /  0
    M3             2695954       1196133           44.37%             0 /  0 /  0
    M4             2133839        729652           34.19%             0 /  0 /  0
    M5             1932406        683601           35.38%             0 /  0 /  0
    M6             1336200        471340           35.27%             0 /  0 /  0
    M7             4867941        955716           19.63%             0 /  0 /  0
    M8             2536836        394965           15.57%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3318689 um

First detailed route of the top
-------------------------------

The first full pass is to find every class of violation, so
``flow/tcm_top/route.mk`` stops the detailed router early and leaves the
route ECO out (``TCM_ECO_ITERATIONS 0``, which ``flow/eco_route.tcl`` now
takes to mean that the router's result stands). We set
``DETAILED_ROUTE_END_ITERATION`` to 1 meaning one iteration, but the router
takes the value as the last iteration's index and ran two.

The first iteration took 105 minutes on 8 threads and peaked at 40.5 GB.
The memory does not depend on the thread count, since the first tenth of
the die took it from 6.1 to 26.2 GB on 8 threads, as it had from 5.5 to
26.0 GB on 10. So the top's
route needs the machine to itself. The first iteration left these
violations::

    [INFO DRT-0199]   Number of violations = 146568.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7     V7     M8
    Cut Spacing          0      0      0      0      0      0      0      0      0      0      0      0      0    716      0
    CutSpcTbl            0      0      0      0      0   1480      0   2000      0   1555      0   3649      0      0      0
    EOL                  0      0   2323      0   1476      0   1411      0   1233      0   1390      0    492      0      0
    Metal Spacing      399      0   1633      0   9853      0   2060      0   1727      0   2726      0   1348      0   1371
    Min Step             0      0      0      0      0      0      0      0      0      0      0      0      0      0   3731
    Short                1      1   6852    417   2497    104   3247    170   3180    214   4762    578  14998    268   9202
    eolKeepOut           0      0  11136      0   4682      0   7200      0   6961      0   8278      0   3812      0      0

Most classes are the usual first-iteration ones. Two are the top's own and
worth a look before the next route. M7 has 14,998 shorts and M8 9,202
shorts and 3,731 minimum steps, and M7 is the only layer free over the
partitions while M8 carries the top's power mesh. The router's wire totals
show 500,419 um on M7 and 201,364 um on M8.

The second iteration took 123 minutes and left 61,710 violations, at a
peak of 41.5 GB. The whole detailed route, pin access included, took 4
hours 2 minutes::

    [INFO DRT-0199]   Number of violations = 61710.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7     V7     M8
    Cut Spacing          0      0      0      0      0      0      0      0      0      0      0      0     46      0
    CutSpcTbl            0      0      0      0   1365      0   1331      0    484      0    557      0      0      0
    EOL                  0    722      0   1043      0   1112      0    699      0    192      0    318      0      0
    Metal Spacing      201    486      0   6941      0   1103      0    774      0    331      0    324      0   2530
    Min Step             0      0      0      0      0      0      0      0      0      0      0      0      0   5424
    Short                0   1558    162   1929     57   2323     63   1822     50    700     73   1243      6   6369
    eolKeepOut           0   3160      0   3410      0   5694      0   3748      0   1155      0   1281      0      0

M7 came down from 14,998 shorts to 1,243, like the layers below it, but
M8 did not. It went from 14,304 violations to 14,323 (6,369 shorts, 5,424
minimum steps and 2,530 spacing), about a quarter of all, on 196,514 um of
wire. M8 carries the top's power mesh, and we think the signal routes that
the global router put there meet its straps. The next route should either keep signals off
M8 or leave the router room between the straps. The route ECO's reading of
the router's report found 44,628 entries on 15,897 signal nets, which it
left as they stand. The picture of the routed database's cells is
``pictures/tcm_top_route14.png``.


The route ECO stage then only refilled and wrote the database, and the
final stage's report (``6_finish.rpt``, the flow's constraints and
extraction) gave these figures on the routed top::

    tns max -800663.94
    worst slack max -1063.09
    clk period_min = 2006.49 fmax = 498.38

The worst setup path is again D14's, from ``u_part_sw`` to
``u_merge_west.data_q[868]``, now with routed wires and the built tree.
Hold's worst is -193.4 ps between two scan flops of the output queue. The
report's static IR estimate, on the flow's default activity, put the top's
own grid at 2.42% on VDD and 2.16% on VSS. ``scripts/layout_checks.sh``
on the same database gave SLVT 7.1% and failed the clock layer check with
96 of 368 nets above the leaf level over their allowance (*Own layout
checks*).

The GDS merge then stopped, since the top's flow named no GDS for the
partition (``LEF Cell 'tcm_part' has no matching GDS/OAS cell``).
``flow/tcm_top/route.mk`` now gives the partition's ``6_final.gds`` as
``ADDITIONAL_GDS``, and the Makefile makes the top's final stage depend on
it. The merge was then run again on its own (ORFS ``do-gds``, 52 s) and
wrote the top's first GDS, 351 MB, with no orphan cells. The route, ECO
and final stamps were rewritten afterwards with ``flow/stage.sh ... --
true``, since the changed ``route.mk`` lines affect only the comment and
the GDS merge.

Rotate select copies
--------------------

Review D14 traced the top's placed miss to the crossing of the lane sets
between the two side strips. Holding the column merge registers in their
strips had made LD's worst path start at ``u_merge.v1_odd_r``, the select
of 512 halfword rotate muxes, so we tried one copy of each slot's select
for every load lane. The trial lives on the local branch ``d14`` (commit
8157364) and is not in the flow. It changes ``tcm_merge`` and ``tcm_load``,
adds ``flow/tcm_top/selects.tcl``, and brings back the strip hold
(``columns.tcl``). The bench's nine runs pass on it. Both placements ran
on 4 threads beside the detailed route.

The copies first went in as one 16-bit register, and synthesis merged them
into one flop per slot although they carry the copy name, because the
bits lost the keep mark when the register was split. As sixteen registers
of their own they stay apart.

With the copies free to move, the placer left them by the pass control in
the band's middle, and the select still crossed half the die before the
data crossed back. Legalized slack was -929.5 ps (against -1,178.9 ps
without the copies), and the repair stood at -304.4 ps after 2,194
iterations when we stopped it.

``selects.tcl`` then held each copy at the mean x of its lane's
``ld_*_data`` pins, halfway up the band, through global placement. That
helped the repair a great deal. It reached -57.4 ps with 144 endpoints
failing, but moving its buffers off the partitions and legalizing again
took that back to -196.9 ps::

    final |     326 |    2517 |        4 |      0 |     2 |    -0.1% |  -57.444 |  -122758.0 |    -2537.5 |    144 | u_load.v1_data_r\[508\]$_DFF_P_/D
    worst slack max -196.9
    tns max -21304.4

=====================  ===========  ===========  ===========
Worst slack, ps        tenth        copies free  copies held
=====================  ===========  ===========  ===========
all, legalized         -487.1       -929.5       -353.8
all, repaired          -189.1       n/a          -196.9
TNS, repaired          -14,918.8    n/a          -21,304.4
AG                     -32.3        n/a          -4.3
MX                     -51.0        n/a          -0.3
RC                     +12.8        n/a          +26.4
GR                     -37.1        n/a          +0.6
MG                     -189.1       n/a          -143.6
LD                     -70.1        n/a          -196.9
DMA                    -51.0        n/a          -16.4
out of the partitions  -189.1       n/a          -68.0
=====================  ===========  ===========  ===========

The worst LD path now runs from an east column register to a west-half
load register, and two wire buffers in it drive 178 and 202 ps of wire::

     51.8  208.9 ^ wire145901/Y (BUFx6f_ASAP7_75t_R)
    178.4  387.3 ^ wire145900/Y (BUFx6f_ASAP7_75t_R)
    202.5  589.8 ^ wire145899/Y (BUFx6f_ASAP7_75t_R)

These are buffers that the repair put over the north partitions and that
``keepouts.tcl`` moved off them, so the wires between them are long and
unbuffered. MG's worst path, from ``copy_error_delay`` to ``error_q`` in the
east strip, has the same two long wires. So the copies fix the select, and
what is left of D14 is that the crossings' buffers land over the
partitions. The lane sets that cross the die should reach the band in
their own strip, where buffers may stand, before they turn. The next try
holds the crossing half of each column's registers at the band's lower
edge, or keeps the repair's buffers out of the partitions while it runs.
The copies are not in the flow, since the placement does not improve on
the tenth.

What was not done
-----------------

The top's full ``signoff run`` in both modes, flat timing,
insertion and skew across both levels, the combined IR drop and the top's
scan shift on the routed netlist. The route ECO was left out on purpose.
A fix for the partition's slew misses was prepared but not run, and is not
committed. The worst of them sit on one BUFx10 that drives 44 scan enable
pins of ``wdata_r`` in a patch 15 by 4 um, and the idea is a fanout limit
of 16 in the route ECO's repair. The partition's ECO needs about 11 GB, and
the top's route left about 6 GB.
