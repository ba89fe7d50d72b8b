Own layout checks
=================

Four figures that the requirements ask for at each level are not measured by
the ``signoff`` command: the share of super-low-Vt cells, the routed clock
wire length by layer, the derated worst slack, and the slew on clock paths
against the 45 ps clock limit. We measure them with four OpenROAD scripts
that read a level's database and never write to it.
``scripts/layout_checks.sh`` runs them one after the other, prints each
table and exits with 1 if any of them fails. Each script also writes its
table to ``build/checks2/LEVEL/`` with its log beside it.

Every script ends with a line ``NAME: PASS`` or ``NAME: FAIL``, and the driver
counts a check as passed only when openroad exits with 0 and the report ends
in PASS. A missing tool, database, SPEF or Liberty file, a crash, a time-out
(3600 s per check) or a report without its last line is a failure.

The Liberty views are the ones that the level's flow uses. The driver reads
``SLOW_LIB_FILES``, ``TYPICAL_LIB_FILES`` and ``FAST_LIB_FILES`` from the
level's ``config.mk``
together with the platform's, so the LVT, RVT and SLVT views that
``ASAP7_USE_VT`` picks, the bank macro's view and, at the top, the
partition's abstract are all read as in the flow.

Running them
------------

::

    scripts/layout_checks.sh LEVEL ODB
    scripts/layout_checks.sh tcm_part build/flow/tcm_part/results/asap7/tcm_part/base/6_final.odb

LEVEL is ``tcm_part`` or ``tcm_top``.

=========================  ===================================================
Option or variable         Effect
=========================  ===================================================
``--only CHECK``           runs one of ``vt_share``, ``clock_layers``,
                           ``derated_slack``, ``clock_slew_func``,
                           ``clock_slew_shift``
``--spef FILE``            parasitics for the slack and the clock slew, by
                           default the SPEF beside the database with the
                           same stem
``CHECK_OUT``              report directory instead of ``build/checks2/LEVEL``
``TCM_ROOT``               checkout whose constraints are read, by default
                           this one
``CHECK_SLVT_LIMIT``       SLVT limit in percent, by default 35
``CHECK_CLOCK_LAYERS``     planned clock layers above the leaf level, by
                           default ``M5 M6`` in the partition, ``M6 M7`` at the
                           top
=========================  ===================================================

SLVT share
----------

``scripts/vt_share.tcl`` sorts every standard cell of the level by the end
of its master's name: ``_SL`` is SLVT, ``_L`` is LVT and ``_R`` is RVT. Macros
(``fakeram7_256x34`` and, at the top, ``tcm_part``), fill, decap and tap cells
are left out. A logic cell whose name has none of the three endings makes the
check fail, because it would otherwise drop out of the count unseen.

The table gives the count and the area of each class with their shares. The
requirements limit SLVT to 35% of the cells of each level, so the limit is
held against the share by count. The share by area is printed alongside.

Clock wire length by layer
--------------------------

``scripts/clock_layers.tcl`` takes as clock nets every net of sig type
CLOCK, and every net reached from the ports ``clk`` and ``clk_rp`` through
buffers, inverters and the clock input of ``ICGx`` cells. It sorts each net
into one of two classes.

* A net above the leaf level drives only buffers, inverters and clock gates.
* A leaf net drives at least one register clock pin, macro pin or other
  cell.

CTS also hangs dummy loads (``clkload*``) on some nets. These are inverters
or buffers with an open output, and they count with the tree cells, not as
sinks.

The length of a net is read from its routing in the database with a
``dbWireDecoder``. Two points that follow each other in one path make a
segment on the layer in force at the second point, and vias and patches add
no length. On one routed net the totals by layer agreed with
``report_wire_length -detailed_route`` to 0.1 um. The table gives the length
per layer for each class.

