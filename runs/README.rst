Runs
====

One row per run that decided something, newest last. Slack is setup at SS
with the grade's derates unless noted, from placement parasitics with ideal
clocks. Hold is at FF. Overflow is global-route overflow. DRC is the router's
marker count. Areas are cell areas without macros.

===  =================================  =========  ======  ==========  =======  =========  ======  ========  ========
#    Run                                Stage      WNS ps  TNS ps      Hold ps  Overflow   DRC     Area um2  Cells
===  =================================  =========  ======  ==========  =======  =========  ======  ========  ========
1    ``tcm_part`` first synthesis, B 8  synthesis  n/a     n/a         n/a      n/a        n/a     2,677     20,630
2    ``tcm_top`` first synthesis, B 8   synthesis  n/a     n/a         n/a      n/a        n/a     n/a       89,089
3    ``tcm_top`` with clock gates       synthesis  n/a     n/a         n/a      n/a        n/a     11,380    66,094
4    ``tcm_part`` placement             placement  -5.7    -5.7        -6.9     n/a        n/a     2,937     25,216
5    ``tcm_top`` first placement        global     -391    n/a         n/a      48% tiles  n/a     n/a       ~114,000
6    ``tcm_top`` second, resized        resize     -356.8  -103,763    -0.2     39% tiles  n/a     70,994*   ~128,000
7    ``tcm_top`` second, legalized      placement  -747.9  -1,539,820  -0.4     n/a        n/a     n/a       111,401
8    ``tcm_top`` split merge, copies    synthesis  n/a     n/a         n/a      n/a        n/a     38,702*   78,407
9    ``tcm_part`` tree, bank on leaf    cts        -0.6    n/a         -64.8    n/a        n/a     n/a       31,214
10   ``tcm_part`` tree, bank buffers    cts        -9.8    n/a         +6.1     n/a        n/a     n/a       ~31,000
11   ``tcm_part`` global route, 10%     groute     n/a     n/a         n/a      0          n/a     n/a       ~31,000
12   ``tcm_part`` detailed route        droute     n/a     n/a         n/a      n/a        23,477  n/a       ~31,000
13   ``tcm_top`` fourth placement       resize     n/a     n/a         n/a      n/a        n/a     n/a       ~131,000
14   ``tcm_top`` fifth placement        resize     -647.4  -5,971,064  -0.0     n/a        n/a     n/a       129,069
15   ``tcm_part`` comb, density 0.55    groute     n/a     n/a         n/a      132        n/a     n/a       ~31,000
16   ``tcm_part`` comb, density 0.48    placement  -1.7    -1.7        -5.4     0          n/a     3,474*    ~31,000
17   ``tcm_part`` route probe           droute     n/a     n/a         n/a      0          11,510  n/a       ~31,000
18   ``tcm_top`` sixth placement        placement  -402.8  -24,278     -0.2     n/a        n/a     n/a       ~113,000
19   ``tcm_top`` sixth, repaired        placement  -90.2   -262        n/a      n/a        n/a     n/a       ~113,000
20   ``tcm_top`` global route, sixth    groute     n/a     n/a         n/a      235,797    n/a     n/a       ~113,000
21   ``tcm_top`` route, M7 at 10%       groute     n/a     n/a         n/a      206,406    n/a     n/a       ~113,000
22   ``tcm_part`` detailed route        droute     n/a     n/a         n/a      0          467     n/a       ~31,000
23   ``tcm_top`` south requests alone   groute     n/a     n/a         n/a      221,819    n/a     n/a       2,196*
24   ``tcm_top`` signals M2 to M8       groute     n/a     n/a         n/a      2,554      n/a     n/a       ~113,000
25   ``tcm_top`` same, M7 regions       groute     n/a     n/a         n/a      31,672     n/a     n/a       ~113,000
26   ``tcm_part`` detailed route again  droute     n/a     n/a         n/a      0          252     n/a       ~31,000
27   ``tcm_part`` tree, request hold    cts        +2.6    n/a         +9.9     n/a        n/a     n/a       27,941
28   ``tcm_part`` detailed route        droute     n/a     n/a         n/a      0          4       n/a       27,941
29   ``tcm_part`` route ECO, gaps       droute     n/a     n/a         n/a      n/a        0       n/a       27,941
30   ``tcm_part`` first sign-off        finish     -17.9   -38.0       +3.7     n/a        0       6,652*    27,941
31   ``tcm_top`` error registers moved  placement  -833.7  n/a         n/a      n/a        n/a     n/a       n/a
32   ``tcm_top`` eighth, legalized      placement  -350.6  -33,746.7   n/a      n/a        n/a     71,879*   n/a
33   ``tcm_top`` eighth, repaired       placement  -144.2  -7,967.5    -0.4     n/a        n/a     n/a       n/a
34   ``tcm_top`` global route, eighth   groute     n/a     n/a         n/a      5,694      n/a     n/a       n/a
35   ``tcm_top`` ninth, legalized       placement  -189.6  -12,600.9   n/a      n/a        n/a     n/a       n/a
36   ``tcm_top`` ninth, repaired        placement  -48.0   -1,325.0    -0.3     n/a        n/a     71,377*   n/a
37   ``tcm_top`` error log copies       placement  -184.0  -4,648.5    -0.2     n/a        n/a     n/a       n/a
38   ``tcm_part`` electrical ECO        droute     -21.8   n/a         +5.5     n/a        0       n/a       n/a
39   ``tcm_part`` route ECO, flow       droute     n/a     n/a         n/a      n/a        0       n/a       27,941
40   ``tcm_top`` first tree, driven     cts        -283.8  -255,162.1  n/a      n/a        n/a     n/a       n/a
41   ``tcm_top`` first tree             cts        -64.9   -137,945.7  -118.1   n/a        n/a     72,654*   n/a
42   ``tcm_top`` global route, ninth    groute     n/a     n/a         n/a      6,391      n/a     n/a       n/a
43   ``tcm_top`` column merges held     placement  -1179   -622,315.2  n/a      n/a        n/a     n/a       n/a
44   ``tcm_top`` tenth, legalized       placement  -487.1  -44,790.1   n/a      n/a        n/a     n/a       n/a
45   ``tcm_top`` tenth, repaired        placement  -189.1  -14,918.8   -0.1     n/a        n/a     n/a       n/a
46   ``tcm_part`` tree, slew margin     cts        +19.6   n/a         +9.9     n/a        n/a     n/a       n/a
47   ``tcm_part`` detailed route        droute     n/a     n/a         n/a      0          2       n/a       n/a
48   ``tcm_part`` ECO, second try       droute     n/a     n/a         n/a      n/a        0       n/a       n/a
49   ``tcm_part`` second sign-off       finish     -7.2    -7.2        +3.7     n/a        0       3,741.3   n/a
50   ``tcm_part`` electrical ECO 2      droute     +2.3    0.0         +9.7     n/a        0       n/a       n/a
51   ``tcm_part`` electrical ECO 3      droute     +2.8    0.0         +5.6     n/a        0       n/a       n/a
52   ``tcm_part`` third sign-off        finish     +1.3    0.0         +5.6     n/a        0       3,759     n/a
53   ``tcm_part`` ECO, 40% margin       droute     -145.4  n/a         n/a      n/a        n/a     n/a       n/a
54   ``tcm_top`` tree, hold repair      cts        -177.2  -167,600.5  -309.6   n/a        n/a     n/a       n/a
55   ``tcm_top`` tree, setup only       cts        -177.2  -167,600.5  -120.1   n/a        n/a     n/a       n/a
56   ``tcm_top`` gates on the tree      cts        -229.5  -54,734.0   -135.4   n/a        n/a     n/a       n/a
57   ``tcm_top`` same, own trunk        cts        -253.8  -82,373.1   -224.0   n/a        n/a     n/a       n/a
58   ``tcm_top`` global route, tenth    groute     n/a     n/a         n/a      0          n/a     n/a       n/a
59   ``tcm_top`` tree, hold on its own  cts        -177.2  -167,600.4  -94.4    n/a        n/a     n/a       n/a
60   ``tcm_top`` hold with HB cells     cts        -180.8  -67,173.4   -88.1    n/a        n/a     n/a       n/a
61   ``tcm_part`` fourth sign-off       finish     +2.1    0.0         +5.7     n/a        0       3,761     n/a
62   ``tcm_top`` tree, hold with HB     cts        -177.2  -167,600.4  -89.2    n/a        n/a     n/a       n/a
63   ``tcm_top`` global route, third    groute     n/a     n/a         n/a      0          n/a     n/a       n/a
64   ``tcm_top`` first detailed route   droute     n/a     n/a         n/a      n/a        61,710  n/a       n/a
65   ``tcm_top`` select copies, held    placement  -929.5  -201,106.5  n/a      n/a        n/a     n/a       n/a
66   ``tcm_top`` copies under lanes     placement  -196.9  -21,304.4   -0.3     n/a        n/a     71,815*   n/a
67   ``tcm_top`` first final report     finish     -1,063  -800,663.9  -193.4   n/a        61,710  n/a       n/a
68   ``tcm_top`` strip tops, trial      placement  -25.1   -47.3       -0.3     n/a        n/a     71,835*   n/a
69   ``tcm_top`` flow, error regs free  placement  -53.2   -639.2      -0.2     n/a        n/a     n/a       n/a
70   ``tcm_top`` flow, error regs top   placement  -47.2   -71.2       n/a      n/a        n/a     n/a       n/a
71   ``tcm_top`` flow, second repair    placement  +1.7    0.0         -0.2     n/a        n/a     n/a       n/a
72   ``tcm_top`` first sign-off         finish     -2,133  n/a         -194.8   n/a        61,710  21,659    146,522
73   ``tcm_top`` flat timing            finish     -417.3  n/a         -92.8    n/a        n/a     n/a       n/a
74   ``tcm_part`` ECO, upsizing only    finish     pass    n/a         pass     n/a        0       n/a       n/a
75   ``tcm_part`` ECO, with splits      finish     +2.0    n/a         +5.7     n/a        0       n/a       n/a
76   ``tcm_top`` flow, main build       placement  +0.3    0.0         n/a      n/a        n/a     71,758*   n/a
77   ``tcm_top`` stock tree, snapshot   cts        -684.5  -221,300    -399.1   n/a        n/a     n/a       n/a
78   ``tcm_top`` own taps, unbalanced   cts        -132.9  -19,311     -142.4   n/a        n/a     n/a       n/a
79   ``tcm_top`` taps, gates searched   cts        -106.7  -10,104     -159.1   n/a        n/a     n/a       n/a
80   ``tcm_top`` gates on root, groups  cts        -93.3   -14,818     -149.3   n/a        n/a     n/a       n/a
81   ``tcm_top`` own tree, band 100     cts        -39.3   -844.1      -58.6    n/a        n/a     n/a       ~134,000
82   ``tcm_top`` M8 closed, band 100    groute     n/a     n/a         n/a      21,415     n/a     n/a       n/a
83   ``tcm_top`` placement, band 130    placement  +0.4    0.0         n/a      n/a        n/a     n/a       n/a
84   ``tcm_top`` own tree, band 130     cts        -44.4   -893.4      -46.8    n/a        n/a     n/a       n/a
85   ``tcm_part`` DMA pins spread       placement  +7.9    n/a         n/a      n/a        n/a     n/a       n/a
86   ``tcm_part`` route, DMA spread     droute     n/a     n/a         n/a      n/a        0       n/a       n/a
87   ``tcm_part`` ECO, DMA spread       droute     -3.9    n/a         n/a      n/a        0       n/a       n/a
88   ``tcm_part`` sign-off, DMA spread  finish     -4.9    -8.9        +6.3     n/a        0       3,810.8   n/a
89   ``tcm_top`` placement, old master  placement  +0.5    0.0         n/a      n/a        n/a     n/a       n/a
90   ``tcm_top`` tree, placement views  cts        -2,901  n/a         n/a      n/a        n/a     n/a       n/a
91   ``tcm_top`` early route, old pins  groute     n/a     n/a         n/a      22,894     n/a     n/a       n/a
92   ``tcm_top`` tree, old master       cts        -50.4   n/a         -62.5    n/a        n/a     n/a       n/a
93   ``tcm_top`` placement, new pins    placement  +0.4    0.0         n/a      n/a        n/a     n/a       n/a
94   ``tcm_top`` early route, new pins  groute     n/a     n/a         n/a      722        n/a     n/a       n/a
95   ``tcm_top`` tree, new pins         cts        -31.4   n/a         -59.3    n/a        n/a     n/a       n/a
96   ``tcm_part`` ECO, ports moved      droute     -4.2    n/a         n/a      n/a        0       n/a       n/a
97   ``tcm_part`` sign-off, SLVT swap   finish     +5.3    0.0         +3.9     n/a        0       3,817.7   n/a
98   ``tcm_top`` route after the tree   groute     n/a     n/a         n/a      375        n/a     n/a       n/a
99   ``tcm_top`` tree, whole stage      cts        -161.2  -43,365.4   -198.2   n/a        n/a     n/a       n/a
100  ``tcm_top`` placement, new views   placement  +0.6    0.0         n/a      n/a        n/a     n/a       n/a
101  ``tcm_top`` tree, new views        cts        -35.1   n/a         -57.3    n/a        n/a     n/a       n/a
102  ``tcm_part`` rebuilt, SS power     finish     +5.3    0.0         +3.9     n/a        0       3,817.7   n/a
103  ``tcm_top`` placement, rebuilt     placement  +0.6    0.0         n/a      n/a        n/a     n/a       n/a
104  ``tcm_top`` tree, port hold        cts        -35.1   n/a         -145.7   n/a        n/a     n/a       n/a
105  ``tcm_top`` tree, whole stage      cts        -36.6   -792.8      -133.6   n/a        n/a     n/a       n/a
106  ``tcm_part`` tree, split clocks    cts        +20.2   n/a         +10.0    n/a        n/a     n/a       n/a
107  ``tcm_part`` clock slew, rebuilt   finish     +3.2    0.0         +6.4     n/a        0       3,818.3   n/a
===  =================================  =========  ======  ==========  =======  =========  ======  ========  ========

