Copperhead-TCM testbench
========================

The testbench ``tcm_tb`` (``tb/tcm_tb.sv``) drives ``tcm_top`` at its ports
only and checks every output in every cycle against a transaction-level
reference model (``tb/tcm_model.sv``). Both were written from the interface
document (*Copperhead-TCM interface*) and not from the RTL. The design is
instantiated as ``dut`` with its default parameters, so the bank count comes
from ``TCM_BANKS_PER_PART`` in ``rtl/tcm_defaults.vh``. The bank macro model
is ``tb/fakeram7_256x34.v``.

How it checks
-------------

The bench is built from a monitor, a reference model and three drivers.

The slot driver presents a bundle in every cycle, holds it while ``rq_ready``
is low and presents an empty bundle, with random junk in every field that its
valid bits switch off, when it has nothing queued. In random traffic it
sometimes replaces a bundle that was not taken, because the core may. The DMA
driver offers beats from a queue and holds each one until it is taken. The
register master runs four-phase transfers on ``clk_rp`` and changes its
outputs to junk as soon as it has seen ``rp_ack``.

Inputs change at 10% (slots), 30% (DMA) and, for the register port, 1 ns after
the clock edge, and outputs are sampled at 90% of the cycle. ``dma_ready`` is
also sampled at 20%, before the DMA inputs move, and must not change between
the two samples.

The monitor numbers the ready cycles from each reset and hands the bundle of
every ready cycle to the model, which returns its pass count P by the conflict
rule and records what its loads must return. The model keeps the memory by
physical bank and row, so a hash mode change without a reload is modelled as
the hardware sees it. Where the interface leaves the outcome open, a word
holds a small set of candidate values.

==========================================  ==================================================
Open outcome                                Candidates
==========================================  ==================================================
DMA beat not yet followed by ``dma_idle``   the beat's data and every slot value, for loads
                                            and stores taken meanwhile or still in flight
DMA beat after ``dma_idle``                 the beat's data, or the last store that raced it
store in flight at a core reset             old or new value of each word
beat queued at a cold reset                 old or new value of each word
never written                               anything, parity error unknown
==========================================  ==================================================

A load must return one of the candidates of each word, and a load that
returns a word whose candidates have not changed since it was taken reduces
the set to what it saw. A word with more than 16 open outcomes is no longer
checked, and the count of such words is printed at the end of each run (it is
0 in every run today). Every run preloads the whole vector and scalar memory
by DMA first, so ordinary traffic is checked exactly.

The checks made at the ports are these.

==========================  =========================================================
Check                       Rule
==========================  =========================================================
``rq_ready``                high in exactly the cycles that ``r_{k+1} = r_k + 1``
                            (k up to 3) and ``r_{k+4} = r_{k+3} + P_k`` give, low
                            from the third edge after ``rst_n`` falls, high again in
                            the cycle after the third edge after it rises; in test
                            mode one edge sooner at the latest
load results                ``ld_*_valid`` in ready cycle ``r_{k+10}`` exactly for
                            the slots of bundle k that load, never in a cycle with
                            ``rq_ready`` low or in the first ten ready cycles after
                            a reset; data and ``ld_*_error`` against the model
                            (halfword order for contiguous loads, dropped halves of
                            odd loads ignored), equal data for lanes of one word
``dma_ready``               low while ``rst_n`` has been low for three edges, not
                            moved by the DMA inputs within a cycle
``dma_idle``                low in the cycle after a take, high after a cold reset;
                            high settles every earlier beat in the model, so a lost
                            or late beat shows as a data mismatch
register reads              every value against the model, ERROR_FIRST bank and row
                            where the model can tell the lane
register handshake          ``rp_ack`` rises only with ``rp_req`` high, falls only
                            with it low, low from the fourth ``clk_rp`` edge of a
                            register-port reset, ``rp_rdata`` stable while ``rp_ack``
                            is high, each phase within 40 ``clk_rp`` cycles outside a
                            core reset
==========================  =========================================================

The model also counts ERROR_COUNT from the error bits seen at the ports, so a
count of results that were never delivered is a mismatch.

Runs
----

Every run starts from a cold reset at power-up and ends with ``BENCH PASS`` as
its last line, or stops at the first mismatch with ``BENCH FAIL`` and the
reason. Figures are printed as ``FIGURE name value``.

=======================  ================================================================
Run                      What it shows
=======================  ================================================================
``+test=workload``       4,000 conflict-free bundles after a DMA preload, both slots
                         loading in every cycle (whole rows, aligned and odd addresses),
                         a quarter with a slot 0 store, most with a scalar access.
                         Prints ``vector_accesses_per_kcycle`` and
                         ``load_latency_cycles``. Its activity is the power workload.
``+test=random``         Random bundles of every access kind (contiguous at any
(seeds 1 and 2)          alignment, strides 0, 1, -1, N, R/8, R and random, gathers and
                         scatters), scalar accesses and DMA beats on a hot region, with
                         replays of 16 to 32 passes between conflict-free bundles and
                         back-to-back slot 0 loads and stores of one address. Half of
                         it runs in skewed mode after a reload. At 32 banks it first
                         runs the hand-worked cases of ``tests/cases/conflict_cases.hex``.
