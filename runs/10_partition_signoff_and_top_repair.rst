Routed partition, its first sign-off and the top's placement repair
===================================================================

This session's runs took the partition from its placement through the
route, an ECO and GDS to its first full ``signoff run``, and placed the top
again after three changes at the partition boundary and in the column merge.

Why the partition's route did not converge
------------------------------------------

The last route left 252 violations after 16 passes. The router's report
after pass 15 (``5_route_drc.rpt-15.rpt``, written every fifth pass) put
245 of its 260 markers in one 40 by 10 um corner, x 90 to 130 um and y 90
to 100 um, just under the north edge's comb. Half the markers were M3 and
M4 spacing and end-of-line rules against the M2 rails. A count of the cells
there after the tree showed 2,710 cells in 560 um2, about 90% of the row
area, and 1,728 of them were hold buffers (instance names ``hold*``). The
tree stage's repair had found 1,538 endpoints with hold misses, worst
-41 ps, all at the request registers (``dma_wdata_r`` and its kind).

The requests' minimum input delay was 0, that is, data at the mean clock
arrival. That is far more pessimistic than the top can be, since every
request leaves a top register and crosses at least a buffer and the band's
wiring. So the partition SDC now gives ``pi_*`` and ``rst_n`` a minimum
input delay of 5% of the cycle (47 ps), which the top must meet, and does
meet in its band where there is room for hold buffers. The partition's
sign-off entry for those ports says the same.

The partition was placed again from its floorplan, with the new pin order
described below. Its tree stage then inserted 528 hold buffers in all, 99
of them in that corner.

========================================  ===========  ===========
Partition                                 last run     this run
========================================  ===========  ===========
hold buffers after the tree               about 1,800  528
setup after the tree, ps                  +1.3         +2.6
hold after the tree (10 ps margin), ps    -0.6         +9.9
cells (placed, with taps)                 29,356       27,941
global route overflow                     0            0
first pass under 300 violations           14           3
violations after the last pass            252 (16)     4 (21)
route time                                over 4 h     68 min
========================================  ===========  ===========

The route went 20,319, 7,683, 5,928, 285, 44 and 12, and then stayed at 4
or 5 from pass 8 to its end at pass 21. The four markers were two M4
spacing and two end-of-line markers, on bank 4's read data bits 8 and 13,
where the wires ran down the 0.54 um gap between banks 3 and 4 and ended
23 nm from bank 4's obstruction.

Route ECO
---------

``make LEVEL-eco`` is a new stage between the route and the finish
(``flow/eco_route.tcl``). It reads the nets in the router's last report,
runs the level's own script, destroys those nets' wires, and routes them
again (an incremental global route, then ``detailed_route`` with at most
ten passes). The partition's script (``flow/tcm_part/eco.tcl``) closes the
three back gaps between bank pairs on M1 to M4 with obstructions. The first
ECO took 14 minutes: 332 markers after its first pass (wires of other nets
in the gaps), then 6, 2 and 0.

First sign-off of the partition
-------------------------------

``make tcm_part-final`` wrote the GDS, and ``signoff run
signoff/tcm_part.toml -j 6 --out build/signoff/tcm_part`` ran every check
on it in 37 minutes. 24 checks passed (among them drc, routing, equiv,
gatesim, crossings, clocks, sdc, ir, power and bench through the top's
testbench), and four failed::

    FAIL  lvs          6 of 7 items passed
          fail wells: 324 n-wells reach no tap (fill every row): 89.586,102.33 um, ...
    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 1104 pins over; worst _33412_/B2 0.144 ns (at most 0.09)
    FAIL  slack        34 of 36 items passed
          fail setup/func/SS: -0.017938 ns (at least 0), g_bank[2].u_bank.u_ram/rd_out[10]
               to u_lane_select.po_error[64]$_DFF_P_/D; 3 of 5404 endpoints miss
          fail output_setup/func/SS: -0.004908 ns (at least 0), u_lane_select.po_data[731]
    ERROR record       runs/signoff.csv has no row for tcm_part

The wells are the comb's work. Its 27 teeth under the north edge are
placement blockages, fill stays out of them, and the row pieces between two
teeth are n-wells with no tap. The ECO stage now removes the teeth (they
have done their job by then) and fills the rows again at its end. The slew
misses come from the route, since the flow skips the repair after global
route (it ran for over 40 minutes before) and nothing repairs slew after
the tree. Setup misses by 18 ps at the finish, where the flow's own report
agrees (-17.9 ps, TNS -38 ps).