Nets above the leaf level must run on the planned layers, M5 and M6 in the
partition and M6 and M7 at the top (*Copperhead-TCM plan*, section Clocks,
power and scan). Each such net still needs vias and short jogs down to its
driver and its buffers' pins. We allow a net 10% of its own length on other
layers, or 5 um if that is more, and a net with more off-plan length than
that fails. The table lists the eight nets with the most off-plan length
against their allowance. A clock net with no routing, or with only global
routing, is a failure and is never counted as zero.

Derated worst slack
-------------------

``scripts/derated_slack.tcl`` defines a slow and a fast corner with the
level's Liberty views, reads the database and then the level's functional
SDC (``constraints/tcm_part_func.sdc`` or ``constraints/tcm_top_func.sdc``)
from the checkout named by ``TCM_ROOT``. The SDC sources the grade set-up,
which sets the OCV and aging derates, so the slack is derated exactly as the
grade asks.

Before the SDC is read, the script sets ``clock_tree_built`` to 1 when the
database holds CTS's ``clkbuf_*`` buffers, so that the port delays count from
the built tree's mean arrival, and to 0 before the tree. With a tree the
clocks are propagated.

The parasitics come from the SPEF when there is one. A routed database
without a SPEF is extracted with the platform's OpenRCX rules into
``extracted.spef`` in the report directory, and a placed database gets the
placement estimate. The parasitics are loaded once before the SDC, since the
SDC measures the clock arrival, and once after it, because the SDC's
``set_load`` is only timed right after they are loaded again.

The table gives the worst setup slack at the slow corner and the worst hold
slack at the slow and fast corners, each with its start and end point. The
check fails when reading the SDC raises or prints an error, when the grade's
derates were not set, or when a corner has no path. It does not fail on
negative slack. Whether the level meets timing is judged by ``signoff``, and
this figure is only the one that the requirements ask us to report.

Clock path slew
---------------

The requirements limit the transition to 45 ps on clock nets, and the grade
set-up puts that limit into every SDC with ``set_max_transition
-clock_path``. Neither OpenROAD's slew report (``report_check_types
-max_slew``) nor the electrical check of ``signoff`` holds clock pins to it.
On the partition's tree database both passed a buffer input at 73.7 ps, and
the routed partition that ``signoff`` passed had 34 clock path pins over the
limit at SS. ``scripts/clock_slew.tcl`` stands in for that part of the
electrical check.

The driver runs it twice, as ``clock_slew_func`` and ``clock_slew_shift``,
once with each mode's SDC. Each run defines the slow, typical and fast
corners with the level's Liberty views, reads the database and the SDC, and
then the SPEF. A pin counts as a clock path pin when the timer reports a
clock arriving at it as a clock, and a clock port counts too. At each corner
the script takes the larger of the rise and fall slew at every such pin and
compares it with the clock limit that the SDC set.

The table gives, for each corner, the number of pins over the limit and the
worst slew, then up to ten of the worst pins per corner. The check fails on
any pin over the limit, when there is no SPEF (placement estimates read
about 9% under the routed clock slews), when the SDC raises or prints an
error or sets no clock limit, when no clock path pin is found, and on a slew
that can't be read as a number.

Results
-------

The partition's figures come first. All of them rest on the bank's typical-only
Liberty view at both corners, so the slack figures are estimates.

SLVT share, ``scripts/layout_checks.sh --only vt_share tcm_part ODB``:

============  ======  ==========  ===========  =====
Database      Cells   SLVT cells  SLVT share   Area
============  ======  ==========  ===========  =====
3_place.odb   25,216  3,802       15.1%        13.1%
4_cts.odb     29,676  3,845       13.0%        11.9%
6_final.odb   26,733  3,825       14.3%        12.4%
6_final.odb   28,164  4,051       14.4%        12.5%
============  ======  ==========  ===========  =====

