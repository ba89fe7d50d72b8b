Copperhead-TCM protocol models
==============================

We check two parts of the design in Murphi before their RTL is written. The
message model follows the port-level messages (slot take and load return, the
DMA port, and the register port's four-phase crossing between ``clk`` and
``clk_rp``) through both resets. The pipeline model follows the scheduler and
the stages behind it cycle by cycle, with the tables of MX, RC and GR, the
front end's hold, the output queue and the DMA commit pipeline. Both models
follow the design of *Copperhead-TCM implementation plan* with the decisions
listed at the end of this document.

``make model`` translates each model with rumur (Debian package ``rumur``),
compiles it with ``gcc -O2 -mcx16 -pthread`` and runs it. A model fails on any
error, on a cover point that is never reached, and on a run past five minutes.
Outputs and logs go to ``build/model``. The target is not part of CI.

========================  ===========  ==========  ======
Model                     States       Run time    Memory
========================  ===========  ==========  ======
``model/tcm_messages.m``  4,012,726    42 s        260 MB
``model/tcm_pipeline.m``  2,895,062    15 to 23 s  400 MB
========================  ===========  ==========  ======

Run times are for 15 threads on a machine that was also running other jobs. Most of the message model's
time goes to its liveness check, which rumur runs on one thread.

Message model
-------------

The two clocks advance by interleaved rules, with nine to eleven ``clk`` edges
in one ``clk_rp`` period. Every synchronizer is two flops in the receiving
clock, and its first flop may keep the old value at the first edge after its
source moves, so a crossing takes two or three edges. Each reset pin can be
asserted at any point and released once it has been low for its minimum
number of edges, and both pins are low at power on. The reset path follows
*Copperhead-TCM implementation plan, Reset scheme*: ``reset_request`` lowers
the next ``rq_ready`` and ``dma_ready``, ``core_reset`` follows one cycle
later, the partitions' reset one cycle after that, and ``cold_reset`` is
registered while the core domain sees both pins.

The register port is modelled as designed. The ``clk_rp`` side moves through
IDLE, REQUEST, ACK and DROP, captures the request into hold registers without
reset, and returns to IDLE on its own reset. The core side raises its
acknowledge, does the access and captures the read data when it sees the
request, and lowers it when the request is gone. Only a cold reset clears it.
The handshake synchronizers and the hold registers of both sides have no
reset. The register-port master is reset with the port and restarts with
``rp_req`` low, and it starts a transfer only while ``rp_ack`` is low.

The ports share only the reset logic, so each run loads one of them. The
register run starts the crossing from a random power-on state (port state,
both handshake synchronizers, the acknowledge and the hold registers). The
slot run follows one bundle through the ten stage registers and the output
queue. The DMA run has a queue of two one-word entries with the two-stage
commit pipeline.

==========================================  ======================================================
Check                                       How
==========================================  ======================================================
transfer completes with its own data        ``rp_ack`` only after the core served this transfer,
                                            and ``rp_rdata`` is the value read by that access
no access without a transfer                an access after the first cold reset must serve the
                                            current transfer, or once a transfer that a port
                                            reset abandoned, and never one from before a cold
                                            reset
hold data stable when sampled               neither side samples the other's hold registers at
                                            the first edge after they change
four-phase order                            ``rp_ack`` never falls while ``rp_req`` is high, and
                                            ``rp_req`` never rises while ``rp_ack`` is high
no take while in reset                      no bundle or DMA beat is taken while ``core_reset``
                                            is high, and neither ready is high then
no stale load data                          a bundle taken before a core reset never returns
                                            data, and one taken after it returns in its tenth
                                            ready cycle
no lost DMA beat                            an entry is freed only after its words are in the
                                            banks, a core reset keeps every entry, and
                                            ``dma_idle`` is high only with the queue empty
no deadlock                                 from every state with no further reset, the cold
                                            reset is seen and every port returns to idle
==========================================  ======================================================