Row 7's global route overflowed and was still in its extra iterations at
the end of the session (at iteration 5, at least 20,000 congested gcells, 90%
of them over the partitions). Row 12's detailed route had not converged when
it was recorded (violations after its third pass, when it was stopped), and row 14's legalization
failed on 589 buffers. Rows 9 and 10 are the flow's own figures after the
post-tree repair, with placement parasitics. Overflow in rows 5 and 6 is the
global placer's routability estimate, not a global route. The areas marked *
include the macros (row 8 is Yosys's chip area). Cell counts marked ~ are
estimates from synthesis plus the buffers the log reports.

Rows 15 to 20 and later are in *Partition crossbar comb, legal top placement
and the top's global route*. Row 16's area marked * is the placed design
area less the eight banks; row 17 stopped after two passes, row 19 is a scratch run of the placement
repair on row 18's database with the scan SI pins relaxed; row 20's overflow
is the router's total over all layers at the platform's 25% reserve. Row
22's count is after pass 12 of a route still running.

Rows 23 to 26 are in *Top global route over the north row*. Row 23 routed
only the south row's request nets (its cell count marked * is their
number), on the sixth placement. Rows 24 and 25 are the whole sixth
placement, with overflow summed from the router's congestion report. Row 26
repeats row 22's route from the tree and was still running at the end of
the session; its count is after its last finished pass.

