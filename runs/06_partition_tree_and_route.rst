Partition clock tree and route
==============================

The first clock tree, global route and detailed route of ``tcm_part`` at
B = 8, from ``make tcm_part-final`` (ORFS, NUM_CORES 4) on the placement of
*Partition placement*. Timing is repaired once, after the tree, in
``flow/post_cts.tcl``, with the SDC read again against the built tree so that
the port budgets count from the mean clock arrival.

Bank clocks
-----------

The tree builder would put the eight banks on a macro tree of their own, so
``flow/pre_cts.tcl`` takes their clock pins off the clock and
``flow/post_cts.tcl`` puts them back on the register tree afterwards.

In the first try each bank joined the leaf net of its nearest flop. Four banks
(25 fF a clock pin) landed on one leaf net, 14 to 53 um from the flops, and the
banks were clocked 130 ps after the registers' mean arrival at FF (272.5 ps
against 142.9 ps). Hold at the bank pins then failed, worst at a bank enable
that ``rst_n`` reaches through two gates::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: g_bank[6].u_bank.u_ram
       142.9   clock network delay (propagated)
       265.8   data arrival time
       272.5   clock network delay (propagated)   (bank clock)
       330.5   data required time
       -64.7   slack (VIOLATED)

Repair gave up on it after 2,104 hold buffers. In the second try each bank got
a clock buffer of its own, fed from the net that feeds the nearest flop's leaf
buffer, so it is clocked like the flops around it.

==============================  =================  =================
After the tree, SS and FF       bank on leaf net   own bank buffer
==============================  =================  =================
Setup worst slack (ps)          -0.6               -9.8
Hold worst slack (ps)           -64.8              +6.1
Hold endpoints before repair    1,701              1,495
==============================  =================  =================

Global route
------------

The platform holds back 25% of every layer. With that, the global route went
into its extra iterations with about 950 congested gcells, almost all of them
one or two tracks short, in two places: along the output-register strip at the
west edge and under the east half of the north edge, where the crossbar takes
the requests and every second M5 track carries a pin. We tried four settings
on the same tree (``global_route`` alone, 3 threads each):

===================================================  ==========================
Setting                                              Result after 30 iterations
===================================================  ==========================
15% held back, clock rule kept, clocks on M5 and M6  one clock net 178 over in a
                                                     gcell, about 200 gcells
15%, clock rule dropped                              overflow 218 (M3 99, M5 80)
15%, clocks on M2 to M6                              overflow 272 at iteration 10
15%, M3 and M5 at 10%, clock rule dropped            overflow 10
10%, clock rule dropped                              no overflow
===================================================  ==========================

The tree builder gives its upper nets a double-spacing rule. Kept to M5 and
M6, one such net of three pins (``clknet_2_0_0_clk``) claimed 200 tracks of a
gcell that has 22, and took the router's extra iterations with it. The flow
now drops the rule before the global route and holds back 10% of each layer
(``flow/tcm_part/route.tcl``). Usage at 10% was 44% on M2, 50% on M3, 37% on
M4, 24% on M5 and 21% on M6.

After the first global route ORFS repairs slew with global-route parasitics and
routes the changed nets again incrementally. That incremental route ran for
more than 40 minutes without an end, a weakness of this router that its
maintainers know, so it is skipped (``SKIP_INCREMENTAL_REPAIR``). Slew is then
judged by sign-off only.

Detailed route
--------------

The detailed router (4 threads) did not converge. Its first pass ended with
37,846 violations, its second, after 34 minutes, with 24,727, and its third
with 23,477, so we stopped it::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    954      0    636      0
    EOL                  0    662      0    823      0    557      0    247
    Metal Spacing      234    453      0   2931      0    557      0    235
    Short                0   1739    171   1583     52   1509     43    613

Shorts and spacing on M2 to M4 dominate, so the 10% that the global route
now holds back is too little for the detailed router in the crossbar. The
global route fitted only because we gave it more of each layer, and the cause
of the crowding stays: the crossbar under the north edge is dense (55 to 72%
cell area in 20 um bins along y = 80 to 100 um), and every second M5 track
there carries a pin. The next try lowers the density there before placement,
either with a partial blockage under the north edge or a larger outline,
rather than raising the router's share of the layers again.

What failed or was not run
--------------------------

There is no routed partition, so no GDS, no hand-off views from a routed
partition, and no full ``signoff run`` of ``tcm_part``. The scan shift check
passed on the placed and post-tree databases (*Own checks*), the SLVT share
after the tree is 13.0% of cells (*Own layout checks*), and the clock-layer
check has nothing routed to measure. The flow's own hold repair left slack
between 0 and its 10 ps margin, and the derated-slack script reads -16.1 ps of
hold at a bank's ``wd_in`` at FF on the post-tree database with placement
parasitics.