The message model leaves out the data path, the replay stalls (the pipeline
model has them), the hash and error-log registers beyond one register bit, and
scan and test mode. Its partitions keep clocking their banks while in reset.
A clock ratio of nine to eleven stands for the specified 100 MHz against
1.06 GHz. The model also passes with five to six and with seven to eight
``clk`` edges a period, because every crossing into the core domain settles
well within one ``clk_rp`` period.

Pipeline model
--------------

The pipeline model has two banks, two rows, two lanes a slot and a DMA beat of
two words, so word ``w`` is in bank ``w mod 2`` and row ``w div 2``. Slot 1
has lanes 0 and 1 and slot 0 lanes 2 and 3. The stages are RQ, AG, MX, RC and
GR at the top, PI, BK and PO as fixed delays, then MG and LD. MX registers
for each lane the earlier group leaders on its bank and the multi-pass bit. RC
counts them into each lane's pass and the token's pass count, and marks store
lanes that have a duplicate above them. GR grants the lanes whose pass equals
its counter, and grants a waiting DMA word into a bank that no lane of the
same pass uses. ``rq_ready`` and the front end's advance are one register,
whose next value is the MX token's single-pass bit when the front end
advances and otherwise whether GR's next pass is the last one. There is no
skid entry.

Three runs load the pipeline in different ways, and the tokens that a run
does not follow in detail carry only a pass count.

* Slot traffic. One real bundle is in flight at a time, with every lane
  pattern of loads and stores and one-bit data. The other tokens are empty. A
  reference memory is updated in take order, and every load compares its bank
  read with the value that the reference held at its take.
* Stall and output timing. Every token gets any pass count from one to four,
  and one token at a time is followed from take to output.
* DMA traffic. Slot passes leave any set of banks busy, beats are offered at
  any time, and a core reset of two cycles can come at any point. The
  partitions may or may not clock their banks while they are in reset.

==========================================  ======================================================
Check                                       How
==========================================  ======================================================
ownership                                   in every pass a bank sees one row and one kind, at
                                            most one write, and no DMA word beside a slot lane
data                                        every load returns the reference value, which holds
                                            the earlier bundles' stores and not its own
                                            bundle's, and duplicate stores leave the highest lane
DMA data                                    an entry is freed only with its words in the banks,
                                            and once ``dma_idle`` is high every accepted word
                                            holds the data of the last beat to it
MG accumulation                             passes of one token arrive back to back, no lane is
                                            served twice, and the last pass completes every lane
order and timing                            load data leaves only in ready cycles, in the tenth
                                            ready cycle after the take, never from a bundle taken
                                            before a core reset
output queue                                no push into a full queue of ``QUEUE_DEPTH`` entries
progress                                    ``rq_ready`` is low for at most three cycles in a
                                            row outside a reset, and with every bank idle a beat
                                            is written and freed within five cycles of its take
==========================================  ======================================================

The pipeline model leaves out the scalar slot, the address modes and the hash
(lanes name words directly), the halfword rotate, parity and the error log,
and the register port. Only one real bundle is in flight at a time, because
two of them gave far more than five minutes. Loads of one bundle against the
stores of the next are still checked, since the next real bundle can be taken
as soon as the earlier one has left MG. The slot run has no reset, so the rule
that a store in flight at a reset leaves each word old or new is not checked.

Findings
--------

Each finding is written as a testbench case.

**Stale register request served after a cold reset.** At power on both pins
are low and the port's request flop holds 1, with the hold registers holding a
write of skewed hash mode. The port's reset synchronizer clears the request
two or three ``clk_rp`` edges later, about 25 ``clk`` cycles. With the
designed rule the core reset ends after ``rst_n``'s 8 cycles, the core side
still sees the request, and it performs the write after the cold reset. The
test deposits 1 in the port's request flop and a CONTROL write in the hold
registers at time 0, holds ``rst_n`` low for 8 cycles and ``rst_rp_n`` for 5
``clk_rp`` cycles, and expects CONTROL to read 0. The fix is that the core
side raises its acknowledge only while neither ``core_reset`` nor the core
domain's view of ``rst_rp_n`` is asserted.

