Copperhead-TCM implementation plan
==================================

Copperhead-TCM is the vector data memory of one VLIW DSP core. Each cycle it
takes a bundle from the core with a 512-bit access from each of the two vector
slots and a 32-bit access from the scalar slot, and it returns load data a fixed
number of cycles later. Vector data sits in 32 word-interleaved banks, eight in
each of four identical hardened partitions (``u_part_nw``, ``u_part_ne``,
``u_part_sw``, ``u_part_se``). Scalar data sits in four banks at the top. Every
bank is a ``fakeram7_256x34`` macro behind the wrapper ``tcm_bank``, holding 32
data bits and one parity bit per halfword.

This document is the specification for the implementation. What the ports and
registers show is specified in the interface document (*Copperhead-TCM
interface*), and the review of this plan is kept in *Copperhead-TCM design
review*.

Sizes and parameters
--------------------

``BANKS_PER_PART`` (B) sets everything else. It is 8 in the product and the
RTL accepts every value from 6 to 10. The value is set once, by the define
``TCM_BANKS_PER_PART`` in ``rtl/tcm_defaults.vh``, because the partition is a
hardened block and is instantiated without a parameter override.

==============  =======================  =====  =====  ======
Name            Meaning                  B = 6  B = 8  B = 10
==============  =======================  =====  =====  ======
N               vector banks, 4 B        24     32     40
R               vector words, 256 N      6,144  8,192  10,240
``WORD_BITS``   word address, clog2 R    13     13     14
``LOCAL_BITS``  bank within a partition  3      3      4
==============  =======================  =====  =====  ======

Word ``w`` of the vector region maps to a bank and a row by the hash mode.
Linear mode uses bank ``w mod N`` and row ``(w div N) mod 256``. Skewed mode
uses the same row and bank ``(w mod N + row) mod N``, so that a stride of N
words is conflict free. Bank ``b`` lies in partition ``b div B`` (0 NW, 1 NE,
2 SW, 3 SE) as its local bank ``b mod B``. Address arithmetic wraps at
``2^WORD_BITS``. When N is not a power of two, a word address ``w`` at or
above R names the same word as ``w - R``, which is what the row taken modulo
256 gives.

Size
----

Cells were counted at the first synthesis (run record *First synthesis and the
bank count*). With clock gates on the enabled register groups, the top comes
to about 72,000 cells and a partition to about 21,000 at B = 8, so about
155,000 in all against the mission's estimate of 113,000 (17,000 at the top
and 24,000 a partition). The top is the part that is off. The ten-stage
pipeline places 17,675 flops there, the six-entry output queue alone holding
6,400 of them, and every ASAP7 scan flop has only an inverted output. B = 6
would come nearer the total but needs a division by 24 in every lane's hash,
which does not fit the AG cycle, so B stays at 8 with 36 macros. These are the
planned sizes from now on.

Pipeline
--------

A bundle is taken in a cycle in which ``rq_ready`` is high and the core
presents it. From then on it travels as a token through ten registers. Every
cycle with ``rq_ready`` high takes one token, so cycles in which the core
presents nothing travel as empty tokens. Load data leaves from the tenth
register, in the tenth cycle with ``rq_ready`` high after the take.

=====  =====  =========  ===================================================================
Cycle  Stage  Level      Work, and the register at the end of the cycle
=====  =====  =========  ===================================================================
1      RQ     top        request registers (``rq_*`` captured)
2      AG     top        lane word addresses, hash to partition, local bank and row
3      MX     top        lane-pair matches, group leaders, duplicate stores
4      RC     top        each lane's pass, the token's pass count
5      GR     top        pass counter, grants, DMA words into idle banks, ``pi_*`` registers
6      PI     partition  input registers at the north edge
7      BK     partition  crossbar, parity generation, bank clocked
8      PO     partition  parity check, per-lane bank select, ``po_*`` registers
9      MG     top        column merges in the strips, final merge, error lane
10     LD     top        halfword rotate, output queue, ``ld_*`` registers
=====  =====  =========  ===================================================================

The RQ, AG, MX and RC registers form the front end. They load only in cycles
with ``rq_ready`` high. A token with more than one pass stays in the RC
register while GR issues its passes, and the front end holds behind it. The
stall is known one cycle ahead, because MX registers whether its token needs a
second pass and GR knows from its counter whether another pass follows. So
``rq_ready`` and the front end's advance are one and the same register, and
the plan's skid entry is not needed: the bundle presented in the first stall
cycle is simply not taken.

