Copperhead-TCM integration notes
================================

Copperhead-TCM is delivered as one hardened top, ``tcm_top``, which holds
four copies of the hardened partition ``tcm_part``. The SoC places the top
next to its DSP core, slot ports facing the core on the north edge, the DMA
port on the west edge, the clock, resets and register port at the
southeast corner, off the chip's clock spine, and the scan ports on the
upper part of the east edge, beside the band that holds the top's chains. The port list and the
behaviour at the ports are in *Copperhead-TCM interface*.

Clocks and port timing
----------------------

``clk`` runs at 943.4 ps and ``clk_rp`` at 10 ns, unrelated to each other.
Every port budget counts from one reference edge: the mean arrival of ``clk``
(or ``clk_rp`` for the register port) at the block's own port registers, not
the clock pin. The sign-off constraints express this with ``at_mean_arrival``
after the clock tree is built. The setup budgets are those of the
specification, and the hold budgets follow from the skew budget below.

===============================  =============  =============  ============================
Ports                            Setup budget   Hold budget    Delay at the reference edge
===============================  =============  =============  ============================
``rq_*`` inputs                  380 ps         -100 ps        input
``rq_ready``, ``ld_*``           420 ps         -100 ps        output
``dma_*``                        470 ps         -100 ps        input and output
``rp_*`` (on ``clk_rp``)         4 ns           -100 ps        input and output
===============================  =============  =============  ============================

The block's insertion delay from the corner pin to its registers is budgeted at
595 ps at most. The SoC must clock the core's, the DMA engine's and the
register master's registers that face these ports with the same latency as
the block's port registers, within the 100 ps skew budget, at each corner.
The hold budgets cover that skew in both directions. An input may change from
100 ps before the reference edge, which is what an SoC register clocked
100 ps early launches, and the block holds each output until 100 ps after
it, for an SoC register clocked 100 ps late. The SoC's own clock-to-output,
wiring and hold time stay on its side. Skew costs setup only: a late
launching register or an early capturing one takes the difference out of
the setup budgets above. The measured latency per corner is given in the
README's table of targets once the clock trees are built.

Resets
------

``rst_n`` and ``rst_rp_n`` are asynchronous and active low. The block
synchronizes both edges of each, so the clocks must run while a reset is
asserted. Minimum lengths are 8 ``clk`` cycles for ``rst_n`` and 5 ``clk_rp``
cycles for ``rst_rp_n`` and for both together. Both together are a cold reset,
the only reset that clears the registers and the DMA queue.

Test
----

``scan_en`` and ``test_mode`` are 0 in functional operation. In shift mode both
are 1 and both clocks run at 10 ns. ``scan_in`` and ``scan_out`` carry 88
chains: bits 0 to 31 pass through the partitions (eight chains each, ``u_part_nw``
first), bit 32 is the ``clk_rp`` chain and bits 33 to 87 are the top's ``clk``
chains. The scan flops invert, so a chain's output is its input inverted once
for each flop. In test mode the reset pins act on the internal resets directly.
The scan ports are timed for shift mode only, with ten core cycles in
functional mode, so the SoC must not use ``scan_out`` or rely on ``scan_in``
timing while ``scan_en`` is 0.

Power
-----

The block takes VDD and VSS on its M9 straps, 1.6 um wide at a 21.6 um
pitch. Its IR sign-off assumes that the SoC feeds each rail from 16 um pads
on M9 in a 50 um grid, with the VSS grid offset from the VDD grid by 25 um
both ways, and gives the points under those pads to the IR check as its
sources (``scripts/ir_sources.tcl`` writes them into
``signoff/tcm_top.toml``). A sparser feed drops more than the IR check
assumes. The die is 460.6 by 354.2 um.

Hand-off views
--------------

``make views`` writes the GDS, LEF, Liberty at slow, typical and fast, the
netlist, SPEF and functional SDC of each level into ``build/views/LEVEL``,
from the level's routed database. Each Liberty view is written with only its
own corner loaded, and without the SDC's driving cells, which the SDC view
keeps. Figures that rest on the banks' typical-only Liberty are estimates.
