Top placement
=============

The first placement of the whole top: the synthesized top netlist (24,280 cells, 6,240 registers)
with the placed partition's abstract (155.088 x 102.06 um), through floorplan, supply grid, scan
stitching and timing-driven global placement. Timing is at the slow corner (SS, 0.63 V, 100 C) with
the functional constraints, 5% OCV derates, ideal clocks and placement parasitics.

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
Core                           105,945 um2, 75.4% filled (cells, taps and macros)
Channels                       11.910 to 12.000 um, all at most 12 um
Cells after placement          28,812 (4.8% SLVT), 8,706 taps and end caps
Scan chains                    16 to 18: 1,615, 1,615, 1,616 flops (clk); 19: 1,392 (hclk)
Bumps                          9 x 5 at 50 um, 23 VDD and 22 VSS
Setup, worst and total         -45.1 ps, -372.8 ps
Hold, worst                    -7.9 ps (ideal clocks, before hold repair)
Floorplan check                passes, chains included
============================== ===================================================

Worst paths
-----------

The interpolator's multiplies are the deepest logic. Each product of an aligned estimate and a
weight is one stage of about thirty cells, and the worst of them misses by 45 ps::

   Startpoint: u_interp.weight1[10]$_DFF_P_
   Endpoint: u_interp.product1[0][30]$_DFF_P_
                                 -45.1   slack (VIOLATED)

The dispatcher's slot decision reaches the sample ready register in the west strip through nine
levels and a long last wire, 39 ps short. The reset path from ``rst_n`` to the masked ``east_valid``
crosses the whole die, 447 um, inside its 1 ns bound less the 460 ps output budget, and misses by
25 ps.

Placement only sizes for slew and capacitance, and timing repair belongs to the clock tree stage. To
see whether the misses are within its reach we ran setup repair (pins kept) on this database in a
scratch session. It resized 8,455 cells (4,220 of them to another Vt) and added no buffers, and every
path then met. SLVT rose from 4.8% to 6.2% of the cells, far under the 28% limit.

============================== ============ ============ ==================================
Run                            Worst (ps)   Total (ps)   Note
============================== ============ ============ ==================================
No placement regions           -62.6        -481.1       Merge registers away from the east
                                                         pins; an earlier netlist and
                                                         partition abstract
Regions, no scan               -47.2        -64.6        Earlier netlist; partition
                                                         ``out_valid`` fan-out to the merge
                                                         registers is the worst
Regions and scan               -45.1        -372.8       This run
This run, setup repair         +42.1        0            Scratch session, not in the flow
============================== ============ ============ ==================================

The placement regions came from the first row: the east merge registers had been pulled west
towards the partitions, and each output then crossed 150 um to its pin against a 460 ps budget.

Not checked
-----------

The partition has no timing view yet, so every path into or out of a partition was timed with a
stand-in view (60 ps setup, 120 ps clock to output on every pin) and its figures say nothing. Hold
waits for the clock tree. Routability was not judged: no global route was run, so channel and
spine congestion are unknown. The static drop on the grid was not analysed.