Everything after GR runs every cycle and never stalls. A pass that is not its
token's last one only accumulates in MG. LD moves exactly one token to the
output registers for each cycle with ``rq_ready`` high, the queue's head if
there is one and the arriving token otherwise, so a token always leaves in its
tenth ready cycle. A core reset fills the stages behind GR with empty tokens,
which keeps the count right from the first ready cycle after the reset. Between the take and the output there are always nine tokens in flight,
four of them in the front end and one in GR, so at most six tokens can be
between GR and the output when a stall starts. The queue holds six.

Lanes
-----

A lane is one word of a vector access. Each slot has 17 lanes, and lane 16 is
used only by a contiguous load from an odd halfword. The scheduler numbers the
34 slot lanes with slot 1 first (lanes 0 to 16) and slot 0 after it (lanes 17
to 33), which is also the order in which lanes win a bank. The four words of
the DMA head beat are lanes 34 to 37 at the partitions.

* Contiguous: lane ``i`` is word ``a + i``, with ``a`` the halfword address
  shifted right by one. A store ignores the low address bit.
* Strided: lane ``i`` is word ``base + i * stride`` for ``i`` below 16, with
  ``base`` the low ``WORD_BITS`` of the address and a signed stride.
* Indexed (mode 2 and 3): lane ``i`` is word ``base + offset[i]``.

Slot 1 only loads. Slot 0 loads, or stores in whole words, with lane ``i``
storing ``rq_v0_wdata[32 i + 31 : 32 i]``. Store lanes that name the same
word are reduced to the highest lane.

Passes
------

Lanes are grouped by bank, row and kind (read or write). A group's leader is
its first lane in lane order. The pass of a lane is the number of group
leaders on its bank that come before its own group's leader. The token's pass
count P is one more than the highest lane pass, which equals the conflict rule
(one pass, plus one for each extra row wanted from the busiest bank, a read
and a write of one row counting as two).

MX compares every pair of valid lanes and registers, for lane ``i`` and each
earlier lane ``j``, whether ``j`` is a leader on the same bank that comes
before the first lane of ``i``'s group. RC counts these bits for each lane. GR
then grants lane ``i`` when its pass equals the pass counter, unless it is a
store lane with a duplicate above it. The counter returns to 0 after the last
pass.

Since reads on a bank are numbered ahead of writes, loads in a bundle see
memory before that bundle's store. Each bank sees at most one row and one kind
in a pass, and at most one write.

DMA
---

Accepted beats wait in a queue of four entries. Each word of a vector beat
takes its bank and row from the hash mode of the cycle before its grant, so a
beat written across a change of mode can be split. GR grants each waiting word
in any pass in which no slot lane uses its bank, judged from the lanes granted
in that same pass. A scalar-region word ``k`` goes to scalar bank ``k`` when
the scalar access of that pass does not use it.

A granted word is clocked into its bank two cycles later. The queue marks it
written only then, through a two-stage commit pipeline that a core reset
clears. A core reset therefore makes the queue grant again every word whose
commit had not completed, so that no accepted beat is lost. An entry is freed
when its four words are written, and ``dma_idle`` is high when no entry and no
accepted beat is left.

Scalar slot
-----------

The scalar access travels with its token and is issued to the scalar banks in
the token's last GR pass. Its banks are clocked in the BK cycle, so scalar
data meets the token's vector data at the MG register and leaves with it. Its
latency is the same ten cycles. Scalar word ``w`` is bank ``w mod 4``, row
``w div 4``.

Parity and the error log
------------------------

Bank word bit 32 is the even parity of bits 15 to 0 and bit 33 that of bits 31
to 16. Every read checks both, and each partition returns one error bit per
halfword of every lane it served. MG masks the halfwords that the access does
not return (the low half of lane 0 and the high half of lane 16 in an
unaligned load, lane 16 in any other access) and accumulates the rest over the
passes. One cycle after the token completes, MG finds its lowest lane with an
error and gives that lane's partition, local bank and row to the error log.
The search runs on copies of the lane errors and lane fields held in the
band, because it takes about 600 ps and the east column's error registers
are a die's width away from the log. The record follows its token into the
output queue one cycle late, and the log takes each result one cycle after
it leaves the ``ld_*`` registers.

Reset scheme
------------