Rows 27 to 34 are in *Routed partition, its first sign-off and the top's
placement repair*. Row 28's count is after the router's last pass (21),
row 30's DRC is sign-off's drc check, and its area marked * includes the
eight banks. Row 31 was legalized only (its log gives the figure before the
repair that was stopped), row 32's area is the flow's design area with the
macros, and hold in row 33 is the flow's placement estimate.

Rows 35 to 42 are in *Top placement repair, the error log stage and the
top's first tree*. Row 38 was a scratch run and is not in the flow. Rows 40
and 41 give the repair's starting point after the tree, and row 41's setup
figure is where the bounded repair stood when it was stopped, with hold its
starting point. Row 41 ran without the clock pins' driving cell, which the
specification requires, so it is better than the specification's case. Areas marked * include the macros.

Rows 43 to 51 are in *Reset copies, column merge placement and the top's
clock root*. Row 43 was stopped in its repair at -329.7 ps, and its figures
are the legalized ones. Row 49's WNS and TNS are sign-off's setup at SS, its
hold the flow's fast-corner figure from the extracted route, and its area
sign-off's cell area without the banks. Row 50 was a scratch run and is not
in the flow; it left 213 slew misses at SS against row 49's 129. Row 51,
also scratch, estimated the parasitics from the global route first and
left 49.

