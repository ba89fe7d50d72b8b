Clock slew on the partition's tree
==================================

The specification limits clock transitions to 45 ps, and the grade set-up
writes that into the SDC as ``set_max_transition -clock_path``. The routed
partition that ``signoff`` had passed was over it on 34 clock path pins at
SS, 20 at TT and 12 at FF, in both modes. Neither ``signoff``'s electrical
check nor OpenROAD's ``report_check_types -max_slew`` holds clock pins to
that limit, and the tree builder and the repair steps never saw it either.
We added our own check for it, changed the tree stage so that the routed
partition meets it, and rebuilt the partition from an empty build folder.

Cause
-----

``flow/post_cts.tcl`` hung each bank on the tree with a buffer placed at the
bank's clock pin, fed from the branch net of the nearest flop. The banks sit
in a row along the south edge, 35 um below the nearest branch buffers, and
four of them shared the same nearest flop, so one branch net
(``clknet_4_12__leaf_clknet_pin_clk``) took four stubs of up to 70 um. On
the tree database the placement estimate already read 73.7 ps at the
input of bank 7's buffer, and the route made it 80.1 ps::

    slow         80.1  clkbuf_bank_g_bank_7__u_bank_u_ram/A
    slow         79.5  clkbuf_bank_g_bank_6__u_bank_u_ram/A
    slow         61.5  clkbuf_leaf_85_clknet_pin_clk/A
    slow         61.4  clkbuf_leaf_122_clknet_pin_clk/A

The other 26 pins were leaf buffer inputs. Some sat on the same branch nets
as the banks, and the rest on branch nets of up to 15 leaf buffers spread
over 40 um (``clknet_4_5__leaf`` read 48.3 ps at placement). The tree
builder characterizes its buffer against the library's transition limit, so
those nets are legal to it. Routed clock slews read about 9% above the
placement estimate on the same pins.

A first try placed each bank buffer beside the leaf buffer nearest to its
bank, so that the long wire would sit on the buffer's output. That kept the
branch nets clean but put 20 to 60 um of wire in front of a 25 fF pin, and
the bank pins read 39 to 110 ps at placement. It was not taken further.

Fix
---

Each pair of banks (their clock pins lie 6 um apart) now gets a branch buffer
on the net one level above the nearest flop's branch, beside that branch's
own buffer, and each bank a buffer at its clock pin. A bank is then as many
buffers deep as the flops around it, and no bank wire hangs on a net of the
flops. After that, every buffer-driven clock net whose estimated slew is
over 38.25 ps (``TCM_CLOCK_SLEW_MARGIN = 15``, 15% inside the limit) is split
in two along its longer side, and a copy of its driver at the centre of one
half takes it. The copy is a sibling of its driver, so the levels stay
balanced. The stage split eight nets in two rounds::

    [INFO FLW-0993] Round 1: clknet_4_5__leaf_clknet_pin_clk split at 48.3 ps, copy clkbuf_split_6
    [INFO FLW-0993] Round 2: clknet_3_6_0_clknet_pin_clk split at 50.3 ps, copy clkbuf_split_8
    [INFO FLW-0994] Clock nets split: 8, nets over 38.2 ps left: 0

The placement estimate of the tree's skew fell from 89.9 to 72.5 ps, and the
stage's own figures were +20.2 ps setup and +10.0 ps hold against its 20 and
10 ps margins, as before.

The new check is ``scripts/clock_slew.tcl``, run by
``scripts/layout_checks.sh`` as ``clock_slew_func`` and
``clock_slew_shift`` (see *Own layout checks*). It failed on the routed
partition from before the fix with the figures above.

Results
-------

``make tcm_part-final NUM_CORES=8`` from an empty build folder (about 65
minutes), then ``scripts/layout_checks.sh tcm_part 6_final.odb`` and
``signoff run signoff/tcm_part.toml -j 8 --record``. The "before" column is
the same make from an empty build folder on commit 5b6b895, which gave
record 19's figures again (FLW-0988 -4.2 ps, FLW-0990 +9.9 ps). An earlier
build of the fix, run from the tree stage on, gave the same stage figures,
and so did a rerun from the tree stage after a comment change in
``flow/post_cts.tcl``, with the same clock slews and ``SIGNOFF PASS``. The
sign-off figures in the "before" column are record 19's, on the same
layout.

==================================  ===============  ===============
Figure                              Before           After
==================================  ===============  ===============
Clock path pins over 45 ps, SS      34 (80.1 ps)     0 (37.2 ps)
Clock path pins over 45 ps, TT      20 (75.3 ps)     0 (32.7 ps)
Clock path pins over 45 ps, FF      12 (72.9 ps)     0 (30.6 ps)
Clock path pins                     3,111            3,135
Setup before the swap (FLW-0988)    -4.2 ps          -8.8 ps
Setup and hold after the swap       +9.9, +2.6 ps    +5.3, +6.4 ps
Cells to SLVT, setup + slew         38 + 2           24 + 3
Router violations after the ECO     0                0
Sign-off setup at SS, hold at FF    +5.3, +3.9 ps    +3.2, +6.4 ps
SLVT share                          14.3%            14.3%
Derated slack, setup SS             +1.9 ps          +3.4 ps
Derated slack, hold SS and FF       +9.2, +5.3 ps    +11.6, +6.3 ps
Clock nets above leaf, over plan    5 of 31          7 of 42
==================================  ===============  ===============

The clock slew check on the routed partition read::

    SDC /work/main/constraints/tcm_part_func.sdc, clock limit 45.0 ps
    Clock path pins 3135
    Corner     Over   Worst ps
    slow          0       37.2
    typical       0       32.7
    fast          0       30.6
    clock_slew_func: PASS

The mode makes no difference to the clock slews. The clock layer check still
fails, as it did before (pending ``clock_layers``). The split added 11 nets
above the leaf level, and one of them, ``clknet_split_7``, is 1 um over its
allowance. Off-plan length above the leaf level is 142.7 of 1,536.7 um.

``signoff run`` passed, with the worst setup on the output path to
``scan_out[5]`` at SS and the worst hold on a scan shift path at FF. Its
electrical check passes the same way it did before the fix, since it holds
clock pins to the 90 ps data limit only::

    output_setup/func/SS  0.003188 ns, wdata_r[244]$_DFF_P_/QN to scan_out[5]
    hold/func/FF          0.006435 ns, u_lane_select.po_data[697]$_DFF_P_/QN to u_lane_select.po_data[677]$_DFF_P_/SI
    slew/func/SS          0 pins over; worst _30012_/A2 0.08974 ns (at most 0.09)
    SIGNOFF PASS tcm_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Power at SS is 48.6 mW (48.5 mW before), and the cell area 3,818.3 um2.

A scratch copy of the same commit routed on 6 threads gave the same swap
figures and ``SIGNOFF PASS`` with setup +3.2 ps and hold +6.4 ps.

.. image:: pictures/tcm_part_clock20.png

The picture shows the routed clock nets of the partition. The banks' short
stubs from their own buffers lie along the top edge of the bank row.

What was not done
-----------------

The figures reported for the layout before the fix at TT and FF (20 pins
at both, worst 78.3 and 80.6 ps) are higher than our check's on a rebuild of
it (20 and 12 pins, worst 75.3 and 72.9 ps), while SS agrees pin for pin.
We don't know how those corners were timed there. The top runs the same bank branches through
``flow/post_cts.tcl``, one per bank since it sets no group distance, but its
tree stage has not been run with them, and it doesn't split its clock nets,
since it sets no ``TCM_CLOCK_SLEW_MARGIN``. The top's clock slew is not
checked.