After the ECO with the teeth removed (2,580 more fillers, the route again
clean after passes of 332, 6, 2 and 0 markers), the GDS was written again
and ``signoff run signoff/tcm_part.toml -j 8 --record`` ran in 22 minutes.
The wells now pass, 25 checks pass, and two fail, which stand in
``signoff/pending`` with their figures::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 1104 pins over; worst _33412_/B2 0.144 ns (at most 0.09)
    FAIL  slack        34 of 36 items passed
          fail setup/func/SS: -0.017938 ns (at least 0); 3 of 5404 endpoints miss

Its figures are in ``runs/signoff.csv``: hold slack +3.7 ps, 50.1 mW, cell
area 3,616 um2 and 20,622 cells at synthesis. Clock skew in the flow's
final report is 81 ps for setup and 111 ps for hold inside the partition,
measured without the top's tree.

===========================  ==================  ==================
Partition sign-off           first GDS           after the fill ECO
===========================  ==================  ==================
checks passed                24                  25
lvs                          fail (324 wells)    pass
slack (setup at SS)          -17.9 ps            -17.9 ps
electrical (slew at SS)      1,104 pins          1,104 pins
record                       no row              written
===========================  ==================  ==================

The project's own checks on the finished partition: ``scripts/scan_shift.sh
tcm_part`` passes on ``6_final.odb`` (8 of 8 chains, longest 316 flops),
and ``scripts/layout_checks.sh`` gives 14.3% SLVT by cells (12.4% by area,
limit 35%).

The first try at an electrical ECO, with ``repair_design`` and
``repair_timing`` on the extracted routes ahead of the reroute, inserted
187 buffers and 118 hold buffers, rerouted 817 nets, and then reported
717,079 violations 40% into the router's first pass. It was stopped and
is not in the flow, and the cause is not known yet. Its extracted timing
agreed with the flow's final report once each corner read the parasitics
itself (-17.9 ps; read without ``read_spef`` it showed +55.5 ps).

Store data pins
---------------

The top's last global route overflowed only in the band's lower middle
(x 160 to 320 um, y 200 to 240 um), mostly on ``pi_wdata`` and
``pi_dma_wdata``. The partition put its 640 store data pins in the east
half of its north edge, after the 458 lane field pins. The west column
keeps that order and the mirrored east column reverses it, so all four
partitions brought their data pins within about 70 um of the die's centre
line, and with them the 2,560 data registers that drive them. The north
edge now interleaves the two groups in proportion (``flow/tcm_part/pins.tcl``),
and each 18 um of the edge holds 56 to 105 data pins and 41 to 75 lane
field pins. The top's new global route is at the end of this record.

Top placement
-------------

The sixth placement's repair had left two column merge error registers
at -90 ps, on a path from the column's pass-control copy in the east strip
through the halfword mask gate to an error register that global placement
put in the west half, beside the error log's logic. Three tries followed.

A region for each column's error registers (its half of the die) stopped
global placement at once (GPL-0301, utilization infinite), since the placer
takes a region's area away from every other cell. Moving each misplaced
error register, with the cells of its data cone, back to its side after
global placement (66 of the 68 east registers had gone west) gave -833.7 ps
at legalization, on the path from those registers to the error log's
record (``u_load.record_r``), which has about 1,000 ps of logic of its own.
Neither is in the flow.

The third change is in the RTL. Each column merge now has a pass-control
copy of its own for its error registers and masks (``copy_error_delay``),
and the data enables keep only the ``first`` bit of their copy
(``copy_first_delay``). Yosys proves the new column merge equal to the old
one (a miter of the two, ``sat -tempinduct`` with zeroed initial state,
proven at induction length 4; a mutant that reads ``slot0_odd`` one stage
early fails the same proof in its base case). The top's bench and coverage
pass (``signoff run --only lock,design,bench,coverage``, 13 of 13 bench
items), and its mutants pass with the same two survivors as before.

The setup repair after legalization is now a flow hook
(``flow/tcm_top/place_repair.tcl``). On the new placement it ran 930
iterations in 25 minutes, reached -195 ps by iteration 280 and then swung
between -195 and -211 ps, so it was stopped, and the hook stops at 300
iterations. The placement was restarted from the saved resizer database,
not from global placement.

==========================  ==========  ==========  ==========
Worst slack, ps             sixth,      this one,   this one,
                            repaired    legalized   repaired
