Other bank counts
=================

Review finding L4 asks that the design work at every ``BANKS_PER_PART`` from 6
to 10, not only at 8. ``make banks-check`` elaborates and synthesizes both
levels at 6 and 10 with Yosys (``scripts/banks_check.sh``, coarse synthesis
with ``check -assert``) and builds the testbench at each value for its short
runs (``make bench-banks``).

Results
-------

=====  ==================  ================  =============================
B      ``tcm_part``        ``tcm_top``       short runs
=====  ==================  ================  =============================
6      3,505 coarse cells  25,829            8 of 8 pass
10     4,245 coarse cells  28,333            8 of 8 pass
=====  ==================  ================  =============================

The workload's figures hold at both values (2,000 vector accesses per
thousand cycles, latency 10). The mean number of passes for random gathers is
3.93 at B = 6 and 3.26 at B = 10 (short runs), against
3.51 at B = 8.

At 6 and 10 the hash divides by N = 24 or 40, and a word address at or above
R names the word R lower. The bench's model uses the interface document's
rule for both, and the random and DMA runs touch addresses above R.

Rerun after the reset copies
----------------------------

``make banks-check`` ran again on commit 480283a's RTL and later, which has
the error log's later search, the lane sweep in the registers run and the
core reset copies. Synthesis gave the same coarse counts as before the
copies (part 3,505 and 4,245, top 24,881 and 27,385 at B = 6 and 10),
since this check's plain synthesis merges equal registers, and
all 16 short runs passed, with the gather mean at 3.26 passes at B = 10.
The bench builds took about an hour on a loaded machine.

Not checked
-----------

Timing and layout at 6 and 10 were not run. The cell counts above are
Yosys's coarse cells, not mapped ASAP7 cells, so they compare only with each
other; the mapped counts at each value are in *First synthesis and the bank
count*.
