Hand-off views, sign-off checks, port hold and IR at SS
=======================================================

This session started from an empty build folder, so both levels were rebuilt
by ``make`` from the committed files. Four things in the flow and
constraints were set right on the way: a ``views`` target for the hand-off
views, a ``signoff`` target that runs our own checks too, the top's route set
up for sign-off, a hold budget at the top's ports that covers the SoC's
skew, and power and IR drop judged at SS.

Partition rebuilt from scratch
------------------------------

``make tcm_part-abstract NUM_CORES=8`` took the partition from synthesis to
its views in about 70 minutes, 41 of them in the route stage. The rebuild gave
the figures of the scratch runs that record 18 had copied into the build,
which shows that those copies were what the committed scripts make::

    [INFO FLW-0988] Before the swap: setup -4.2 ps, hold 4.7 ps
    [INFO FLW-0991] Slew drivers swapped to SLVT: 2, slew misses now 0
    [INFO FLW-0990] Setup cells swapped to SLVT: 38, setup 9.9 ps, hold 2.6 ps

Power and IR drop at SS
-----------------------

Neither level's sign-off named a power corner, so power and IR ran at the
typical corner and the drop was read against 0.7 V. Both configurations now
set ``power.corner = "SS"``. Our first try said ``"slow"``, which
``signoff validate`` accepted and the run rejected (``power.corner must be
one of SS, TT, FF``). ``scripts/combined_ir.py`` now takes the two levels'
run folders and reads the supply from each run's drop figures, so it judges
2.5% of 0.63 V at SS and fails when the runs disagree.

``signoff run signoff/tcm_part.toml -j 4 --record`` (25 minutes)::

    PASS  power        3 of 3 items passed, 916 s
    PASS  ir           2 of 2 items passed, 1246 s
    SIGNOFF PASS tcm_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ==============  ==============
Figure                      Record 18 (TT)  This run (SS)
==========================  ==============  ==============
Power                       50.6 mW         48.5 mW
Leakage                     n/a             1.7 mW
VDD drop                    1.52 mV         1.59 mV, 0.252% of 0.63 V
VSS drop                    1.20 mV         1.42 mV, 0.226% of 0.63 V
Setup at SS, sign-off       +5.3 ps         +5.3 ps
Hold at FF, sign-off        +3.9 ps         +3.9 ps
==========================  ==============  ==============

The macros' 1.5 mW each makes 36.0 of the 48.5 mW.

Hand-off views and make signoff
-------------------------------

``make views`` writes each level's GDS, LEF, Liberty at slow, typical and
fast, netlist, SPEF and functional SDC into ``build/views/LEVEL``.
``flow/views.tcl`` serves both levels and replaces the partition's
``abstract.tcl``. It writes one Liberty corner per session, and the SDC in a
session of its own with the ports driven, since the Liberty views are
written without ``set_driving_cell``. ``make tcm_part-handoff`` wrote the
partition's eight files in about 3 minutes (GDS 58 MB, SPEF 76 MB, netlist
3.3 MB, each Liberty view 1.9 MB, LEF 0.35 MB, SDC 0.88 MB). The top's are
not built, because its route has not run.

``make signoff`` now runs, with ``make -k``, each level's flow and signoff
run, the scan shift simulation, the layout checks, the four-state reset
check, and at the top flat timing and the combined IR drop, and fails when
any of them fails. Its partition half, ``make -k signoff-tcm_part
NUM_CORES=4``, ran to its end::

    SIGNOFF PASS tcm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    scan_shift: tcm_part PASS
    layout_checks: FAIL: tcm_part: clock_layers
    reset_x_check: PASS
    make: Target 'signoff-tcm_part' not remade because of errors.

The clock layer check fails as in record 18 (5 of 31 nets over their
allowance), so the target fails, as it should.

The top's route for sign-off
----------------------------

The top's route settings were those of its first pass (commit 9e07f41):
``-allow_congestion`` on the global route and on every incremental route,
the detailed route stopped after its first iteration, and the route ECO and
the swap left out. They are gone, so the global route must end with no
overflow, the detailed route runs to its default end, and the ECO and swap
follow. The last global route after the tree ended with 375 overflow after
3.5 hours (record 18), which these settings would stop on.

Port hold budget
----------------

Every core, DMA and register port had ``-min 0``, so the top was repaired
for hold as if the SoC's registers were clocked exactly at the mean arrival,
while the integration notes allow them 100 ps either way. The SDC's
``-min`` is now -100 ps on every ``rq``, ``ld``, ``rq_ready``, ``dma`` and
``rp`` port, and the integration notes give it beside the setup budgets.

