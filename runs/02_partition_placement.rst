Partition placement
===================

The first full floorplan and placement of ``tcm_part`` at B = 8, from
``make tcm_part-abstract`` (ORFS, NUM_CORES 4), with scan flops swapped in
after synthesis and stitched after global placement.

Outline and placement
---------------------

The outline counts the scan flops and the banks' LEF area: 2,937 um2 of cells
plus 3,000 um2 of banks at 47% gives a core of 123.17 by 102.87 um and a die of
125.33 by 105.03 um (1.2:1). After placement there are 25,216 standard cells
(taps and repair buffers included) at 51.0% utilization. The eight banks sit
in mirrored pairs along the south edge, pin edges facing, and the ``pi_*``
pins on the north edge, ``po_*`` on the west edge. There are 8 scan chains, 7
of 316 flops and 1 of 314.

.. image:: pictures/tcm_part_place.png
   :width: 500

The picture (``flow/picture.tcl`` under ``xvfb-run``) shows the lane-select
logic and output registers along the west edge and the crossbar over the
banks.

Timing after placement
----------------------

At SS with the grade's derates, ideal clocks and placement parasitics
(``make tcm_part-timing``, ``3_place_timing.txt``)::

    worst slack max -5.7
    worst slack min -6.9
    tns max -5.7
    Startpoint: row_r[146]$_DFF_P_
    Endpoint: scan_out[7] (output port clocked by clk)

The only setup miss is the end of scan chain 7 at its output port. The worst
functional path is ``po_data[791]`` at +26.6 ps, and the worst register
endpoint a bank read through the parity check to ``po_error[0]`` at +70.1 ps.
Bank paths rest on the banks' typical-only Liberty and are estimates.

Cause and fix
-------------

The first placement missed ``po_*`` by 20 ps, because their registers spread
inward from the west edge. A placement region along the west edge holds them
there during global placement and is removed before legalization (detailed
placement broke the region check). Chains first ended far from their
``scan_out`` pins (-310 ps). Each chain now ends at whichever end is nearer
its pin.

===============================  ==========  =========
Figure                           before      after
===============================  ==========  =========
``po_*`` worst setup             -20 ps      +26.6 ps
``scan_out`` worst setup         -310 ps     -5.7 ps
===============================  ==========  =========

What is left
------------

Hold at FF is -6.9 ps and 22 pins exceed the 90 ps transition limit (worst
98.6 ps), both before the clock tree and its repair, which have not run. The
power grid has 55 PDN-0110 warnings and no IR analysis yet.