Rows 52 to 62 are in *Route ECO with repair, and the top's first tree in
the flow*. Row 61 is the partition with the clock pin buffer, open only on
78 slew misses at SS. Row 52's figures are sign-off's, with 49 slew misses left at SS.
Row 53 stopped in its repair (GRT-0013) at the WNS given. Row 54 stopped in
its hold repair at 26,390 buffers (RSZ-0060), and its hold figure is the
snapshot's before the repair. Row 55 ran without hold repair, and its hold
figure is the flow's estimate. Rows 56 and 57 are scratch runs, not in the
flow, with figures before any repair. Row 60 is a scratch hold pass on row
55's database, timed at placement with M6 clock wires, whose setup TNS
there is also at placement.

Rows 63 to 67 are in *The top's first detailed route, and rotate select
copies*. Row 64's DRC count is the router's after its second iteration.
Rows 65 and 66 are trials on the branch named there, not in the flow. Row
65 was stopped in its repair at -304.4 ps, and its figures are the
legalized ones. Row 67 is the flow's final report on the routed top, with
the flow's constraints and its own extraction.

Rows 68 to 76 are in *Crossing registers at the strip tops, and the top's
first sign-off*. Row 68 ran in the ``d14`` worktree's build from the files
that main now holds. Rows 69 to 71 are the flow's own placements in a fresh
build with the partition's views of row 74, and row 71 reran only the
detailed placement step. Row 72's WNS is the first full sign-off's
functional setup at SS, on scan paths that functional mode now times over
ten cycles, and its hold is at FF in either mode. Row 73's WNS is flat
timing's setup on the same scan paths, its hold at FF. Rows 74 and 75 are
the partition's sign-off figures after each route ECO. Row 76 is the top's
placement in the main build from synthesis on, with row 75's views. Rows
77 to 80 are tree trials on the ``m15`` placement without timing repair,
row 77 the flow's old tree before its repair. Rows 77 to 81 are timed with
M6 clock wires, hold across both corners. Row 81 is the flow's tree stage
with our own trunk and taps after its repair, and row 82 a global route of
the ``m15`` placement before the tree with M8 closed to signals. Row 83 is
the top placed again with the 130 um band, and row 84 its tree stage.

