Copperhead-TCM interface
========================

This document says what the core, the DMA engine and the register master see
at the ports of ``tcm_top``. It is written to verify from: every number and
rule that a testbench needs is here once. The sizes follow ``BANKS_PER_PART``
(B), which is 8 in the product. N = 4 B is the number of vector banks, R = 256
N the number of vector words, and ``WORD_BITS`` is 13 for B up to 8 and 14 for
B of 9 or 10. The implementation plan (*Copperhead-TCM implementation plan*)
explains how the behaviour below is built.

Ports
-----

All ports except the register port are synchronous to the rising edge of
``clk``. The register port is synchronous to ``clk_rp``, which is unrelated to
``clk``.

================  ===  ==================  ========================================================
Port              Dir  Width               Meaning
================  ===  ==================  ========================================================
``clk``           in   1                   core clock, 943.4 ps
``rst_n``         in   1                   core reset, active low
``clk_rp``        in   1                   register-port clock, 10 ns
``rst_rp_n``      in   1                   register-port reset, active low
``rq_ready``      out  1                   the bundle on ``rq_*`` is taken in this cycle
``rq_v0_valid``   in   1                   slot 0 presents an access
``rq_v0_store``   in   1                   slot 0 access is a store
``rq_v0_mode``    in   2                   0 contiguous, 1 strided, 2 and 3 indexed
``rq_v0_addr``    in   ``WORD_BITS`` + 1   halfword address (contiguous) or word base
``rq_v0_stride``  in   ``WORD_BITS``       signed word stride
``rq_v0_offset``  in   16 x ``WORD_BITS``  lane ``i`` word offset at ``[i*WORD_BITS +: WORD_BITS]``
``rq_v0_wdata``   in   512                 store data, lane ``i`` at ``[32 i +: 32]``
``rq_v1_valid``   in   1                   slot 1 presents a load
``rq_v1_mode``    in   2                   as slot 0
``rq_v1_addr``    in   ``WORD_BITS`` + 1   as slot 0
``rq_v1_stride``  in   ``WORD_BITS``       as slot 0
``rq_v1_offset``  in   16 x ``WORD_BITS``  as slot 0
``rq_sc_valid``   in   1                   scalar slot presents an access
``rq_sc_store``   in   1                   scalar access is a store
``rq_sc_addr``    in   10                  scalar word address
``rq_sc_wdata``   in   32                  scalar store data
``ld_v0_valid``   out  1                   slot 0 load data in this cycle
``ld_v0_data``    out  512                 32 halfwords, halfword ``k`` at ``[16 k +: 16]``
``ld_v0_error``   out  1                   a returned halfword failed its parity check
``ld_v1_valid``   out  1                   as slot 0
``ld_v1_data``    out  512                 as slot 0
``ld_v1_error``   out  1                   as slot 0
``ld_sc_valid``   out  1                   scalar load data in this cycle
``ld_sc_data``    out  32                  scalar word
``ld_sc_error``   out  1                   either halfword failed its parity check
``dma_valid``     in   1                   a write beat is offered
``dma_ready``     out  1                   the beat is taken when both are high
``dma_addr``      in   ``WORD_BITS`` - 1   beat address
``dma_data``      in   128                 word ``k`` of the beat at ``[32 k +: 32]``
``dma_idle``      out  1                   every accepted beat is in the banks
``rp_req``        in   1                   register request, four-phase
``rp_write``      in   1                   write when set
``rp_addr``       in   4                   register address
``rp_wdata``      in   32                  write data
``rp_ack``        out  1                   register acknowledge
``rp_rdata``      out  32                  read data, valid while ``rp_ack`` is high
``scan_en``       in   1                   scan shift enable
``test_mode``     in   1                   test mode
``scan_in``       in   88                  scan chain inputs
``scan_out``      out  88                  scan chain outputs
================  ===  ==================  ========================================================

In functional operation ``scan_en``, ``test_mode`` and ``scan_in`` are held at
0. ``scan_out`` has no function then.

Bundles
-------

The core presents a bundle in every cycle, made of the three slot requests
with their valid bits. The bundle is taken at the rising edge that ends a
cycle in which ``rq_ready`` is high. A cycle with ``rq_ready`` high is a
*ready cycle*. A bundle presented in a cycle with ``rq_ready`` low is not
taken, and the core holds it, or another one, until a ready cycle.

