First synthesis and the bank count
==================================

We synthesized both levels at full size with the ORFS flow (Yosys, ASAP7, SS
libraries, LVT, RVT and SLVT allowed) right after the RTL was complete, at each
value of ``BANKS_PER_PART`` that we tried. The partition is flat. The top reads
the partition as a black box, so its figures cover the top's own logic and its
four scalar banks.

Cell counts
-----------

Counts are all cells in the synthesized netlist, with buffers and ties in the
second column. Totals are the top plus four partitions.

=====  ================  ==================  ============  =================  ===========
B      ``tcm_part``      of which buf/tie    ``tcm_top``   of which buf/tie   total
=====  ================  ==================  ============  =================  ===========
6      15,253            2,194               99,865        8,106              160,877
8      20,630            3,524               89,089        7,300              171,609
10     24,674            3,786               106,047       8,481              204,743
=====  ================  ==================  ============  =================  ===========

The top at B = 8 has 17,675 flops. A hierarchical synthesis of it gave, per
module: ``tcm_load`` 31,307 (the six-entry output queue), ``tcm_match``
21,802, ``tcm_merge`` 8,692, ``tcm_pass`` 7,874, ``tcm_grant`` 5,103,
``tcm_address`` with its two ``tcm_lane_address`` 9,884, ``tcm_request``
4,365 and ``tcm_dma`` 3,038.

About two cells of every enabled flop were the enable mux. With Yosys's
``clockgate`` pass ahead of flop mapping (``flow/synth_clock_gates.tcl``, 17
ICG cells for groups of 16 flops or more), the same top came to 71,641 cells,
of which about 5,800 are buffers and ties. That is the synthesis the flow now
uses.

Decision
--------

B = 6 gives the total nearest the mission's 113,000, by 6% over B = 8. We keep
B = 8 all the same. With 24 banks the hash needs a constant division by 24 on
each of the 34 lanes in the AG cycle, which already holds the longest paths at
B = 8. The B = 6 top is 10,800 cells larger for it, and the division does not
fit the 943.4 ps cycle without the stage that the latency budget does not
have. B = 8 is also the only power of two in the accepted range.

The planned sizes are corrected in the implementation plan: the top is about
72,000 cells and a partition about 21,000, for about 155,000 in all. The
locked planned size of the top (34,000, so 51,000 logic cells at synthesis)
is not met, and ``tcm_top:size`` stands in the pending list. The cause is the
register count that the ten-stage plan puts at the top: 17,675 flops, each
with the inverter that ASAP7's QN-only flops need, come to about 35,000 cells
before any logic.

What was not done
-----------------

Cell counts at B = 6 and 10 are without clock gates. Timing at B = 6 was
judged from the logic depth, not measured.