The second 6_final row is the partition after the route ECO with repair
(*Route ECO with repair, and the top's first tree in the flow*).

On ``4_cts.odb``, LVT cells are 38.4% of the count and RVT cells 48.7%, and
8 banks and 1,200 tap cells were left out.

Derated worst slack, ``scripts/layout_checks.sh --only derated_slack
tcm_part ODB``, with the placement estimate of parasitics:

============  =====  ======  ========  ==========================================================================================
Database      Check  Corner  Slack ps  Worst path
============  =====  ======  ========  ==========================================================================================
3_place.odb   setup  slow    -5.7      ``row_r[146]$_DFF_P_/QN`` to ``scan_out[7]``
3_place.odb   hold   slow    -1.4      ``scan_in[6]`` to ``row_r[302]$_DFF_P_/SI``
3_place.odb   hold   fast    -6.9      ``scan_in[6]`` to ``row_r[302]$_DFF_P_/SI``
4_cts.odb     setup  slow    -6.1      ``rst_n`` to ``u_crossbar.read_select[125]$_SDFF_PN0_/D``
4_cts.odb     hold   slow    28.1      ``u_lane_select.po_data[1004]$_DFF_P_/QN`` to ``u_lane_select.po_data[1000]$_DFF_P_/SI``
4_cts.odb     hold   fast    -16.1     ``wdata_r[259]$_DFF_P_/QN`` to ``g_bank[7].u_bank.u_ram/wd_in[3]``
6_final.odb   setup  slow    -17.9     ``g_bank[2].u_bank.u_ram/rd_out[10]`` to ``u_lane_select.po_error[64]$_DFF_P_/D``
6_final.odb   hold   slow    10.0      ``pi_wdata[194]`` to ``wdata_r[194]$_DFF_P_/D``
6_final.odb   hold   fast    4.1       ``u_lane_select.po_data[351]$_DFF_P_/QN`` to ``u_lane_select.po_data[447]$_DFF_P_/SI``
6_final.odb   setup  slow    1.3       ``row_r[133]$_DFF_P_/QN`` to ``scan_out[5]``
6_final.odb   hold   slow    8.4       ``pi_dma_wdata[36]`` to ``dma_wdata_r[36]$_DFF_P_/D``
6_final.odb   hold   fast    5.8       ``u_lane_select.po_data[351]$_DFF_P_/QN`` to ``u_lane_select.po_data[447]$_DFF_P_/SI``
============  =====  ======  ========  ==========================================================================================

The last three rows are the partition after the route ECO with repair, timed
with its extracted ``6_final.spef``.

The placed database is timed with ideal clocks and the CTS database with the
built tree. The 3_place and 4_cts rows come from the partition before the
request hold budget and pin interleave of *Routed partition, its first
sign-off and the top's placement repair*, and the 6_final rows from the
routed partition of that record, timed with its extracted SPEF. The derates were 1.1235 late on cells, 1.05 late on nets and
0.95 early. The hold miss at the fast corner on the CTS database is left
after the flow's own hold repair, which also reported that it could not
repair every hold check within its margin.

The clock wire length of the routed partition, ``scripts/layout_checks.sh
--only clock_layers tcm_part 6_final.odb``, after the route ECO with repair:

======  ===============  =======
Layer   Above leaf, um   Leaf, um
======  ===============  =======
M2      5.2              1,054.5
M3      27.0             1,089.3
M4      132.6            42.4
M5      685.4            7.9
M6      412.9            1.7
total   1,263.1          2,195.8
======  ===============  =======

The check fails. Of the 30 nets above the leaf level, 7 have more length off
M5 and M6 than their allowance, most on M4: ``clknet_4_11__leaf_clk`` has
36.2 um of its 49.7 um off plan, the root net ``clknet_0_clk`` 30.2 of 62.1,
and ``clknet_4_1__leaf_clk`` 26.7 of 60.7. The platform's global route
settings already give clock nets M5 and M6 (``set_routing_layers -clock``),
but that binds only the global router, and the detailed router took M4 near
the buffers' pins. The same figures came from the partition before the ECO,
since the ECO did not reroute these nets. We list it as a miss and have not
yet tried a fix. The later route with the clock pin buffer gave 6 nets over
their allowance and 137.0 um on M4 of 1,267.3 um above the leaf level. On
that route the SLVT share was 14.4% and the derated slack +1.9 ps setup,
+9.2 ps hold at SS and +5.3 ps hold at FF, all from
``scripts/layout_checks.sh tcm_part 6_final.odb``.

Until the clock check's fix in this record's commit, it crashed on its third
net (a double free in openroad when a wire decoder was deleted per net), and
that is why the run on the earlier route stopped without a result after 56
minutes. It now takes two seconds.

On ``4_cts.odb``
the check found 165 clock nets, 30 above the leaf level and 135 leaf, with
2,526 register clock pins, 8 bank clock pins and 112 dummy loads, and it
failed as it should, because none of the nets is routed yet.

At the top we have so far only a placed database that has been resized but
not yet legalized, ``3_4_place_resized.odb``, run with
``scripts/layout_checks.sh tcm_top ODB``. Its figures rest on the
partition's abstract as well as on the banks' typical views.

=================  ========================================================
Figure             Result
=================  ========================================================
SLVT share         6,127 of 120,461 cells (5.1%), 3.7% of the area
Setup, slow        -647.4 ps, ``scan_in[8]`` to ``u_part_ne/scan_in[0]``
Hold, slow         11.7 ps, ``rq_v1_offset[196]`` to its request register
Hold, fast         -0.0 ps, on the same path
Clock layers       failed, 15 clock nets, none routed, none above the leaf
=================  ========================================================

The worst setup path at the top runs from a scan input port to a
partition's scan input, with ideal clocks and before any repair.

The top's first detailed route (*The top's first detailed route, and
rotate select copies*) was checked with ``scripts/layout_checks.sh --spef
5_3_fillcell.spef tcm_top 5_route.odb``, on the router's database with the
extraction that the route stage wrote. Its route still has 61,710 router
violations, so the slack figures only show where the large misses are.