==========================  ==========  ==========  ==========
all                         -90.2       -350.6      -144.2
TNS                         -261.6      -33,746.7   -7,967.5
AG                                                  -27.2
MX                                                  -9.0
RC                                                  +2.9
GR                                                  -1.4
MG                                                  -144.2
LD                                                  -52.5
into the partitions                                 +108.2
out of the partitions                               -74.3
==========================  ==========  ==========  ==========

The worst paths are still the east column's error registers, and now also
the west column's data registers (-50 to -86 ps). The error path starts at
``copy_error_delay[13]`` in the east strip, fans out through about 290 ps
of buffers to the mask gate, and then crosses to the west half in two
BUFx24 stages of 282 and 271 ps, whose inputs have 531 ps of slew. The
placement report lists 7,253 slew misses. We think the cause is
``keepouts.tcl``, which moves every buffer that the resizer left over a
partition to the nearest row outside it (14,321 cells in this run), so that
consecutive buffers of a net that crosses a partition can end up on
opposite edges with an unbuffered wire between them. The setup repair
after legalization does not mend slew. This was reasoned from the path, not
traced on these buffers. The error
registers themselves still go where the error log's logic is, since that
path is the longer one. The fix is open: either the error log takes a
pipeline stage, or the placement keeps the column merge's error path out
of the partitions' shadow.

Top global route
----------------

The eighth placement, repaired, went through ``flow/early_route.tcl`` (6
threads, the committed route settings, 40 minutes in the router). It
overflows more than the sixth placement did, in the same place:

=============  ===========  ===========
Overflow       sixth        eighth
=============  ===========  ===========
M2             154          256
M3             874          1,871
M4             135          231
M5             403          879
M6             190          267
M7             701          2,037
M8             97           153
total          2,554        5,694
=============  ===========  ===========

All 2,711 congested gcells lie at x 120 to 280 um and y 210 to 240 um, the
band's lowest rows and the top 13 um of the north partitions around the
middle channel. 2,119 of them are vertical. The nets named there are mostly
the resizer's buffer nets, then ``pi_dma_wdata``, ``pi_wdata``, ``pi_row``
and ``pi_bank``. The cuts::

    Horizontal guides across x = 210.79 um
      band       M2    1556 guides   2622 tracks  59.3%
      band       M4    1171 guides   2108 tracks  55.6%
      band       M6     745 guides   1581 tracks  47.1%
    Vertical guides across y = 223.11 um
      channel    M3     315 guides    333 tracks  94.6%
      channel    M7     256 guides    188 tracks 136.2%
      west       M7     694 guides   1242 tracks  55.9%
      east       M7     707 guides   1242 tracks  56.9%

So spreading the data pins did not clear the band's lower middle. A count
on the placed database rules out two simple causes. The south row's request
registers, fixed in the band's lowest 29 rows, are spread evenly (229 to 394
per 40 um of x), and the cells fill 47 to 60% of the band's lowest 20 um
along its whole width. Neither is heavier at x 120 to 280 um than elsewhere.
What remains is the middle channel's mouth, where M3 and M7 are full, and
the unrouted clock net, which the router treats as a signal before the tree
(it is named in 145 congested gcells). The outline stays unfrozen.

What failed or was not run
--------------------------

* The top's placed timing misses its target (-144.2 ps against -47 ps),
  and the top's global route overflows (5,694). Both stay open.
* The electrical ECO on the routed partition (repair before the reroute)
  broke the route and is not in the flow, so the partition's slew and
  setup misses stand in ``signoff/pending``.
* The partition's hand-off views were written from ``6_final`` at the end
  of the session (``make tcm_part-abstract PART_VIEW_STAGE=6_final``, one
  corner a session). Their clock-to-output on ``po_data[0]`` at the smallest
  load is 319 ps in the slow view and 196 ps in the fast one, so the fast
  view did not take the slow delays. No top run has read them yet.
* ``scripts/layout_checks.sh --only clock_layers`` on the routed partition
  had not finished after 56 minutes and was stopped, so the partition's
  clock layers are unchecked. It reads only the clock nets' wires, so the
  time is unexpected, and why it takes so long was not looked into.
* The top has no clock tree, route, GDS or sign-off run, and no flat timing,
  insertion and skew across both levels or combined IR drop exists.
* The top's placement was restarted by hand from its saved resizer
  database with the ORFS targets, so its stage stamp is stale and the next
  ``make tcm_top-place`` runs it again from global placement.
* No clean-clone CI run was made this session.