Each ready cycle takes one bundle, also when no valid bit is set. Such an
empty bundle has no effect on memory and returns nothing, but it counts in
the latency below.

Vector accesses
~~~~~~~~~~~~~~~

A vector access is made of lanes, each one word. The word address of each
lane is computed modulo ``2^WORD_BITS``.

* Contiguous (mode 0): with ``a = addr >> 1``, lanes 0 to 15 are words ``a``
  to ``a + 15``. A load from an odd halfword address also uses lane 16, word
  ``a + 16``. A store ignores ``addr[0]`` and always writes the 16 words from
  ``a``.
* Strided (mode 1): lane ``i`` (0 to 15) is word ``base + i * stride``, with
  ``base`` the low ``WORD_BITS`` bits of ``addr`` and ``stride`` signed.
* Indexed (modes 2 and 3): lane ``i`` is word ``base + offset[i]``.

A word address ``w`` at or above R (possible when N is not a power of two)
names word ``w - R``.

Slot 1 only loads, and ``rq_v1_store`` does not exist. Slot 0 loads, or
stores whole words when ``rq_v0_store`` is set, lane ``i`` storing
``rq_v0_wdata[32 i +: 32]``. When several store lanes of one access name the
same word (a stride of 0, a stride whose multiples wrap onto one word such as
1,024 at 32 banks, or equal offsets), the highest lane's data is written.

Load data
~~~~~~~~~

For a contiguous load, ``ld_*_data`` holds the 32 halfwords from the halfword
address upwards. For a strided or indexed load, lane ``i`` is at
``[32 i +: 32]``. ``ld_*_error`` is set when any halfword that the load
returns failed its parity check. Halfwords that an unaligned load reads but
does not return never set it.

The conflict rule and ``rq_ready``
----------------------------------

Each bank serves one row a cycle, for either reading or writing. A bundle
needs P passes, where P is the number of distinct (row, kind) pairs wanted
from its busiest bank, counting the lanes of both vector slots, with kind
read or write, after store lanes to one word are reduced to one. Lanes that
read one word share it. A bundle with no vector lane needs one pass. The
scalar slot and DMA never add passes.

Number the ready cycles ``r_1, r_2, ...`` from the first one after a reset,
and let bundle ``k`` be the one taken in ``r_k``, with ``P_k`` passes. Then

* ``r_{k+1} = r_k + 1`` for ``k`` from 1 to 3, and
* ``r_{k+4} = r_{k+3} + P_k`` for every ``k``.

In words: ``rq_ready`` is low for exactly ``P_k - 1`` cycles for each bundle,
starting right after the third ready cycle that follows the bundle's own.
During a reset, and in the cycle before it takes effect, ``rq_ready`` is low
as the reset section says.

The load data of bundle ``k`` leaves with ``ld_*_valid`` set in ready cycle
``r_{k+10}``, that is, in the tenth ready cycle after the take. This holds for
all three slots. No ``ld_*_valid`` is ever high in a cycle with ``rq_ready``
low. A store returns nothing.

So a stream of conflict-free bundles moves two vector accesses a cycle (2,000
per thousand cycles) with a load latency of 10 cycles.

Ordering rules
--------------

Every bundle sees the stores of all bundles taken before it. Within a bundle
the loads see memory as it was before that bundle's store.

==========================================  ===================================================
Requests that meet on one word or resource  Outcome
==========================================  ===================================================
two load lanes of one bundle                both return the same data (one read)
two store lanes of one access               the higher lane's data is written
slot 1 load and slot 0 store, one bundle    the load returns the value before the store
slot 0 load then store, successive bundles  the load returns the old value
store then load, successive bundles         the load returns the stored value
DMA word and a slot load or store           order is free until ``dma_idle`` has been seen high
                                            after the beat was taken; after that the beat is
                                            older than every bundle taken later. A store taken
                                            before the beat may still land after ``dma_idle``
                                            rises.
two DMA beats to one word                   the later beat's data remains
scalar store then scalar load               the load returns the stored value
scalar slot and DMA, scalar region          as DMA and a vector slot
hash mode write and traffic                 see the register section
register transfer and a reset               see the reset section
==========================================  ===================================================