=================  ========================================================
Figure             Result
=================  ========================================================
SLVT share         10,371 of 146,522 cells (7.1%), 6.0% of the area
Setup, slow        -2,132.9 ps, ``scan_in[14]`` to ``u_part_ne/scan_in[6]``
Hold, slow         -189.3 ps, between two ``u_load.queue`` scan flops
Hold, fast         -193.4 ps, between two ``u_load.queue`` scan flops
Clock layers       failed, 96 of 368 nets above the leaf level over their
                   allowance
=================  ========================================================

======  ===============  =======
Layer   Above leaf, um   Leaf, um
======  ===============  =======
M2      219.0            22,016.5
M3      354.9            17,712.8
M4      1,709.4          4,443.3
M5      1,750.5          384.7
M6      11,761.7         455.1
M7      8,837.6          115.2
M8      117.7            85.2
total   24,750.8         45,212.9
======  ===============  =======

Of the top's clock wire above the leaf level, 4,151.5 um of 24,750.8 um is
off M6 and M7, most of it on M4 and M5. The worst net,
``clknet_4_6__leaf__065405_``, has 151.0 um of its 250.2 um off plan.

Bad inputs
----------

Each check was run once on an input that it must reject.

SLVT limit below the measured share, on ``4_cts.odb``::

    CHECK_SLVT_LIMIT=10 CHECK_OUT=build/checks2/bad/slvt_limit \
        scripts/layout_checks.sh --only vt_share tcm_part \
        build/flow/tcm_part/results/asap7/tcm_part/base/4_cts.odb

::

    SLVT share 13.0% of cells, limit 10.0%
    FAIL  SLVT share 13.0% is over the limit of 10.0%
    vt_share: FAIL

A clock database without routing, ``4_cts.odb``, run as in the results::

    FAIL  165 clock nets have no routing, first clk clknet_leaf_36_clk ...
    clock_layers: FAIL