**Register-port reset of four cycles is too short.** With that fix, a
``rst_rp_n`` low for exactly four ``clk_rp`` cycles can still fail. The port's
synchronizer catches the pin one edge late, the port clears its request at
the fourth edge, and the pin rises just after it. The core domain sees the pin
released two ``clk`` edges later but sees the request fall only three edges
later, and serves the stale request once more. The test is the power-on case
above with ``rst_rp_n`` rising just after the fourth ``clk_rp`` edge. Five
cycles pass.

**Core reset of two cycles returns stale load data.** With ``rst_n`` low for two
``clk`` edges, ``core_reset`` can be high for a single cycle. The partitions'
reset follows one cycle later, so the token in BK reaches PO while MG is
already out of reset, and MG takes it. The test takes a load, then holds
``rst_n`` low for two cycles so that ``core_reset`` is high only in the load's
PO cycle (the eighth, counting the take as the first), and expects no
``ld_*_valid`` for it. Three
cycles pass, because MG is then still in reset when PO is cleared.

**Load data one ready cycle early after a reset.** The plan holds a token in
the output queue only when it reaches LD while ``rq_ready`` is low for the
next cycle. A token that passed GR before a stall can reach LD just after the
stall and then leave in its ninth ready cycle. After a core reset the test
takes a load in the first ready cycle, empty bundles in the next four, and in
the sixth a slot 1 load of two rows of one bank (two passes). The first load's
data must appear in the eleventh ready cycle after the reset, and the plan's
rule gives it in the tenth. In steady traffic the queue always holds an older
token, which hides the fault, so it shows only in the first ten ready cycles
after a reset. The fix is that LD counts ready cycles after a core reset,
outputs nothing in the first ten, and then outputs the head of the queue in
every ready cycle. The model checks that a token is always there.

**Output queue depth.** After a core reset, bundles with 3, 1, 5, 6, 7, 2, 6,
1, 1 and 1 passes in consecutive ready cycles fill the output queue to six
tokens. With at most four passes, the most this model's size gives, five
entries are enough. With up to seven passes six are needed, and six always
suffice, since a stall of six cycles already drains every token behind GR
into the queue. The plan's six entries are right.

**Commit pipeline needed when partitions hold their banks in reset.** If a
partition does not clock its banks while in reset, a DMA word granted in the
cycle before ``core_reset`` rises is cleared from PI and never written.
Marking it written at its grant then frees the entry with the word missing,
and so does keeping commit stage 1 through the reset. The test offers a beat
while the slots leave both banks idle, asserts ``rst_n`` so that
``core_reset`` is high in the cycle after the word's GR cycle, and reads the
word back after ``dma_idle`` rises. The designed commit pipeline passes with either
partition behaviour.

Decisions for the specification
-------------------------------

* The core side of the register port raises its acknowledge only while
  neither ``core_reset`` nor the synchronized ``rst_rp_n`` is asserted. It
  still lowers it when the request goes, in a core reset too.
* The minimum length of ``rst_rp_n``, alone or with ``rst_n``, is five
  ``clk_rp`` cycles, not four. The model passes with ``rst_n`` at three
  ``clk`` cycles, so the specified eight keep their margin.
* ``core_reset`` must last at least two cycles, because the partitions' reset
  lags it by one.
* The handshake synchronizers and the hold registers of both sides have no
  reset. A ``clk_rp`` side in IDLE takes a new request only after it sees the
  acknowledge low.
* A load token leaves LD in the tenth ready cycle after its take and not
  earlier. LD outputs nothing in the first ten ready cycles after a core reset
  and then the head of the output queue in every ready cycle.
* After a reset, an empty RC counts as a token in its last pass, so
  ``rq_ready`` rises in the cycle in which ``core_reset`` falls.
* The output queue holds six tokens.
* At a core reset the commit pipeline drops words in stage 1, and a word in
  stage 2 is marked written at that edge. The specification should say
  whether a partition in reset clocks its banks. Both are safe with the
  commit pipeline.