Both reset pins are synchronized in assertion and release by two-flop
synchronizers (``tcm_reset_sync``). In the core domain the synchronizer output
is ``reset_request``. It lowers the next value of ``rq_ready`` and
``dma_ready`` at once, and one cycle later the register ``core_reset`` starts
the synchronous reset of the pipeline. Neither ready is therefore gated by an
asynchronous signal, and a DMA beat is never taken at the edge at which the
queue's logic goes into reset. The register-port reset is also synchronized
into the core domain, and ``cold_reset`` is high while both are seen asserted.
The partitions get ``rst_n`` from a register at the top, one cycle after
``core_reset``.

Every unit of the top pipeline (RQ, AG, MX, RC, GR, both column merges, the
band's merge, LD, DMA, the scalar slot and the register port's core side)
takes ``core_reset`` from a copy of its own. Each copy loads
``reset_request`` in the same cycle as ``core_reset`` does, so all of them
are equal, and each stands among its unit's registers. With one register
the synchronous reset reached the band through a 250 ps buffer stage from
the reset pin's corner.

The register port's core side raises its acknowledge, and so takes the
register access, only while neither ``core_reset`` nor the synchronized
``rst_rp_n`` is asserted. The clk_rp side's own reset acts two ``clk_rp``
cycles after the pin, so without that rule a request flop left high at power-on
would be served after a cold reset. The protocol models (*Copperhead-TCM
protocol models*) found this case and also set the minimum reset lengths: 8
``clk`` cycles for ``rst_n``, 5 ``clk_rp`` cycles for ``rst_rp_n`` and for both
together. A partition in reset does not clock its banks.

In test mode each reset synchronizer is bypassed, so that the reset pins
control the internal resets during scan capture.

===============================  =======================  ==========
State                            core reset               cold reset
===============================  =======================  ==========
pipeline tokens, output queue    cleared                  cleared
hash mode, parity injection      kept                     cleared
error log                        kept                     cleared
DMA queue and its written marks  kept                     cleared
core side of the register port   kept, see below cleared
bank contents                    kept                     kept
===============================  =======================  ==========

Floorplan
---------

