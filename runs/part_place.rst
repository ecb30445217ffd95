Partition placement
===================

The first placements of ``meq_part``: synthesis at SS, floorplan, grid, scan swap, stitching and
timing-driven placement, timed at SS (0.63 V, 100 C) with the functional constraints, 5% OCV, 30 ps
of setup uncertainty, ideal clocks and placement parasitics.

.. code-block:: sh

   make part-place part-equiv part-check part-views

Outline of the plan
-------------------

The first try used the plan's 130 x 85 um core with the RTL of the time (41,900 cells after
synthesis). Placement stopped at once, since the cells don't fit the target density::

   [INFO GPL-1004] Minimum Feasible Density        0.7459 (cell_area / free_area)
   [ERROR GPL-0302] Target density 0.6200 is too low for the available free area.

Cells and SRAMs would have filled 77% of the core against the 54% of the plan. The cause is the cell
count, about 1.5 times the estimate. We sized the core from the netlist for 54% at the planned
aspect (Partition layout, Outline), which gave 155.088 x 102.06 um.

Placement of the committed RTL
------------------------------

============================== ================ ================
Figure                         130 x 85 um      155.088 x 102.06
============================== ================ ================
Cells after synthesis          41,900           39,721
Registers                      7,548            7,105 (all scan)
SLVT share of cells            10.1%            12.3%
Utilization                    77% (no fit)     52.9%
Setup, worst                   not reached      +13.0 ps
Setup, total negative          not reached      0
Hold, worst (ideal clocks)     not reached      +15.3 ps
Placed instances               not reached      43,165
Chains                         not reached      1,776 to 1,777 flops each
Equivalence with the RTL       not reached      proved (24 s)
Floorplan check                not reached      passes, chains included
============================== ================ ================

The worst paths run through the output formatter's significand products, one 12 by 12 multiply a
stage::

   Startpoint: u_format.recip_q[6]$_DFFE_PP_
   Endpoint: u_format.u_mul_im.significand_q[23]$_DFF_P_
     15   10.4  135.3  112.9  112.9 ^ u_format.recip_q[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                                 13.0   slack (MET)

The reciprocal register drives 15 loads from an ``SDFHx1`` (113 ps to ``QN``), and the scan flop's
setup of 40 ps comes on top. Clock skew and routed wires will take more than 13 ps, so this path is
the first to close after the clock tree: a stronger or copied ``recip_q``, or a second stage in the
product, are the fixes at hand.

Not run here: clock tree, routing, hold at FF and the shift mode, which come with the later stages.
