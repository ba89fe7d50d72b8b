Own checks
==========

The ``signoff`` command covers most of sign-off, but two things it does not
look at are checked by our own scripts. One is a four-state simulation of the
RTL, which shows that every control output is known after a cold reset. The
other is a scan shift simulation of a level's netlist, which pushes a pattern
through every chain. Both run outside CI and write their work files under
``build/checks/``. The reset check takes about half a minute, and the scan
check about a minute on the partition and eight and a half at the top. A
missing tool, file or result makes either one fail.

Control outputs after reset
---------------------------

``scripts/reset_x_check.sh`` compiles ``tb/reset_x_tb.v``, all of ``rtl/*.v``
and the bank model ``tb/fakeram7_256x34.v`` with Icarus Verilog and runs the
simulation with ``vvp``. Icarus starts every flop at X, and the bench does
nothing to change that. It runs ``clk`` at 943.4 ps and ``clk_rp`` at 10 ns,
holds ``rst_n`` and ``rst_rp_n`` low together for 51 ns, which is the cold
reset's minimum of 5 ``clk_rp`` cycles and 1 ns more (*Copperhead-TCM
interface*, section Resets), and then releases both. Throughout, ``scan_en``
and ``test_mode`` are 0 and every request input is idle, with its valid bit
low and its data at 0.

From the release on, the bench samples the control outputs in the middle of
each of 100 ``clk`` cycles (about 9 ``clk_rp`` cycles). These are the
handshake and status outputs of the port table: ``rq_ready``,
``ld_v0_valid``, ``ld_v0_error``, ``ld_v1_valid``, ``ld_v1_error``,
``ld_sc_valid``, ``ld_sc_error``, ``dma_ready``, ``dma_idle`` and ``rp_ack``.
An X or Z in any sample fails that output. The data outputs (``ld_*_data``
and ``rp_rdata``) and ``scan_out`` may be unknown and are not sampled. The
bench also counts the control outputs that are unknown 100 ps into the run,
before the reset can act, and fails if there are none, since the check would
then prove nothing.

The script prints one line per output and ends with ``reset_x_check: PASS``
or ``FAIL``. It exits with 1 when the compile fails, when ``iverilog``,
``vvp`` or ``timeout`` is missing, when the simulation stops before its
report or runs past 600 s, or when any output was unknown.

Running it
~~~~~~~~~~

::

    scripts/reset_x_check.sh
    scripts/reset_x_check.sh --rtl DIRECTORY

``--rtl`` (or the variable ``RESET_X_RTL``) points the check at another copy of
the RTL, and ``RESET_X_OUT`` moves the work directory away from
``build/checks/reset_x``.

Bad input
~~~~~~~~~

We copied the RTL and removed the reset of ``ack_hold``, the register behind
``rp_ack``, so that the register-port handshake keeps its power-on state::

    mkdir -p build/checks/reset_x_bad
    cp -r rtl build/checks/reset_x_bad/rtl
    sed -i '0,/ack_hold <= 1.b0;/{/ack_hold <= 1.b0;/d}' \
        build/checks/reset_x_bad/rtl/tcm_register_port.v
    RESET_X_OUT=build/checks/reset_x_bad/out \
        scripts/reset_x_check.sh --rtl build/checks/reset_x_bad/rtl

The check failed on ``rp_ack`` and exited with 1::

    rp_ack            100      100        51.9 ns     x  FAIL
    RESET X FAIL: 1 failures
    reset_x_check: FAIL: a control output is unknown after reset

The check only finds a register that keeps its own value, such as a state
machine or a counter. A register that is computed again in every cycle from
registers that do reset comes out known. For example, with the core reset
taken out of GR's ``hold_next``, the check still passed, because ``hold`` is
recomputed from the RC stage's valid bits, which reset to 0.

Result
~~~~~~

``scripts/reset_x_check.sh`` on the RTL of this checkout (Icarus Verilog 13.0)
passed, last on the RTL with the twelve reset copies (record *Route ECO with
repair, and the top's first tree in the flow*). All ten control outputs were unknown before the reset and known in
all 100 samples after it.

==============  =====================  ==============
Output          Unknown after release  Value at end
==============  =====================  ==============
``rq_ready``    0 of 100               1
``ld_*_valid``  0 of 100 each          0
``ld_*_error``  0 of 100 each          0
``dma_ready``   0 of 100               1
``dma_idle``    0 of 100               1
``rp_ack``      0 of 100               0
==============  =====================  ==============

Icarus compiled the RTL with ``-g2005`` without a single message, so no
construct had to be worked around.

Scan shift
----------

``scripts/scan_shift.sh`` simulates shift mode on the netlist of a placed or
later database. It runs four steps.

1. OpenROAD reads the database and writes its Verilog netlist
   (``scripts/scan_netlist.tcl``). Taps, fillers and decaps are left out,
   because they have no function. The same script traces each chain back from
   ``scan_out[k]`` through the QN and SI pins of the SDFH flops and through
   any buffers and inverters on the links, until it reaches a scan input. It
   records the chain's length and the number of inverting stages, and calls
   the chain broken if it meets any other cell, an open pin or the wrong scan
   input.
2. ``scripts/liberty_models.tcl`` writes a zero-delay Verilog model of every
   standard cell the netlist uses, from the ``function``, ``ff`` and ``latch``
   groups of the platform's SS Liberty files. The platform ships Verilog
   models for its RVT cells only, while our netlists mix LVT, RVT and SLVT
   cells, so we generate our own. The ICG's ``statetable`` is not read.
   Instead, the generator writes a fixed model of it, a latch that is open
   while CLK is low and gates CLK with ENA or SE. Any other construct stops
   the generator with an error. The models are generated under ``build/``
   and are not kept in the repository.
3. Icarus compiles ``tb/scan_shift_tb.v`` with the netlist, the cell models
   and the bank model ``tb/fakeram7_256x34.v``. At the top, the partition
   macro is simulated from the partition's own netlist.
4. The bench holds ``scan_en`` and ``test_mode`` at 1, runs the clock at 10
   ns (at the top ``clk_rp`` gets the same edges) and shifts 800 cycles of a
   pseudo-random pattern into every chain at once. For each chain it then
   looks for the delay, from 1 to 700 cycles, at which the output repeats the
   input in one polarity over every later sample. An unknown sample never
   matches.

A chain passes when its trace is whole and starts at its own scan input, the
simulated delay equals the traced length, the output is inverted exactly when
the number of inversions is odd, and the length is within the level's limit,
400 flops in a partition and 410 at the top (*Copperhead-TCM implementation
plan*, section Clocks, power and scan). The
script reads that limit from ``TCM_SCAN_LENGTH`` in the level's flow settings.
Each SDFH stage inverts, so a chain of even length comes out true.

Running it
~~~~~~~~~~

::

    scripts/scan_shift.sh tcm_part PART_DB
    scripts/scan_shift.sh tcm_top TOP_DB PART_DB

The top needs the partition's database as well. That should be the database
that the top's partition abstract was taken from. ``SCAN_SHIFT_OUT`` moves the
work directory away from ``build/checks/scan_shift/LEVEL``, where
``part/chains.txt`` (and ``top/chains.txt``) also name the first and last flop
of each chain. The script exits with 1 on any failing chain and on a missing
database, tool or Liberty file, a macro without a model, a cell without a
Liberty view, a compile error, or a simulation that stops early or runs past
an hour.

Bad input
~~~~~~~~~

``tests/cases/scan_chain_break.tcl`` writes a copy of a database in which the
SI pin of the 100th flop of chain 3 is moved onto the QN of the first flop of
chain 5::

    mkdir -p build/checks/scan_shift_bad
    BREAK_DB=build/flow/tcm_part/results/asap7/tcm_part/base/3_place.odb \
        BREAK_OUT=build/checks/scan_shift_bad/3_place_broken.odb \
        openroad -no_init -exit tests/cases/scan_chain_break.tcl
    SCAN_SHIFT_OUT=build/checks/scan_shift_bad/run scripts/scan_shift.sh \
        tcm_part build/checks/scan_shift_bad/3_place_broken.odb

It moved the SI of the flop of ``u_lane_select.po_data[150]`` onto the output
of the flop of ``wdata_r[38]``. Chain 3 failed both in the trace and in the
simulation, every other chain passed, and the script exited with 1::

    3            -           -      -         -  FAIL (trace broken: starts at scan_in[5], input never seen at the output, 0 unknown samples at the end)
    7 of 8 chains pass, longest 316 flops, limit 400
    scan_shift: FAIL: tcm_part has failing chains

A second copy made with ``BREAK_OPEN=1``, which leaves that SI pin open,
failed the same chain with ``an open input on the way back`` and 100 unknown
samples in the last 100.

Result
~~~~~~

We ran the check on the placed partition, on the partition after clock tree
synthesis, and on the top after global placement and stitching, with the
partition's placed database as the model of its four macros::

    scripts/scan_shift.sh tcm_part build/flow/tcm_part/results/asap7/tcm_part/base/3_place.odb
    scripts/scan_shift.sh tcm_part build/flow/tcm_part/results/asap7/tcm_part/base/4_cts.odb
    scripts/scan_shift.sh tcm_top build/flow/tcm_top/results/asap7/tcm_top/base/3_3_place_gp.odb \
        build/flow/tcm_part/results/asap7/tcm_part/base/3_place.odb

All three passed. The partition runs took about a minute each, of which the
simulation took 46 to 52 s. The top took 8.5 minutes, 336 s of it in the
simulation. The routed partition of *Routed partition, its first sign-off and
the top's placement repair* passed as well (``6_final.odb``, 8 of 8 chains,
longest 316 flops). So did the top's first route, with its partition's
routed database (``6_final.odb`` of both levels, 88 of 88 chains, longest
410 flops, about 6 minutes, *Crossing registers at the strip tops, and the
top's first sign-off*).

=====  ===================  ======  ==========  ======================  ======
Level  Chains               Length  Inversions  Simulated delay         Result
=====  ===================  ======  ==========  ======================  ======
part   0 to 6               316     316         316, output true        PASS
part   7                    314     314         314, output true        PASS
top    0 to 31, the others  316     316         316, output true        PASS
top    7, 15, 23, 31        314     314         314, output true        PASS
top    32                   31      31          31, output inverted     PASS
top    33 to 86             400     400         400, output true        PASS
top    87                   359     359         359, output inverted    PASS
=====  ===================  ======  ==========  ======================  ======

The top's chains 0 to 31 run from its scan input pins through the partitions'
chains, so the partition's chain 7 appears at the top as chains 7, 15, 23 and
31. Chain 32 is the one on ``clk_rp``. The 2,526 scan flops of the partition fill its eight chains as the flow's
stitching report (``scan_chains.txt``) lists them, with the same first and
last flop in each chain. Buffers sit on 12 of the chain links in
``3_place.odb`` and on 402 links (488 buffers) in ``4_cts.odb``, which also
has the clock tree. At the top, 11,278 of the 21,990 scan flops are clocked
through the 13 ICG cells. The trace followed the buffers, and the zero-delay
simulation shifted through the clock tree, the buffers and the clock gates
without a race.

The top's ``clk`` chains were cut at 400 flops, the limit then. The 55
chains had room for 22,000 flops and held 21,959. The error log's copies
later added 476 flops and the stitching stopped (FLW-0943, chains of 409
needed), so the top's limit is now 410. The table above is from the run
before that change.

What was not run
~~~~~~~~~~~~~~~~

The partition was not checked after routing, because ``5_route.odb`` and
``6_final.odb`` did not exist yet, and it has no clock gates. The top was
checked only on ``3_3_place_gp.odb``, the database that the stitching writes,
before detailed placement, clock tree synthesis and routing. The check should
be run again on the partition's ``6_final.odb``, and on the top's final
database with the partition database that the top's abstract came from.

Flat timing and combined IR drop
--------------------------------

``scripts/flat_timing.sh`` reads the top's and the partition's final
netlists into ``sta``, with each partition copy's cells and the partition's
SPEF under its instance path, and reports setup at SS and hold at SS and FF
for the partitions' endpoints, the top's and both together. It also reads
``report_clock_latency`` for ``clk`` at each corner, which gives the latest
arrival at any sink, partition flops and banks included, against the 595 ps
insertion limit, and the spread from the earliest sink against the 100 ps
skew limit. The earliest arrival carries the early derate and the latest the
late one, so the spread includes the grade's derates.
``scripts/combined_ir.py`` adds the partition's worst static drop on each
rail to the drop of the top's grid at each partition copy's pins, from the
``ir`` folders of the two levels' sign-off runs, against 2.5% of the supply
of the corner that the runs used. Both levels run power and IR at SS, so
that supply is 0.63 V. The script takes it from each run's ``report.json``,
whose drop figures come in mV and as a share of the supply, and fails when
the two runs differ.

The first flat run on the routed top (old RTL, before review D14's change)
crashed ``sta`` with a segmentation fault in a loop that read every sink's
arrival property, after the slack reports were written. That property also
mixed the two corners, so the loop was replaced by the latency report, whose
block must parse or the script fails. The second run took 7 minutes and
6.6 GB on the top's first route with the partition of the fourth sign-off
(``runs/15_crossing_registers_and_first_top_signoff.rst``)::

    flat_timing: 4 partition copies, 39984 partition and 72225 top endpoints
    setup  slow  partitions -417.267456 ps, top -132.781342 ps, flat -417.267456 ps
    hold   slow  partitions -41.978310 ps, top -127.290207 ps, flat -127.290207 ps
    hold   fast  partitions -45.417309 ps, top -92.813118 ps, flat -92.813118 ps
    insertion slow 569.9 ps at u_part_ne/bank_r[0]$_DFF_P_/CLK (at most 595.0)
    skew slow 260.0 ps, earliest 309.8 ps at u_load.queue[2677]$_DFFE_PP_/CLK (at most 100.0)
    insertion fast 350.9 ps at u_part_sw/g_bank[6].u_bank.u_ram/clk (at most 595.0)
    skew fast 163.5 ps, earliest 187.4 ps at u_load.queue[2677]$_DFFE_PP_/CLK (at most 100.0)
    flat_timing: FAIL

Each was seen to fail on a bad input. ``flat_timing.sh`` given the
partition's results as the top's stops with ``Error: 1398 tcm_top is not a
verilog module`` and prints ``flat_timing: FAIL``. The latency block's parser,
given a report whose skew line was renamed, printed that it could not be
read (a ``tclsh`` run of the same expressions). ``combined_ir.py`` given the
partition's run folder in place of the top's prints ``combined_ir: FAIL:
the top's VDD report has no pins of u_part_nw, u_part_ne, u_part_sw,
u_part_se``. Given a top run whose ``report.json`` has no drop figures, it
prints ``has no ir_drop_mv and ir_drop_pct figures``, and given one whose
figures put it at 0.7 V beside the partition's SS run, ``the runs are at
different supplies, 0.63 V and 0.7 V``. Both fail. The first version of the flat script ran in ``openroad``, which
cannot read a netlist without the cells' LEF (ORD-2010), so it now runs in
``sta``.