A partition is 1.2:1 at 47% starting utilization. Its synthesized cells, scan
flops counted, take 2,937 um2 and its eight banks 3,000 um2 (8.93 by 42 um
each), so the core is 123.2 by 102.9 um and the die 125.3 by 105.0 um. The
banks stand in mirrored pairs along the south edge with their pin edges (all
pins are on the macro's left edge, M4) facing each other, so that each pair
shares one channel of wiring. Requests enter on the north edge and the lane
set leaves on the west edge.

===============  =====  ======  =======================================
Edge             Pins   Layers  Tracks
===============  =====  ======  =======================================
north, ``pi_*``  1,110  M5      one pin on every second track of 123 um
west, ``po_*``   1,164  M4, M6  both layers across 103 um
===============  =====  ======  =======================================

North pins use M5 only. A copy mirrored about Y cannot keep M3 and M5 pins on
their tracks at once, because the two layers' tracks start at offsets that do
not line up. Along the north edge the 640 store data pins are interleaved
with the 458 lane field pins in proportion, so that neither group gathers at
one end. With the data at the east end, the mirrored east column brought all
four partitions' data pins near the die's centre line, where the top's global
route overflowed. The overflow stayed after the change (``runs/``), so the
data pins were not its whole cause.

The top is 1.3:1 and holds the four partitions in a 2x2 array with 12 um
channels on its south edge. The east column is mirrored about Y, so every lane
set leaves toward the nearer side strip, where a column merge ORs the two
partitions of the column and accumulates their passes in its own registers.
The north band holds the scheduler, the final two-way merge and the output
stages and carries the horizontal routes between them. About
2,500 nets cross the die's vertical centre line: the requests that go to both
columns, the lane sets that meet in the final merge, and one slot's lane
indices. Over the partitions only M7 is free, and it runs vertically, so the
crossings use M4 and M6 in the band (about 36 usable tracks per micron once the
cells' M2 is counted out), which needs about 70 um. A 100 um band left room
for the top's 11,400 um2 of cells and their repair buffers, but only while
the global route could put signals on M8. With signals held to M7 it
overflowed, so the band is 130 um, and the side strips take the rest of the
1.3:1 width (die 460.6 by 354.2 um). The four scalar banks stand
at the ends of the band, where their blockage of M1 to M4 does not cut the
crossings.

GR keeps one copy of the request registers for each partition, each placed in
the band above its partition. The south row's copies drive nets that cross the
north row on M7 and drop to the south partitions' north edges in the
horizontal channel. No cell can stand over a partition, so these nets are left
unbuffered (about 120 um on M7), and the horizontal channel holds no cells.
The first top placements, with one set of request registers and one four-way
merge in the band, buried the partitions under repair buffers (``runs/``). The outline arithmetic is in ``flow/tcm_top/outline.tcl`` and the
global-route check of the band is recorded in ``runs/``.

Clocks, power and scan
----------------------

The clock enters at the southeast corner. Insertion is budgeted at about 250
ps at the top and 300 ps inside a partition, against the 595 ps limit from the
corner pin to any sink, with at most 100 ps of skew across all levels. Above
the leaf level clock nets use M5 and M6 in partitions and M6 and M7 at the top.
The banks' clock pins are hung on the register tree after the tree is built,
so that they are balanced with the flops. Port budgets count from the mean
arrival of the clock at the port registers (*Copperhead-TCM integration
notes*).

At the top we build the upper levels of the tree ourselves
(``flow/tcm_top/clock_trunk.tcl``). A trunk of BUFx24 about every 100 um runs
from the pin buffer up the east strip and along the middle of the band to
its centre. There the root feeds two splits and a branch for the clock
gates. Each split feeds four taps, and each tap takes an eighth of the
ungated registers, cut in slices across the die. Each partition's clock pin
has a driver in the band straight above it, hung on its side's split, so the
south partitions are reached over M7 across the north ones. The trunk, the
splits, the taps and the partition drivers have double width and spacing
on M6 and M7. The tree builder then grows a tree below each tap and each
clock gate. After it, every gate goes back on its branch, and the taps, the
gates and the partitions (pin arrival plus the partition's own latency from
its view) are brought to the latest one's median by delay buffers ahead of
their own buffer (``flow/tcm_top/clock_balance.tcl``).

Across the partition boundary the top's registers keep 60% of the cycle for
requests (``pi_*`` input delay 566 ps at the partition) and 75% for the
returning lane sets (``po_*`` output delay 708 ps). The top also holds each
request for at least 5% of the cycle after the mean clock arrival (``pi_*``
minimum input delay 47 ps), so hold at the partition's input registers is
mended by buffers in the top's band rather than under the partition's north
edge, where about 1,700 of them once stopped the detailed router.

Partitions route on M1 to M6 and bring their supplies out on M6. The top
routes signals on M1 to M7 and clocks on M6 and M7, and carries power on M8
and M9, fed from the SoC grid at fixed points on M9. The global router
closes M7 over a block when M7 is its top layer, so it is given M8 with no
capacity, and the detailed router stops at M7 (``runs/``). Of the 2.5%
static drop allowed per rail, 0.5% is given to a partition and 2.0% to the
top, because the top's grid is fed at points and carries the long runs.
Each bank counts 1.5 mW.

Scan flops (SDFH, which has only an inverted output) replace the plain flops
right after synthesis and are stitched by placement into chains of about 400
flops: eight in each partition, one on ``clk_rp`` and 55 on ``clk`` at the
top. A partition's chains hold at most 400 flops and the top's at most 410.
The error log's copies in the band (476 flops) took the top's ``clk`` flops
past 22,000, and a chain of 409 flops costs less than a new pair of scan
ports. Enabled register groups of 16 flops or more at the top get an ICG
cell from synthesis, and its scan enable is joined to ``scan_en`` so that
shift mode clocks every flop.

Modules
-------

=====================  =================================================
Module                 Contents
=====================  =================================================
``tcm_top``            integration, reset registers, partition instances
``tcm_scheduler``      RQ, AG, MX, RC and GR
``tcm_request``        RQ registers
``tcm_address``        AG: lane addresses and hash
``tcm_lane_address``   one slot's 17 lane word addresses
``tcm_hash``           word address to partition, local bank and row
``tcm_match``          MX
``tcm_pass``           RC
``tcm_grant``          GR, ``rq_ready``, pass counter
``tcm_dma``            DMA input, queue, commit pipeline, ``dma_idle``
``tcm_scalar``         scalar banks, parity, scalar DMA words
``tcm_merge``          MG in the band: final merge, token, error lane
``tcm_merge_column``   MG in a strip: one column's merge and passes
``tcm_load``           LD, with the output queue
``tcm_regfile``        registers and error log
``tcm_register_port``  both sides of the register-port handshake
``tcm_part``           a partition: PI, BK, PO
``tcm_crossbar``       BK: each bank's row, write data and parity
``tcm_lane_select``    PO: parity check and per-lane bank select
``tcm_bank``           wrapper of ``fakeram7_256x34``
``tcm_sync``           two-flop synchronizer wrapper
``tcm_reset_sync``     reset synchronizer wrapper with test bypass
=====================  =================================================
