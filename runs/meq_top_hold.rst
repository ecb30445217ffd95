Hold buffers of the top
=======================

The top's layout of c463430 carried 3,485 hold buffers (1,309 placed behind the clock tree and
2,176 on global routes), about 15% of its cells. We wanted to know which of them the design needs
and which come from the clock structure, so ``make top-hold-report`` (``flow/top/hold_report.tcl``)
now classes them. It charges each hold buffer to the endpoint that it serves, takes all of them out
of the session, times hold again with the stage's own estimates, and classes every endpoint under
the 5 ps hold margin by group and by cause:

* port budget: the path starts at an input port, whose minimum delay is 0 ns from the mean clock
  arrival;
* clock offset: the capture clock comes later than the launch clock by more than the path's
  shortfall, so the miss would go with equal arrivals;
* short path: neither.

A buffer whose endpoints all meet hold by 5 ps without any hold buffer is counted as "met without
them". These were placed at an earlier stage, on estimates that moved since, or for ends that the
margin barely caught.

Classes before and after
------------------------

Both tables are read on global routes, ``reports/hold_5_1_groute.txt``. "Before" is the layout of
c463430 (partition with M5 straps every 5.4 um), "after" the layout of bfca93f, whose only change is
the partition rebuilt with straps every 2.7 um and its new timing views.

================  ==============  =====================  ==================  =====================  ==================
Group             Cause           Endpoints, c463430     Buffers, c463430    Endpoints, bfca93f     Buffers, bfca93f
================  ==============  =====================  ==================  =====================  ==================
west inputs       port budget     324                    1,184               352                    1,232
scan              clock offset    314                    620                 177                    323
scan              port budget     3                      12                  3                      13
top registers     clock offset    47                     121                 0                      0
SRAM inputs       clock offset    2                      4                   6                      6
(met without)     \-              \-                     1,544               \-                     1,051
total                             690                    3,485               538                    2,625
================  ==============  =====================  ==================  =====================  ==================

No hold miss runs into a partition or out of one to the east merge. The partitions' insertion delay
from their views is what the tree balances against, and those paths meet hold without buffers.
No miss crosses between ``clk`` and ``hclk``, whose paths carry the 1 ns bound and no hold check
(Constraints, section Exceptions).