Rows 85 to 95 are in *DMA pins spread, and the top's stale partition
master*. Row 87's WNS is the flow's final report, and row 88's figures are
sign-off's, with its cell area without the banks. Rows 89 to 92 ran on a
top whose partition master still had the old pins. Row 90 was stopped in
its repair, with every group balanced to 3,456 ps on views without the
partition's tree, and its WNS is the repair's figure when it was stopped.
Row 91's overflow is from the router's report after five extra iterations,
since the route stopped in its ninth with GRT-0228. Row 92 is a scratch
tree stage on a copy of row 89's database, with views from the
partition's tree database, stopped in its hold step at the pins (RSZ-3017);
its figures are from before that step. Row 95's figures are after the
repair, before the hold step at the pins.

Rows 96 to 101 are in *Partition ECO on extracted routes, and the top's
route after the tree*. Row 96 is the route ECO alone on a scratch copy,
its WNS the flow's final report. Row 97's figures are sign-off's. Row 98 is
the global route of row 95's database, from the router's final table; the
stage stopped before writing its database. Row 99 is row 95's database
timed by ``flow/report_timing.tcl`` with the tree's port budgets, after the
tree stage's hold step at the pins, with placement RC. Row 100 is the top
placed again on the views of row 97's partition, and row 101 its tree
stage, with figures after the repair and before the hold step at the pins.
The same stage's database timed like row 99 reads setup -200.8 ps, hold
-194.6 ps and TNS -19,109.9 ps.

Rows 102 to 105 are in *Hand-off views, sign-off checks, port hold and IR
at SS*. Row 102 is the partition rebuilt by ``make`` from an empty build
folder, with sign-off's figures and power and IR drop at SS. Rows 103 and
104 are the top rebuilt on its views, the tree stage with the port hold
budget of -100 ps and figures after its repair, before the hold step at the
pins. Row 105 is row 104's database timed like row 99, but with clock
wires estimated on the tree's layer, as the tree stage does. The
whole-stage figures of rows 99 and 101 took the platform's clock wire
estimate.

Rows 106 and 107 are in *Clock slew on the partition's tree*. Row 106 is
the partition's tree stage with the bank branches and split clock nets,
its figures the stage's own against its margins. Row 107 is the partition
rebuilt by ``make`` from an empty build folder, with sign-off's figures.

Records: *First synthesis and the bank count* (rows 1 to 3), *Partition
placement* (row 4), *Other bank counts*, and *Top placement and global route*
(rows 5 to 7), *Partition clock tree and route* (rows 9 to 12), and *Top
placement with the split merge* (rows 8, 13 and 14).
