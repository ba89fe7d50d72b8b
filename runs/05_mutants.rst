Mutants
=======

``signoff run ... --only mutants`` at both levels, the bars being 26 caught of
30 drawn over all modules and 14 of 20 in control logic. Both levels pass. The
top's run took 427 s at ``-j 6`` and the partition's 136 s.

Survivors
---------

=====  ======  ================================================  ==================================================
Level  Number  Mutant                                            Why no run catches it
=====  ======  ================================================  ==================================================
top    5       ``tcm_merge_column.v:40``, the west column's      The west column then masks slot 0's edge
               delayed ``v0_odd`` stuck at 1                     halfwords as for an odd load. Only parity results
                                                                 are masked, and no run injects a parity error into
                                                                 the low halfword of lane 0 or lane 16 of an even
                                                                 slot 0 load served by NW or SW. A run that does is
                                                                 open.
top    11      ``tcm_pass.v:75``, bit 2 of one popcount partial  A directed gather run now drives 4 to 15 group
               sum stuck at 0                                    leaders ahead of the high lanes and catches the
                                                                 mutant on every lane and block tried by hand, but
                                                                 the instance that signoff draws still survives.
                                                                 Not yet found which lane it is.
top    21      ``tcm_address.v:131``, AG's ``v0_store`` not      A stale store bit always sits next to no valid
               reset                                             lanes, since the stage only loads in ready cycles
                                                                 and a reset clears the valid bits. No port shows
                                                                 it, so this reset is redundant.
part   4, 27   ``tcm_lane_select.v:45``, lane 33's high bits     Lane 33 (slot 0 lane 16) is used only for the low
                                                                 half of an unaligned load, so its high halfword
                                                                 never reaches a port. The partition returns, and
                                                                 the top registers, 16 bits per slot that are never
                                                                 used; trimming them is left open.
part   91      ``tcm_crossbar.v:75``, one bank's enable stuck    The bank then also reads when idle. That costs
               at 1                                              power but changes no port.
=====  ======  ================================================  ==================================================

The numbers are from the draw on the RTL with the prefix-OR error record
(``--only mutants -j 8``, 746 s, both items passed), where survivors 10 and
20 of the first draw came back as 11 and 21 and survivor 5 is new. The
earlier draw also left ``tcm_reset_sync.v:19`` (the test-mode bypass of
the core domain's copy of ``rst_rp_n``) alive. ``+test=reset_cold`` now ends
with a test-mode sequence and catches it.

Draw after the error log change
-------------------------------

Moving the error log's search one cycle later changed the top's draw. Its
first run (``--only mutants -j 2``, 1,562 s, both items passed) left 7, 11
and 21 alive. Survivor 7 inverted bit 3 of lane 7's row in the log's chosen
record, and no run made lane 7 the lowest failing lane with that row bit
set. The registers run now makes each of the 34 lane positions the lowest
failing lane, at rows 0x55 and 0xaa, and the next draw (1,549 s) caught 28
of 30 and all 20 control mutants, with 11 and 21 as above still alive. The
``tcm_merge_column.v`` survivor 5 was not drawn in either run, so whether
that gap is closed is not known.

Draw after the reset copies
---------------------------

Giving each unit its own copy of ``core_reset`` changed the top's draw again
(``--only mutants -j 2``, 1,647 s, both items passed). Survivor 11 stays.
Survivor 22 is the old 21 under a new number, AG's ``v0_store`` logic with
its reset condition stuck at 0. Control survivor 111 holds the west column
merge's reset copy (``copy_reset_west_q``) at 0, so that column's two pass
delay lines are never reset. We think it is redundant too. A core reset
holds ``reset_request`` for at least 8 cycles, and in that time the merge
sees only empty passes, whose ``pass_first`` fills both three-cycle delay
lines with the same values that the reset would load. This is reasoning
only. No run or proof has shown that no bench input can tell the mutant
apart, and the bench has no case that ends a core reset within three cycles
of a pass, since the specification does not allow one.