Bank conflicts never change data, only the number of passes.

Scalar slot
-----------

The scalar slot reads or writes one 32-bit word of its own 1,024-word region
in every bundle where ``rq_sc_valid`` is set. It never conflicts. Its load
data leaves in the same ready cycle as the bundle's vector data.

DMA port
--------

A beat is taken at a rising edge where ``dma_valid`` and ``dma_ready`` are
both high. A beat that is not taken may be withdrawn or changed.
``dma_ready`` depends on nothing the DMA engine does in the same cycle.

=========================  ======================================================
``dma_addr``               Words written
=========================  ======================================================
top bit 0 (vector region)  vector words ``4 a + k`` for ``k`` 0 to 3, where ``a``
                           is the lower ``WORD_BITS - 2`` bits
top bit 1 (scalar region)  scalar words ``4 a + k``, where ``a`` is bits 7 to 0
=========================  ======================================================

Beats are written in the order they were taken, each word in a cycle in which
no slot uses its bank, so DMA waits while the slots keep every bank busy.
``dma_idle`` is high when every accepted beat has been written, and falls in
the cycle after a beat is taken. Each word of a vector beat takes the hash
mode in force when it is written, so a beat written across a change of mode
can be split.

Register port
-------------

A transfer is a four-phase handshake on ``clk_rp``. The master raises
``rp_req`` with ``rp_write``, ``rp_addr`` and ``rp_wdata`` stable. The block
raises ``rp_ack``, with ``rp_rdata`` valid for a read. The master then lowers
``rp_req``, and the block lowers ``rp_ack``. The master keeps its outputs
stable from raising ``rp_req`` until it sees ``rp_ack``, and starts the next
transfer only after ``rp_ack`` is low. ``rp_ack`` rises within five
``clk_rp`` cycles after ``rp_req`` rises, and falls within five after it
falls. A core reset holds the rise until the reset ends.

=======  ===========  =============  ======================================================
Address  Register     Access         Fields
=======  ===========  =============  ======================================================
0x0      CONTROL      rw             [0] hash mode, 0 linear, 1 skewed
0x1      INJECT       rw             [0] invert the parity of the next vector store bundle,
                                     [1] of the next scalar store; each clears when used
0x2      ERROR_COUNT  r              [15:0] load results delivered with a parity error,
                                     saturating; any write clears it and ERROR_FIRST
0x3      ERROR_FIRST  r              [31] valid, [30] scalar, [13:8] bank, [7:0] row,
                                     writes ignored
0x4      CONFIG       r              [3:0] ``BANKS_PER_PART``, writes ignored
others                r              read 0, writes ignored
=======  ===========  =============  ======================================================

Unused bits read 0. All registers are 0 after a cold reset, except CONFIG.

The hash mode of CONTROL applies from one bundle on, taken after ``rp_req``
rises for the write, to every later one, and so to every bundle taken after
``rp_ack`` rises. Data already in the banks is not moved, so software changes
the hash only before it reloads the memory.

INJECT arms an inversion. The next vector store bundle that passes address
generation after the write is accepted inverts both parity bits of every word
it writes, and the bit then clears. A vector store taken after ``rp_ack``
rises, with no other vector store in flight, is that bundle. The scalar bit
acts the same way on the next scalar store. DMA words never get an inverted
parity.

Parity and the error log
------------------------

Each bank word stores an even parity bit for each halfword. Reads check both.
An error on a returned halfword sets ``ld_*_error`` with the data.

ERROR_COUNT counts load results with ``ld_*_error`` set, one for each slot of
each bundle. ERROR_FIRST records the first such result. Within one bundle the
vector lanes are searched in the order slot 1 lanes 0 to 16, then slot 0 lanes
0 to 16, and the lowest lane with a returned halfword in error gives the bank
(``0`` to ``N - 1``) and row. Only when no vector lane has one does a scalar
error give its bank (0 to 3) and row with bit 30 set.

The log takes a result two ``clk`` edges after the result leaves the ports,
that is, a result on ``ld_*`` in cycle ``t`` is in both registers from cycle
``t + 2``. A clear of ERROR_COUNT that the core side takes at the same edge
wins, and the result is in neither register.