``make tcm_top-cts NUM_CORES=8`` on the rebuilt top (placement +0.6 ps, TNS
0, as in record 18) first stopped after 51 minutes, before writing its
database: with the new budget the output ports became hold endpoints, and
the pin step after the hold repair asked each endpoint for its instance,
which a port does not have (``invalid command name "NULL"``). The step now
counts the ports and leaves them to the repair at their driver (commit
c0fdec5), and the rerun took 28 minutes::

    [INFO RSZ-0046] Found 16952 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11244 hold buffers.
    worst slack max -35.11
    worst slack min -145.68
    [INFO FLW-0985] Hold pass 1: 14 partition pins and 5 ports left to the driver's repair
    [INFO FLW-0975] Hold pass 1: 1601 pins given a delay cell
    [INFO FLW-0975] Hold pass 2: 49 pins given a delay cell

==========================  ==============  ==============
Top tree stage              Record 18       This run
==========================  ==============  ==============
Port hold budget            0 ps            -100 ps
Hold before the repair      -128.1 ps       -228.1 ps
Hold endpoints missed       n/a             16,952
Hold buffers                6,811           11,244
Pin delay cells             1,643           1,650
Hold after the repair       -57.3 ps        -145.7 ps
Setup after the repair      -35.1 ps        -35.1 ps
Stage database, setup SS    -200.8 ps       -36.6 ps
Stage database, hold FF     -194.6 ps       -133.6 ps
==========================  ==============  ==============

.. image:: pictures/tcm_top_tree19.png

The picture is the stage's database (``flow/picture.tcl``), with the
band above the four partitions. The last two rows are the stage's database
timed again in a session of its own by ``flow/report_timing.tcl``, with the
level's SDC and placement RC (scratch ``h2``, TNS -792.8 ps). Counted by
register group there, hold misses at FF are 579 of 598 DMA unit pins
(worst -133.6 ps) and 1,033 of 1,034 request registers (-102.7 ps). The
load and merge registers, the output ports and the register port have none.

Record 18's column, and our first try here, read far worse (setup
-200.8 ps, hold -250.1 ps, TNS -19,999 ps), because ``report_timing.tcl``
took the platform's clock wire estimate of 51 ohm/um, while the tree stage
estimates clock wires on M6 (``pre_cts.tcl``). The long wires of the gated
branch made most of the difference. ``report_timing.tcl`` now sets the
tree's layer too, and then reads setup -36.6 ps against the stage's own
-35.1 ps, which settles the disagreement that record 18 left open. Its hold
of -133.6 ps comes after the pin step, which the stage's -145.7 ps does not
include.

Why the hold misses remain
--------------------------

The clock paths of a DMA queue miss show it. The mean arrival that the
port budgets count from is taken at a merge register behind our split
branch and tap 4, and the DMA queue register is behind the gated branch and
its clock gate::

    reference, tap branch    SS 733.2 ps late     FF 400.2 ps early
    DMA queue, gated branch  SS 600.6 ps early    FF 477.8 ps late

Our balance step evens the groups' medians at SS only (723.5 to 741.3 ps).
The gated branch carries two long-wire buffers and a delay chain whose
stages change little between corners (``wire168823`` 28.6 ps at FF and
33.4 ps at SS, ``clkbuf_delay_60`` 30.1 and 32.4 ps), since much of their
delay is wire and ASAP7 has one RC set. The tap branch is mostly BUFx24
cells, which are much faster at FF (``clkbuf_split_0`` 39.8 ps against
69.6 ps). So the gated branch is early at SS and late at FF against the
mean, by 133 and 78 ps with the derates, and the -100 ps budget comes on top
at FF. Its registers then need more hold delay at FF than their setup at SS
can give (+61.6 ps at SS on the miss above).
This is the skew of review D13 seen from the ports. The fix is a tree that
is balanced at both corners, with the same share of wire and cell delay in
each branch, and it is not made here.


What failed or was not run
--------------------------

* The top's global route on this tree (``make tcm_top-route NUM_CORES=8``)
  was started and stopped in its extra iterations before the session ended,
  so its final overflow with the new hold buffers is not known. Its
  congestion reports counted 9,530 markers at iteration 5, 3,975 at
  iteration 10 and 3,331 at iteration 15 (2,556 of them between x 200 and
  260 um, over the north partitions' inner corners), against 6,428, 2,482
  and 357 in record 18's route at the same points. We stopped it at
  iteration 15, after 85 minutes, since it was converging far more slowly
  than the route that ended with 375 overflow. No detailed route, route ECO, final
  stage, hand-off views, flat timing, combined IR drop or sign-off of the
  top ran, and ``make signoff`` as a whole has not run to its end.
* Hold at the top's ports is not met at the tree stage, as above.
* The partition's clock layer check still fails.
