Code coverage
=============

From RTL freeze on, the testbench (*Copperhead-TCM testbench*) must reach 90%
of the RTL's lines and 90% of its branches at each level. We do not measure
this with a script of our own. The ``coverage`` check of the ``signoff``
command builds the bench a second time with Verilator's line coverage, runs
the nine runs of the level's design file, each into its own coverage file, and
merges them. Only the RTL files of the level count, never ``tb/``. At the top
these are all of ``rtl/*.v``, and at the partition ``tcm_part``,
``tcm_crossbar``, ``tcm_lane_select`` and ``tcm_bank``.

What is counted
---------------

Verilator 5.046 with ``--coverage-line`` puts a counter on each of these:

* the body of every ``always`` block
* both arms of every ``if``, the implied ``else`` of an ``if`` without one
  included
* both arms of every ``?:``, also in a continuous assignment
* every case item, ``default`` included

A branch is any of these counters except an ``always`` body. Verilator also
records the source lines of the statements under each counter, and a line is
one of those source lines. A line is covered when any counter whose statements
include it has counted at least once. An implied ``else`` has no statement, so
it gives a branch but no line.

All instances of a module share one set of counters, and so do the copies of a
generate loop, so a module counts once however often it is placed. A generate
branch that the parameters switch off is never elaborated and is not counted.
At 8 banks per partition this leaves out the divided hash of ``tcm_hash``,
which only 6 and 10 banks use.

Note that an assignment without ``?:`` carries no counter. Most of the
datapath (the crossbar's decode, the merge trees, MX's pair compares) is
written that way, so coverage says little about it. The bench's data checks
and the mutants check are what cover the datapath.

Results
-------

Both levels pass with every line and branch covered, and with no exclusion.

=====================  ===========  ==========
Module                 Lines        Branches
=====================  ===========  ==========
``tcm_address``        31 of 31     5 of 5
``tcm_crossbar``       5 of 5       4 of 4
``tcm_dma``            45 of 45     14 of 14
``tcm_grant``          57 of 57     10 of 10
``tcm_hash``           1 of 1       2 of 2
``tcm_lane_address``   4 of 4       8 of 8
``tcm_lane_select``    3 of 3       none
``tcm_load``           40 of 40     19 of 19
``tcm_match``          35 of 35     5 of 5
``tcm_merge``          26 of 26     6 of 6
``tcm_merge_column``   10 of 10     8 of 8
``tcm_part``           13 of 13     2 of 2
``tcm_pass``           51 of 51     5 of 5
``tcm_regfile``        45 of 45     24 of 24
``tcm_register_port``  35 of 35     24 of 24
``tcm_request``        27 of 27     7 of 7
``tcm_reset_sync``     4 of 4       2 of 2
``tcm_scalar``         38 of 38     6 of 6
``tcm_sync``           3 of 3       none
``tcm_top``            4 of 4       none
top, total             477 of 477   151 of 151
partition, total       21 of 21     6 of 6
=====================  ===========  ==========

``tcm_bank`` and ``tcm_scheduler`` have no counter, because they only connect
instances. The check gives the two totals. We tallied the module rows from the
nine coverage files that the check leaves in its ``coverage/line0`` folder,
with the counting rules above, and they add up to the check's totals.

Exclusions
----------

There are none. The two places that one might expect to exclude are both
reached. The test-mode bypass of ``tcm_reset_sync`` (the ``?:`` arm that
passes the reset pin through) is taken in the test-mode part of
``+test=reset_cold``, and the ``default`` item of the register read is taken
by reads of unused addresses in ``+test=registers``. Code for other bank
counts is not elaborated, as said above.

An exclusion goes into the level's sign-off configuration as a
``[[coverage.exclude]]`` row with the module, a part of the line as the check
prints it in ``coverage/uncovered.txt``, and a one-line reason. The check fails
a row that matches nothing, and it also fails a ``coverage_off`` pragma in the
RTL. Code that the bench could reach but does not is a miss to be tested, not
an exclusion.

What each run reaches
---------------------

Every run covers most of the RTL alone, because every run starts with a cold
reset and a DMA preload of the whole memory. The table is taken from the same
coverage files, one run at a time.

=========================  ========  ========
Run alone                  Lines     Branches
=========================  ========  ========
``+test=workload``         86.4%     73.5%
``+test=random +seed=1``   93.5%     88.1%
``+test=random +seed=2``   93.5%     88.1%
``+test=gather``           88.7%     76.8%
``+test=dma``              88.7%     76.8%
``+test=registers``        99.2%     98.7%
``+test=reset_core``       97.7%     96.0%
``+test=reset_rp``         95.2%     90.1%
``+test=reset_cold``       98.5%     98.7%
=========================  ========  ========

Three branches are reached by one run only. The saturation of ERROR_COUNT and
a scalar first error in ERROR_FIRST are reached only by ``+test=registers``,
and the test-mode bypass only by ``+test=reset_cold``. Leaving out any other
single run, the DMA run included, still gives 100%.

To see that the bar is not met trivially, we ran the check once on a copy of
the project whose top design file lists only ``+test=workload``. It failed as
the table predicts::

    FAIL  coverage     1 of 3 items passed, 269 s
            fail lines: 86.373 % (at least 90), 412 of 477 covered; not rtl/tcm_dma.v:105, ...
            fail branches: 73.51 % (at least 90), 111 of 151 covered; not rtl/tcm_dma.v:105 (elsif), ...

Running it
----------

CI runs the check at both levels with the other function checks. By hand::

    signoff run signoff/tcm_top.toml --only coverage
    signoff run signoff/tcm_part.toml --only coverage

With ``-j 3``, on a machine that was also running two placement jobs, the top
took 249 s and the partition 235 s. Of the top's time, Verilator took about
100 s to translate the design and 140 s to compile it, and the nine runs took
8 s side by side (24 s of simulation in all). The partition's check builds the
same bench again, so it costs as much.

The check writes ``coverage/uncovered.txt`` under its output folder, with one
line for each missed line or branch. For the counts of every counter, merge
the nine files and annotate the sources::

    cd build/signoff/tcm_top/coverage/line0
    verilator_coverage --write merged.dat *.dat
    verilator_coverage --annotate annotated --annotate-points merged.dat

What is not measured
--------------------

* Coverage at 6 and 10 banks per partition. The short runs there
  (``make bench-banks``) are built without coverage, so the divided hash of
  ``tcm_hash`` is run but not measured.
* Toggle and expression coverage. The check judged lines and branches only,
  and its build used neither ``--coverage-toggle`` nor ``--coverage-expr``.
* Scan. ``scan_en`` and ``scan_in`` stay at 0 in every run, and the RTL has no
  scan logic to count, because scan flops are put in by the flow.