Word mapping
------------

Vector word ``w`` lies in row ``(w div N) mod 256``. In linear mode its bank is
``w mod N``. In skewed mode it is ``(w mod N + row) mod N``. Scalar word ``w``
lies in bank ``w mod 4``, row ``w div 4``. The mapping is visible only through
conflicts and the error log.

Resets
------

Both reset pins are asynchronous. The block synchronizes each of them in
assertion and release, so a reset acts a few cycles after the pin changes.

===============================  ================  ==================================================
Reset                            Minimum length    Effect
===============================  ================  ==================================================
``rst_n`` alone                  8 ``clk`` cycles  core reset: the pipeline empties, registers and
                                                   DMA queue are kept
``rst_rp_n`` alone               5 ``clk_rp``      register-port reset: the port returns to idle
                                 cycles
both low together                5 ``clk_rp``      cold reset: everything above, and the registers
                                 cycles            and the DMA queue are cleared
===============================  ================  ==================================================

Resets that each meet their own minimum and are low together for a ``clk``
cycle or more make a cold reset. Resets two ``clk`` cycles or more apart act
alone.

The clocks run during every reset. Bank contents are kept by every reset.

Core reset
~~~~~~~~~~

After ``rst_n`` falls, ``rq_ready`` and ``dma_ready`` are low from the third
rising edge of ``clk``. A bundle or beat taken before that is in flight. From
the next edge the pipeline is in reset, and no ``ld_*_valid`` is high until
new bundles return. After ``rst_n`` rises, ``rq_ready`` is high again from the
third rising edge, and ``dma_ready`` does not rise before then. A bundle
presented in that first ready cycle is taken normally and returns its data in
the tenth ready cycle.

A store in flight when the reset acts may be partly written: each of its words
then holds either its old or its new value. A load whose tenth ready cycle
comes before ``rq_ready`` falls returns its data, and later loads return
nothing. Every DMA beat accepted before the reset and not yet written when it
acts stays queued and is written after the reset ends, so ``dma_idle`` keeps
its meaning. The hash mode, INJECT and the error log are kept.

A register transfer that the core side has already acknowledged completes
with its data. One that it has not waits, without ``rp_ack``, until the reset
ends, and then completes. The core side takes no access while either reset
pin is seen asserted.

Register-port reset
~~~~~~~~~~~~~~~~~~~

A register-port reset alone abandons the transfer in progress and lowers
``rp_ack``, which is low from the third rising edge of ``clk_rp`` after
``rst_rp_n`` falls. A write in progress then takes effect or not, with its own
data in either case. The master restarts with ``rp_req`` low. Once the reset
ends, the port takes a new transfer as soon as the core side has finished the
old one.

Cold reset
~~~~~~~~~~

Both resets low together, as the reset table gives, clear the registers, the
error log and the DMA queue, and ``dma_idle`` is high afterwards. Bank
contents are then undefined only in the sense that they are whatever the
banks held; parity of words that were never written is undefined.

Partition ports
---------------

The partition ``tcm_part`` is placed four times and connected only to the top.
Its ports are listed for the integrator's reference.

====================  ===  ===================  =========================================
Port                  Dir  Width                Meaning
====================  ===  ===================  =========================================
``clk``               in   1                    core clock
``rst_n``             in   1                    synchronous reset from a top register
``pi_grant``          in   38                   lane served here in this pass
``pi_bank``           in   38 x ``LOCAL_BITS``  local bank of each lane
``pi_row``            in   38 x 8               row of each lane
``pi_store``          in   1                    slot 0 lanes write in this pass
``pi_wdata``          in   16 x 32              slot 0 store data
``pi_dma_wdata``      in   4 x 32               DMA beat data
``pi_parity_invert``  in   1                    invert parity of slot 0 writes
``po_data``           out  34 x 32              read lane data, zero when not served here
``po_error``          out  34 x 2               parity error per halfword
``scan_en``           in   1                    scan shift enable
``test_mode``         in   1                    test mode
``scan_in``           in   8                    scan chain inputs
``scan_out``          out  8                    scan chain outputs
====================  ===  ===================  =========================================

Lanes 0 to 16 are slot 1, 17 to 33 slot 0, and 34 to 37 the four DMA words.
