Top placement
=============

The first placements of the whole top: the synthesized top netlist with the placed partition's
abstract (155.088 x 102.06 um), through floorplan, supply grid, scan stitching and timing-driven
global placement. Timing is at the slow corner (SS, 0.63 V, 100 C) with the functional constraints,
5% OCV derates, ideal clocks and placement parasitics. The figures below are from the last run, on
the RTL with the interpolator's Booth digits and half products (24,464 cells, 6,379 registers after
synthesis).

.. code-block:: sh

   make top-synth part-place
   make PART_LIB_SS=<stand-in view> top-place top-check top-picture

.. image:: meq_top_place.png
   :width: 100%

The picture shows the placed cells in the west block, the spine under partition column 1 and the
east channel, with the four partitions and five SRAMs. The dark areas are the three placement
regions (west strip, register strip, east channel).

Results
-------

============================== ===================================================
Figure                         Value
============================== ===================================================
Die                            447.552 x 240.030 um (1.86 to 1)
Core                           105,945 um2, 75.5% filled (cells, taps and macros)
Channels                       11.910 to 12.000 um, all at most 12 um
Cells after placement          29,031 (5.3% SLVT), 8,706 taps and end caps
Scan chains                    16 to 18: 1,661, 1,662, 1,662 flops (clk); 19: 1,392 (hclk)
Bumps                          9 x 5 at 50 um, 23 VDD and 22 VSS
Setup, worst and total         -115.1 ps, -2,354.5 ps (38 endpoints)
Setup of ``clk`` alone         -64.8 ps
Hold, worst                    -5.3 ps (ideal clocks, before hold repair)
Floorplan check                passes, chains included
============================== ===================================================

Worst paths
-----------

The worst 29 endpoints are core-side registers of the job queue in the register strip, reached
from ``rst_n`` under its 1 ns bound::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_regs.u_queue.job_desc[10]$_SDFFE_PP0P_
                                -115.1   slack (VIOLATED)

The path runs from the west pin through the reset synchronizer's asynchronous clear into the core
reset and on through the queue logic. The bound was written for the synchronizer and the
masked port readys, but as constrained it also covers every synchronous reset that the core reset
reaches. Either the bound stops at the synchronizer or these paths need a written reason to be
cut. Until then the flow has to meet them, which the repair below does.

In the ``clk`` group the worst path runs from ``u_part2``'s ``out_valid`` to an east merge register
(-64.8 ps). It rests on the stand-in view of the partition (see below). Next come the interpolator's
half products (-17.8 ps). Each product of a Booth digit and an aligned estimate is one stage.

Placement only sizes for slew and capacitance, and timing repair belongs to the clock tree stage. To
see whether the misses are within its reach we ran setup repair (pins kept) on this database in a
scratch session. It added 668 buffers and resized 12,665 cells (6,456 of them to another Vt), and
every path then met, the worst by +57.8 ps. SLVT rose from 5.3% to 9.2% of the cells, under the 28%
limit.

============================== ============ ============ ==================================
Run                            Worst (ps)   Total (ps)   Note
============================== ============ ============ ==================================
No placement regions           -62.6        -481.1       Merge registers away from the east
                                                         pins; an earlier netlist and
                                                         partition abstract
Regions, no scan               -47.2        -64.6        Earlier netlist; partition
                                                         ``out_valid`` fan-out to the merge
                                                         registers is the worst
Regions and scan               -45.1        -372.8       Netlist of 24,280 cells;
                                                         interpolator products worst
Same, setup repair             +42.1        0            Scratch session, not in the flow
Regions and scan, new RTL      -115.1       -2,354.5     This run; ``rst_n`` bound worst
Same, setup repair             +57.8        0            Scratch session, not in the flow
============================== ============ ============ ==================================

The placement regions came from the first row: the east merge registers had been pulled west
towards the partitions, and each output then crossed 150 um to its pin against a 460 ps budget.

Not checked
-----------

The partition has no timing view yet, so every path into or out of a partition was timed with a
stand-in view (60 ps setup, 120 ps clock to output on every pin) and its figures say nothing. Hold
waits for the clock tree. Routability was not judged: no global route was run, so channel and
spine congestion are unknown. The static drop on the grid was not analysed.