An SDC that names the clock port wrongly, in a copy of the constraints and
the grade set-up::

    mkdir -p build/checks2/bad/sdc_root/flow
    cp -r constraints build/checks2/bad/sdc_root/
    cp flow/grade.tcl build/checks2/bad/sdc_root/flow/
    sed -i 's/\[get_ports clk\]/[get_ports clock]/' \
        build/checks2/bad/sdc_root/constraints/tcm_part.sdc
    TCM_ROOT=build/checks2/bad/sdc_root CHECK_OUT=build/checks2/bad/sdc_error \
        scripts/layout_checks.sh --only derated_slack tcm_part \
        build/flow/tcm_part/results/asap7/tcm_part/base/4_cts.odb

::

    [WARNING STA-0366] port 'clock' not found.
    FAIL  reading .../constraints/tcm_part_func.sdc stopped: clk is a virtual clock and reaches no register
    FAIL  no setup path found at the slow corner
    derated_slack: FAIL

In each case the driver ended with ``layout_checks: FAIL`` and exit status 1.

Two bad inputs of the clock check need a routed database: the planned
layers given as ``CHECK_CLOCK_LAYERS=M6``, which leaves M5 out, and a copy of
the database in which one clock net has lost its routing.
``tests/cases/clock_wire_removed.tcl`` makes that copy::

    BREAK_DB=build/flow/tcm_part/results/asap7/tcm_part/base/6_final.odb \
    BREAK_OUT=build/checks2/bad/clock_wire_removed.odb \
        openroad -no_init -exit tests/cases/clock_wire_removed.tcl
    CHECK_OUT=build/checks2/bad/clock_wire_removed \
        scripts/layout_checks.sh --only clock_layers tcm_part \
        build/checks2/bad/clock_wire_removed.odb

On a small routed design outside the project both made the check fail, once
with two nets over their allowance and once with one net without routing. On
the routed partition before its ECO, both failed too. With ``M6`` alone, 30
of 30 nets above the leaf level were over their allowance, against 7 with the
plan's pair. Without the wire of ``clk``, the check reported ``1 clock nets
have no routing, first clk`` besides the 7 nets. Since the check also fails on
the good database, these runs show that each fault is reported, not that it
alone turns a pass into a failure.

The clock slew check was first run on the routed partition from before the
bank branches and net splits of *Clock slew on the partition's tree*, which
``signoff`` had passed. Its SPEF lay beside it, and both modes failed with
the same figures::

    CHECK_OUT=build/checks2/bad/clock_slew_unfixed \
        scripts/layout_checks.sh --only clock_slew_func tcm_part 6_final.odb

::

    Corner     Over   Worst ps
    slow         34       80.1
    typical      20       75.3
    fast         12       72.9
    FAIL  slow: 34 clock path pins over 45.0 ps, worst clkbuf_bank_g_bank_7__u_bank_u_ram/A 80.1 ps
    FAIL  typical: 20 clock path pins over 45.0 ps, worst clkbuf_bank_g_bank_7__u_bank_u_ram/A 75.3 ps
    FAIL  fast: 12 clock path pins over 45.0 ps, worst clkbuf_bank_g_bank_7__u_bank_u_ram/A 72.9 ps
    clock_slew_func: FAIL

On the tree database ``4_cts.odb``, which has no SPEF, it failed with ``FAIL
no SPEF for .../4_cts.odb``.

On the partition rebuilt with the bank branches and net splits, from an
empty build folder, both modes pass with no pin over the limit among 3,135
clock path pins. The worst slews are 37.2 ps slow, 32.7 ps typical and
30.6 ps fast.

What is not checked
-------------------

The top's clock check has run only on its first, unfinished route, and the
clock slew check has not run at the top. The clock check does not look at
the direction of each run, only at its layer. The slack is taken in
functional mode only, and the shift mode is left to ``signoff``. The clock
slew check holds only the maximum slew on clock paths, and leaves data pins,
minimum slew, capacitance and fanout to ``signoff``.
Slews reported elsewhere for the layout before the fix were higher than
this check's at the typical and fast corners (worst 78.3 and 80.6 ps against
75.3 and 72.9 ps), while the slow corner agreed pin for pin. We don't know
how those corners were timed, so the typical and fast figures here may read
up to about 10% low.