The west inputs' 0 ns minimum budget is the specification's, so their buffers stay. Each of the
352 inputs missed hold by 37 to 46 ps at c463430 without its buffers (hold time, 8 ps of uncertainty
and the register's clock arriving after the mean), and the 5 ps margin comes on top, which takes
three or four buffers.

The scan class is chains whose neighbouring flops sit under different clock gates. The stitching
follows placement, and a flop 1.6 um away (median) can be on a gated branch 25 to 50 ps later than
its predecessor's. This is the part that the clock structure causes.

Tries on the tree
-----------------

Each try was built from placement to global route on bfca93f's partition and judged there by the
hold buffers placed behind the tree and on global routes (the sum of the stages' counts) and by the
stage's worst slacks. None went further.

===========================================================  ==============  ==========  ==================
Try                                                          Hold buffers    Setup (ps)  Note
===========================================================  ==============  ==========  ==================
committed flow (tree skew bound 40 ps)                       2,625           +58.1       routed: +58.0, hold +6.5
tree skew bound 20 ps                                        3,980           +25.8       tree skew 24 ps, 563 misses behind the tree
the router's tree evening after the tree is built            2,951           +51.2       registers 139 ps apart, setup -13 ps before repair
hold repair on global routes only, none behind the tree      2,882           +83.1       557 misses at once on global routes
setup repair on global routes only where setup misses        2,552           +47.3       3% fewer; kept out, as below
kit's delay cells (HB1 to HB4) freed for hold repair         2,298           +57.5       routed; 2,872 delay cells placed
===========================================================  ==============  ==========  ==================

A tighter skew bound did balance the tree (24 ps against 50 ps), but 563 endpoints missed hold
behind it against 391, and the repair placed 1,936 more buffers on global routes. Those misses were
not classed. Evening the
tree out after it was built spread the registers further. Leaving hold to the global-route stage
only moved the buffers there. The last two save 3% and 12%. The first is small and leaves setup 11 ps lower on global routes.
With the delay cells free, 574 more of them were placed than there are hold buffers, so the
repair's sizing took them on other paths too, and we did not want slow cells there. Neither was
kept.

So the count fell from 3,485 to 2,625 with the rebuilt partition, and not through a change aimed at
hold. The scan buffers that the gated branches cause (323) are the ones left that the tree could
remove, and a stitching that keeps a chain under one clock gate at a time is the likely cure. It
was not tried.

Power
-----

The top's own cells, from the whole sign-off runs of both layouts at the workload (TT), with the
partitions and SRAMs apart:

===============================  ===============  ===============
Figure                           c463430          bfca93f
===============================  ===============  ===============
Hold buffers                     3,485            2,625
Repair buffers (``rebuffer*``)   5,088            6,574
Placed cells                     34,510           35,561
Cell area                        5,046.7 um2      5,234.2 um2
Top's own cells                  13.0 mW          13.0 mW
Whole top with partitions        172.3 mW         172.4 mW
===============================  ===============  ===============

The 860 hold buffers fewer did not make the top smaller. Setup repair on the new partition's views
placed 1,486 more buffers, and the top's own power stayed at 13.0 mW (172.4 mW with the four
partitions and the SRAMs, whose 159.4 mW is nearly all of it).

Input buffers at the pins
-------------------------

Moving each input's buffer to its pin and taking the west inputs' hold budget 10 ps early for flat
timing (``runs/meq_top_route.rst``, Input buffers at their pins) raised the count on global routes
from 2,625 to 3,693 (79fa996, ``make top-hold-report``):

=============================== ========= ========= ========= =========
Group and cause                 Ends,     Buffers,  Ends,     Buffers,
                                bfca93f   bfca93f   79fa996   79fa996
=============================== ========= ========= ========= =========
West inputs, port budget        352       1,232     332       1,646
Scan, clock offset              177       323       367       733
Scan, port budget               3         13        3         11
SRAM inputs, clock offset       6         6         11        11
Top registers, clock offset     0         0         13        12
Met without them                -         1,051     -         1,280
=============================== ========= ========= ========= =========

The west inputs' share follows from the 10 ps. The scan share doubled with the new placement, and
no change of the tree was tried for it in this round, so the chain stitching that keeps a chain
under one clock gate remains the open cure.

Chains gathered by clock gate
-----------------------------

The scan class was the one left that the clock structure causes. The chains were stitched by
location alone, so a chain passed from one gated branch to another every few flops, and wherever
the next flop's gate put its clock later than the last one's, the shift path needed hold delay.
Placement now keeps each chain's path through its strip but gathers the flops of one clock gate
(one net on their clock pins before the tree) into a run, in the order in which the gates first
appear along the path (e32784b, ``clock_group`` in the top's placement). The partition's chains are
stitched as before.

===============================  =========  =========  =========  =========
Group and cause                  Ends,      Buffers,   Ends,      Buffers,
                                 79fa996    79fa996    e32784b    e32784b
===============================  =========  =========  =========  =========
West inputs, port budget         332        1,646      301        1,715
Scan, clock offset               367        733        9          22
Scan, port budget                3          11         3          14
SRAM inputs, clock offset        11         11         0          0
Top registers, clock offset      13         12         100        272
Met without them                 -          1,280      -          315
Total                            726        3,693      413        2,338
===============================  =========  =========  =========  =========

Behind the tree the new stitching needs 1,525 hold buffers (2,010 before), and the scan class
there fell from 270 to 5. Global route's repair then adds far fewer, and most of the ends that
met hold without their buffers are gone. The top registers' class grew from 12 to 272 buffers
on global routes, and we have not looked into which registers those are. Setup on global routes
rose from +26.1 to +39.8 ps.