``+test=gather``         1,500 bundles of random gathers on both slots. Prints
                         ``gather_conflict_rate`` (bundles with P above 1, in percent) and
                         ``gather_passes_mean``. Then deep conflicts on one bank: 4 to 7
                         and 12 to 15 groups led from slot 1, or from slot 1's lane 16
                         and slot 0, ahead of the other lanes (slot 0's lane 16
                         included), 32 rows read or read and written, and random
                         mixes of up to 24 rows, with stores read back.
``+test=dma``            Beats under slot traffic on the same banks and rows, a store
                         and a beat to one word in either order, stores with stride 0,
                         R/8 and R and with equal offsets, scalar-region beats under
                         scalar traffic, beats waiting while the slots use every bank,
                         and two beats to one word.
``+test=registers``      Every address after reset, writable bits, writes that must do
                         nothing, the hash changed between reloads, parity injection on
                         vector and scalar stores with the error log read back (slot 1,
                         slot 0, scalar and mixed first errors, aligned loads that do
                         not return a bad word, a multi-pass store with a repeated word,
                         DMA under an armed inversion), the count saturating, CONFIG.
``+test=reset_core``     Core resets at random points of random traffic, with a long
                         replay in the first ready cycles after some of them. A core
                         reset in every pass of 16- and 32-pass stores, twice each, then
                         the words read back. Beats waiting under full slot traffic when
                         the reset comes. A skewed reload, an injected error, a core
                         reset during loads of the image, the image read again and the
                         registers read. Then loads of a bad-parity word cut by a core
                         reset 0 to 3 cycles after their take, which must not count.
                         Last, core resets that catch a slot 0 store in its first
                         stages, some behind a long replay, with loads of its words or
                         an empty bundle in the first ready cycle after them.
``+test=reset_rp``       A register-port reset every 2.5 ns through a write and a read
                         of INJECT or CONFIG (40 steps, four in each ``clk_rp`` cycle),
                         and a core reset in each ``clk`` cycle of a write and a read,
                         under background loads. A write cut by a register-port reset
                         must leave the old or the new value, one cut by a core reset
                         must complete.
``+test=reset_cold``     From a random state (traffic, queued beats, skewed mode, an
                         armed inversion, a logged error): a core reset and a register
                         port reset alone at their minimum lengths, both together at the
                         minimum, and staggered pairs in either order. Registers are
                         read back after each, and must be clear after a cold reset.
                         Then a part in test mode (``test_mode`` 1, ``scan_en``
                         0), entered and left under a cold reset: every register, a
                         skewed reload with random traffic and beats, an error logged,
                         a core reset and a register-port reset alone that must keep
                         the registers, and a cold reset that must clear them.
=======================  ================================================================

Running
-------

``make bench`` builds the bench with Verilator and runs every run above at
the product size, which takes about 17 s of simulation after a build of about
seven minutes. ``make bench-banks`` builds it again at 6 and 10 banks per
partition (``+define+TCM_BANKS_PER_PART=N``) and runs short versions of every
run except the second random seed there. The conflict cases and the workload's figures are meant for 32
banks. Both targets come from ``tb/bench.mk`` and put their builds and logs
under ``build/bench``, one log per run. A single run is repeated with::

    build/bench/banks8/tcm_tb +test=random +seed=1

These plusargs help when a run fails.

=====================  ============================================================
Plusarg                Effect
=====================  ============================================================
``+seed=N``            seed of the bench's own random generator (default 1)
``+period_ns=T``       clk period, 0.9434 by default
``+short``             fewer bundles and trials
``+trace``             prints every take, result, beat, reset and register transfer
``+watch=I``           prints every change of the model's word I (bank times 256
                       plus row, scalar words after the vector words)
``+keep_going``        reports up to 20 mismatches before stopping
``+watchdog=N``        cycles before the watchdog fails the run (default 400,000)
=====================  ============================================================

What is not checked
-------------------

* Scan: ``scan_en`` and ``scan_in`` stay at 0 and ``scan_out`` is not looked
  at. ``test_mode`` is 1 only in the last part of ``+test=reset_cold``. The
  integration notes (*Copperhead-TCM integration notes*, Test) say that the
  reset pins then act on the internal resets directly but give no cycle count,
  so we only require ``rq_ready`` to fall and rise sooner than in functional
  operation, and print the edges seen.
* Parity is inverted on both halves of a word, so the masking of a dropped
  halfword in an odd load cannot be seen at the ports. Only the unused lane 16
  of an aligned or non-contiguous load is checked for not raising an error.
* The moment at which an INJECT write takes effect is only used in the form
  the interface guarantees (no vector store in flight), and the hash mode is
  only changed with the slots and DMA quiet.
* ``dma_ready`` after a core reset ends, and how long a beat may wait when
  banks are free, have no stated bound and are not timed.
* Resets shorter than their minimum length, and cold resets whose overlap is
  shorter than four ``clk_rp`` cycles, are not applied.
* Unknown (X) values are not seen, because Verilator simulates two states.
