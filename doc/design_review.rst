Copperhead-TCM design review
============================

The architecture plan was reviewed before design work started, by readers who
had no part in it and worked concrete cases through it. A second review of the
plan and requirements followed. This table keeps each finding that holds for
the design as built, with its failing case, the change and what covers it.
Findings are grouped as ordinary operation (O), limits, errors and mode changes
(L), budgets (B), and those of the second review (R). Entries marked D were
found while writing this implementation.

Testbench runs are named by their plusargs (see *Copperhead-TCM testbench*),
model runs by their file (see *Copperhead-TCM protocol models*), and flow runs
by their record under ``runs/``.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A slot 1 load with a stride of 32 words in linear mode needs 16 passes.
       With a registered ``rq_ready`` and the conflict seen only in the
       scheduler, the bundles taken behind it came back 24 cycles after the
       take, and bundles already past the scheduler returned while the core
       was stalled.
     - serious
     - The core holds while ``rq_ready`` is low, which is exactly the extra
       passes. Data leaves only in ready cycles, in the tenth one after the
       take, and tokens past GR wait in a six-entry output queue.
     - ``+test=random`` (seeds 1 and 2, long replays), ``tcm_pipeline.m``
   * - O2
     - DMA words matched in MX against an already granted beat let the next
       beat and a slot load take one bank with two rows in one cycle.
     - serious
     - GR grants a DMA word only into a bank that no slot lane uses in the same
       pass, judged from that pass's own grants.
     - ``+test=dma``, ``tcm_pipeline.m``
   * - O3
     - A DMA word and a slot store to one row were both granted, and the
       crossbar would have ORed their data. A store with stride 0 or R put
       repeated words in one pass.
     - serious
     - A write never shares its bank's pass, DMA words use idle banks only,
       and duplicate store words are reduced to the highest lane in every mode.
     - ``+test=dma`` (stride 0 and 1,024 stores, DMA and stores to one word)
   * - O4
     - Slot 0 lanes read in one bundle and write in the next, but ``pi_``
       carried no kind, and parity injection had no route to the partitions.
     - serious
     - ``pi_store`` marks slot 0 writes in a pass and ``pi_parity_invert``
       reaches the parity generators.
     - ``+test=random`` (back-to-back slot 0 loads and stores), ``+test=registers``
   * - O5
     - An unaligned load flagged errors on halfwords it drops.
     - minor
     - Partitions return an error bit per halfword, and MG masks the dropped
       halves.
     - not covered at the ports: injection inverts both halfwords of a word,
       so a dropped half in error cannot be made on its own. Open.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - After a reload in skewed mode, a core reset put the hash back to linear,
       so almost every load read the wrong word with good parity, and the
       error log was lost.
     - serious
     - Hash mode, injection, error log and DMA queue are cleared only by a
       cold reset.
     - ``+test=reset_core`` (skewed reload, core reset, whole image read,
       error log read)
   * - L2
     - A core reset dropped queued DMA beats while ``dma_idle`` went high, and
       a beat could be taken at the edge at which the reset acted.
     - serious
     - Accepted beats stay queued through a core reset. ``dma_ready`` is a
       register lowered one cycle before the synchronous reset starts.
     - ``+test=reset_core``, ``tcm_messages.m``
   * - L3
     - A reset on one side of the register crossing let ``rp_ack`` rise with
       read data that had just been reset, or wrote cleared or mixed data.
     - serious
     - Hold registers on both sides have no reset, the core side's
       acknowledge clears only through the handshake or a cold reset, and an
       acknowledged transfer completes with its data.
     - ``+test=reset_rp``, ``tcm_messages.m``
   * - L4
     - The hash and address wrap named missing banks at 24 banks and aliased
       rows at 40.
     - serious
     - The hash is defined for N banks, every width follows
       ``BANKS_PER_PART``, and a word at or above R names the word R lower.
     - ``make bench-banks`` (B = 6 and 10), synthesis at 6, 8 and 10
   * - L5
     - A 16-pass store caught by a core reset in its seventh pass was about
       half written, against a specification that promised dropped bundles.
     - serious
     - Each word of a store in flight holds its old or new value, and loads in
       flight return nothing.
     - ``+test=reset_core`` (a core reset in every pass of a multi-pass store)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The grant loop with the front end's hold was about 1.26 ns at SS.
     - serious
     - RC works out each lane's pass, GR compares with a counter, and the
       hold is a register known one cycle ahead.
     - placed timing of the scheduler stages at SS, record *Top placement and
       global route* (AG -12.4, MX -6.1, RC +30.7 ps after legalization), and
       the sixth placement in *Partition crossbar comb, legal top placement
       and the top's global route* (AG -12.0, MX -22.2, RC +43.0, GR -22.2 ps
       before repair)
   * - B2
     - The top holds far more than the 17,000 cells estimated.
     - serious
     - Cells are counted at the first synthesis and the plan's size corrected.
     - first synthesis record (``runs/``)
   * - B3
     - About 2,500 nets cross the die's centre line, more than a narrow band
       can carry.
     - serious
     - A band of about 70 um, scalar banks at its ends, and a global route of
       the top before the outline is frozen.
     - record *Top placement and global route*: the route overflows, 90%
       of it over the partitions and 2% in the band. On the first legal
       placement (*Partition crossbar comb, legal top placement and the top's
       global route*) the band's centre-line crossings use 38 to 66% of M2,
       M4 and M6, but the route overflows over the north partitions, where
       the south row's requests go onto blocked layers. The router gave M7
       no room over a partition; with signals on M2 to M8 and M7 raised
       (*Top global route over the north row*) the overflow falls from
       235,797 to 2,554, all in the band's lower middle. Signals on M8
       break the specification's M7, and with M8 closed the 100 um band
       overflowed by 21,415 and a 130 um band by 12,405, in the band's
       lowest 30 um by the middle channel, where every partition's DMA data
       pins end (*The top's own clock trunk, and signals held to M7*).
       Open, outline not frozen.
   * - B4
     - The IR-drop split gave the top less than a point-fed grid drops.
     - minor
     - 0.5% for a partition and 2.0% for the top, fed at points on M9.
     - signoff ``ir`` at both levels (not run yet)
   * - B5
     - The partition's cell area was understated once scan flops count.
     - minor
     - The partition outline follows its synthesized area at 47% utilization.
     - partition floorplan record (``runs/``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Port budgets had no stated reference edge. With 550 ps of planned
       insertion counted from the pin, ``ld_*`` had 45 ps left at SS.
     - serious
     - Port delays count from the mean clock arrival at the port registers,
       as the sign-off constraints do, and the integration notes give the
       clock latency that the core and DMA engine must match.
     - SDC by mode, signoff ``sdc`` and ``clocks``
   * - R2
     - An asynchronously asserted reset dropped ``dma_ready`` through a gate
       inside the setup window of the queue's pointers, losing a beat or
       corrupting the queue.
     - serious
     - Reset assertion is synchronized too. ``reset_request`` lowers the
       registered readies, and ``core_reset`` starts one cycle later. The
       queue takes beats on that same registered ready.
     - ``+test=reset_core``, ``tcm_messages.m``
   * - R3
     - A DMA beat granted in GR left the queue, and a core reset in the next
       cycle dropped its words before they reached the banks while
       ``dma_idle`` rose.
     - serious
     - The queue marks a word written only at the edge that clocks it into
       its bank, through a commit pipeline that a core reset clears, and
       grants every unwritten word again after the reset.
     - ``+test=reset_core``, ``tcm_pipeline.m``

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan's output queue of about four bundles is one stage short. When
       a stall starts, the tokens in GR, PI, BK, PO and MG and the one due in
       the first stall cycle all wait, which is six.
     - serious
     - The output queue holds six tokens.
     - ``+test=random`` (long replays), ``tcm_pipeline.m``
   * - D2
     - After a reset the stages behind GR held no tokens, so the first tokens
       would have left early if a stall followed.
     - serious
     - A core reset fills the stages behind GR with empty tokens, so that nine
       tokens are always in flight.
     - ``+test=reset_core`` (stall right after the reset)
   * - D3
     - The plan's skid entry covers a stall decided in the cycle of the take.
       Here the stall is known one cycle ahead, so the entry would never fill.
     - minor
     - No skid entry. ``rq_ready`` and the front end's advance are one
       register.
     - ``+test=random``, ``tcm_pipeline.m``
   * - D4
     - A request flop left high at power-on, or by an abandoned transfer, was
       served by the core side after a cold reset, because the clk_rp side's
       own reset acts two ``clk_rp`` cycles after the pin. With ``rst_rp_n``
       held four ``clk_rp`` cycles the core side saw the pin released before
       it saw the request fall.
     - serious
     - The core side takes no register access while the synchronized
       ``rst_rp_n`` is asserted, and the minimum register-port reset is five
       ``clk_rp`` cycles.
     - ``tcm_messages.m``, ``+test=reset_cold``
   * - D5
     - A core reset of two ``clk`` edges left ``core_reset`` high for one
       cycle, and a load in its PO cycle reached MG and returned data after
       the reset.
     - minor
     - The minimum ``rst_n`` is eight ``clk`` cycles, well above the three
       that the model needs.
     - ``tcm_messages.m``, ``+test=reset_cold`` (minimum lengths)

   * - D6
     - One set of GR request registers drove all four partitions and one
       four-way merge sat in the band, so the lane sets and requests crossed
       the partitions and the top's placements were buried in repair buffers.
     - serious
     - One request copy per partition, a column merge in each side strip, and
       the south row's requests unbuffered on M7 with their registers fixed
       in the band. Synthesis keeps the copies (``copy_`` names), since it
       merges equal flops.
     - ``runs/07_top_split_placement.rst`` (legalization still fails, open)
   * - D7
     - Banks hung on the register tree's leaf nets were clocked 130 ps after
       the flops, and hold failed at their inputs by 65 ps.
     - serious
     - Each bank gets its own clock buffer, fed like the nearest leaf buffer.
     - ``runs/06_partition_tree_and_route.rst``
   * - D8
     - With no minimum request delay at the partition boundary, the
       partition's hold repair put about 1,700 buffers under its north edge
       and the detailed router left 252 violations there after 16 passes.
     - serious
     - The top holds each request for at least 5% of the cycle (47 ps) after
       the mean clock arrival, and mends that hold in its band.
     - ``runs/10_partition_signoff_and_top_repair.rst``
   * - D9
     - With the store data pins at the east end of the partition's north
       edge, the mirrored east column put all four partitions' 2,560 data
       pins near the die's centre line, where the top's global route
       overflowed.
     - serious
     - Data pins interleaved with the lane field pins along the whole edge.
       The top's overflow there stayed (5,694 on the next placement). The
       DMA data pins, which still took the end of the edge beside the
       middle channel, are now interleaved with the store data too. The
       top's early global route then held 4,344 overflow after five extra
       iterations, against 22,894 with the old pins, most of it still by
       the middle channel. After the tree the top's global route ended at
       375, with its last markers still there, so this stays open. The partition passes
       sign-off with the new pins.
     - ``runs/10_partition_signoff_and_top_repair.rst``,
       ``runs/17_dma_pins_and_stale_partition_master.rst``,
       ``runs/18_partition_eco_on_extracted_routes.rst`` (open)
   * - D10
     - The column merges' error registers sit beside the error log's logic in
       the band, but took their halfword masks from the enable tree in the
       strip, 310 um away, and missed setup by 90 ps. Moving the registers
       back to the strip cost 800 ps on the error log's path instead.
     - serious
     - A pass-control copy of their own for the error registers and masks,
       then the log's search one cycle later on copies in the band. The
       ninth placement (before the second change) had MG at -48.0 ps, and
       the placement with it -38.5 ps.
     - ``runs/10_partition_signoff_and_top_repair.rst``,
       ``runs/11_top_repair_and_first_tree.rst`` (MG still 1 ps short)
   * - D11
     - The specification drives the clock pins with a BUFx2, like every
       input. On the top's long pin net that took 420 ps before the clock
       net repair, and the repair after the first tree started at
       -283.8 ps (-130.5 ps in a run without the driving cell).
     - serious
     - A BUFx24 at the ``clk`` pin (``TCM_CLOCK_PIN_BUFFER``), which
       the BUFx2 now reaches in 32 ps. The planned trunk behind it is not
       built.
     - ``runs/12_reset_copies_and_clock_root.rst`` (open for the trunk)
   * - D12
     - One ``core_reset`` register drives the synchronous reset of the whole
       top pipeline. Its fanout tree put a 252 ps buffer stage ahead of the
       grant logic in one placement and missed setup by 184 ps.
     - serious
     - Twelve copies of the register, one a unit, loaded in the same
       cycle. The tenth placement's worst GR and DMA paths no longer
       start at a reset register (GR -37.1 ps, DMA -51.0 ps).
     - ``runs/12_reset_copies_and_clock_root.rst``
   * - D13
     - The top's first clock tree clocks the registers 81 to 948 ps after
       the pin, against 595 ps, with 370 ps from the pin to the register
       tree's root.
     - serious
     - The tree builder takes the twelve clock gates and the partitions
       for macros and delays the register tree to match the deepest of
       them by 140 to 510 ps of delay buffers. The variants' medians of
       866 to 951 ps were measured with the platform's clock wire estimate
       (51 ohm/um). With M6's 12 ohm/um, as the tree builder itself uses,
       the flow's tree clocks the registers at 675 to 720 ps (5% to 95%),
       median 694 ps, and the partition pins at 485 to 537 ps. Building
       the gates' subtrees as roots of their own and hanging the gates on
       the register tree (scratch) gave the same median and half the hold
       TNS. The tree is about 100 ps too deep, and we think its depth
       under the derates makes most of the 20,698 hold misses. Flat timing
       on the first route found 260 ps of skew at SS, from 309.8 ps at a
       load queue flop to 569.9 ps at a partition flop, and hold -127.3 ps
       at SS. The flow now builds the upper levels itself: a trunk to the
       band's centre, two splits, eight taps with an eighth of the ungated
       registers each, a branch for the gates and a driver above each
       partition pin, then delay buffers bring every tap, gate and
       partition to the latest one's median. On the main placement the 24
       groups' medians came within 16 ps (683 to 699 ps with placement RC),
       setup after the tree was -86.6 ps before its repair and -39.4 ps
       after it. With the 130 um band the groups came within 16 ps at 731
       to 748 ps and the registers at 729 to 764 ps (5% to 95%). The
       insertion, about 745 ps with placement RC against 595 ps, and the
       skew across all sinks stay open until the routed extraction of the
       double-width upper nets measures them. The groups are balanced at
       SS only. Much of the gated branch's delay is wire and changes little
       between corners, while the tap branches are mostly cells, so with
       the port hold budget the DMA queue's gated registers were 133 ps
       early at SS and 78 ps late at FF against the tap register that sets
       the ports' mean arrival, and hold at FF read -133.6 ps after the
       tree. The tree must be balanced at both corners.
     - ``runs/11_top_repair_and_first_tree.rst``,
       ``runs/12_reset_copies_and_clock_root.rst``,
       ``runs/13_route_eco_and_top_tree.rst``,
       ``runs/15_crossing_registers_and_first_top_signoff.rst``,
       ``runs/16_top_clock_trunk_and_signal_layers.rst``,
       ``runs/19_handoff_views_port_hold_ir_at_ss.rst`` (open)
   * - D14
     - Half of each column merge's 1,056 data registers were placed in the
       other side strip, beside the load logic of the slot whose pins are
       on that half of the north edge. The partition pins then drive a
       cross-die net inside the merge cycle, which has 235 ps after the
       partition's output delay, and its buffers crowd the middle
       channel's mouth.
     - serious
     - Holding the registers in their own strips moved the crossing into
       LD and made it far worse (-1,178.9 ps legalized, the repair stuck
       at -329.7 ps), so it is not in the flow. The crossing has to happen
       in the band, with LD's logic placed along the band near its
       ``ld_*`` pins. That trial's worst LD path started at the band's
       ``v1_odd_r``, the select of 512 halfword rotate muxes, and crossed
       the die through three runs of wire buffers. Copies of the rotate
       selects, one for each group of lanes, are the next change to try
       together with the strip hold. A trial of one copy for each load
       lane, held under its lane, fixed the select, and its repair reached
       -57.4 ps, but moving the repair's buffers off the partitions took it
       back to -196.9 ps through two long unbuffered wires. The fix now in
       the flow keeps the select copies under their lanes and stands the
       crossing half of each column's registers at the top of its strip,
       just below the band, so the crossing starts where buffers may stand.
       The placement repaired to -25.1 ps (TNS -47.3 ps), with MG at -4.4
       and LD at -25.1 ps. Closed for placement. After the tree a scratch
       run stood at -145 ps in its setup repair (review D13).
     - ``runs/12_reset_copies_and_clock_root.rst``,
       ``runs/14_top_route_and_select_copies.rst``,
       ``runs/15_crossing_registers_and_first_top_signoff.rst``
