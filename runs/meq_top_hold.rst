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
on global routes (next section). Setup on global routes rose from +26.1 to +39.8 ps.

Top registers behind the staging gate
-------------------------------------

All 272 buffers of the top registers' class at e32784b serve the spine's staging registers, which
hold an RE's sample and its three exponents until its beats (``u_spine.staged_*``, 146 registers
under the clock gate ``u_spine.u_staging_gate``). 100 of their D inputs fall under the 5 ps
margin without the buffers. Each path is a launch register's QN and one inverter (five have a
repair buffer as well), all within ``clk``, and in every one the staging register's clock comes
later than the launch register's:

=======================================  ============================  ====  =======  ============  ============================
Launch registers (gate)                  Capture registers             Ends  Buffers  Offset (ps)   Cause
=======================================  ============================  ====  =======  ============  ============================
``u_west_in.smp_data`` (``u_smp_gate``)  ``u_spine.staged_sample``     85    221      49.5 to 61.6  clock offset, staging branch
``u_west_in.smp_exp`` (``u_smp_gate``)   ``u_spine.staged_smp_exp``    3     5        54.8 to 57.9  clock offset, staging branch
``u_interp.h_exp`` (``u_shift_gate``)    ``u_spine.staged_h_exp``      6     23       60.9 to 62.4  clock offset, staging branch
``u_interp.noise_exp`` (``u_exp_gate``)  ``u_spine.staged_noise_exp``  6     23       62.6 to 63.4  clock offset, staging branch
total                                                                  100   272
=======================================  ============================  ====  =======  ============  ============================

The class counts are those of ``make top-hold-report`` on ``5_1_groute.odb`` of e32784b
(``reports/hold_5_1_groute.txt``, rerun unchanged at the head):

.. code-block:: text

   hold_report: 5_1_groute, 2338 hold buffers, 413 endpoints under 5 ps without them
   top_registers              clock_offset         100      272

The split by launch register was read in a session opened as the report's, with the same removal,
global route and classing (a one-off script, not kept in the repository). The offset is the
report's own, the capture clock less the launch clock and the reconvergence credit, plus the
8 ps of uncertainty. 67 of the buffers were placed behind the tree (their names are in
``4_cts.def``) and 205 on global routes. On
``4_cts.odb`` the same reading finds 18 of these ends (6 from each of ``smp_data``, ``h_exp`` and
``noise_exp``) at 38.1 to 39.7 ps, which matches the report's 18 ends and 25 buffers there. Note
that the report routes again after the buffers are taken out, without the stage's M7
adjustments, so its offsets are not quite the stage's. On the stage's routes with the buffers
in, ``staged_noise_exp[1]`` sees 54.6 ps where the report's classing takes 63.4 ps.

In early arrivals on the same routes (``arrival_min_rise`` at the CLK pins), the staging registers
are clocked 5 to 17 ps after their sample registers and 18 to 21 ps after the exponent registers.
Their mean, 310.2 ps, is the latest of the 28 clock gates whose registers belong to the top (the
next is 305.0 ps). The rest of the offset is the 8 ps of uncertainty and the constraints' derates
(5% each way) on the part of the tree that launch and capture do not share. That part starts high
up, below ``clkbuf_leaf_0_clk``, because the tree hangs the staging gate on a branch through the
spine (``clkbuf_3_0_0_clk``) while the launch gates sit on the other one (``clkbuf_3_1_0_clk``). The
gate's feed ``clkbuf_leaf_5_clk`` stands at (178.4, 115.0) um, 101 um from the gate at (117.2, 74.8)
um, and the same net also runs 126 um further east to ``clkbuf_7_0_0_clk`` (174 um half-perimeter).
``clkbuf_leaf_12_clk``, 3 um from the gate, feeds seven other gates. The lines below are from
``report_checks -path_delay min -format full_clock_expanded -fields {input_pin slew cap}`` on
``5_1_groute.odb`` with global-route estimates, at FF:

.. code-block:: text

    Cap   Slew  Delay   Time   Description
    43.9   18.5   17.0  202.6 ^ clkbuf_leaf_3_clk/Y (BUFx12_ASAP7_75t_SL)
           54.2   14.0  216.5 ^ u_west_in.u_smp_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
   ...
           17.0    0.7  296.5 ^ u_west_in.smp_data[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   ...
    37.0   14.8   18.2  217.1 ^ clkbuf_leaf_5_clk/Y (BUFx12_ASAP7_75t_SL)
          116.2   38.5  255.6 ^ u_spine.u_staging_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
     1.7   14.2   21.1  276.7 ^ u_spine.u_staging_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   ...
           22.8    1.2  355.6 ^ u_spine.staged_sample[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                   8.0  363.6   clock uncertainty
                 -15.7  347.9   clock reconvergence pessimism

The long feed explains why most of the buffers came on global routes. On placement estimates at
``4_cts.odb`` the wire into the gate takes 11.8 ps in early arrivals with 54.9 ps slew, and on
global routes 33.2 ps with 122.5 ps slew (late at FF, 38.5 ps and 116.2 ps, as above).

The chain change touches neither these paths nor the tree script. It changes the nets that placement
sees, because a flop's SI hangs on its predecessor's QN net. We compared the routed DEF of e32784b
with that of 0e8f363, which its sign-off run kept (``top_route_8``). 79fa996 changed only the repair
behind the tree and was rebuilt from the tree on the same placement, so it should have the same
tree. In 0e8f363, 44 of the 146 staging registers followed another staging register in their chain,
and 142 do now. Timing-driven placement moved the flops and the gate, which stood at (117.2, 84.5)
um, and the tree builder made another tree on the new placement. In 0e8f363 the staging gate had a
leaf of its own 0.3 um away, and that leaf hung from ``clkbuf_leaf_3_clk``, which also feeds the
sample gate. Timed on both routed DEFs with the platform's extraction rules
(``extract_parasitics -for_timing``), the sample paths' offsets were 21.3 to 31.9 ps (median 27.2) in 0e8f363 and are 26.8
to 38.1 ps (median 32.0) now. The reconvergence credit of ``staged_sample[35]`` fell from 19.5 to
12.5 ps with the higher common point. The exponent paths hardly moved (32.3 to 43.5 ps before, 36.3
to 37.5 ps now).

On the extracted routes of e32784b the feed and gate take 30.5 ps where global routes gave
59.6 ps, and the staging ends keep 40.5 to 70.8 ps of hold slack with their buffers against the
5 ps margin. So the repair on global routes buffered for an offset that the detailed route does
not show. We did not time the routed layout without the buffers, so how many of the 272 it still
needs is open.

Two ideas follow from this, and neither was tried. After the tree is built, the staging gate's
clock pin could be moved to the nearest leaf on the branch of its launch gates, much as the tree
stage already moves the port registers' leaves. Hold repair on global routes could also use the
estimates that follow extraction (``estimate_as_extracted``), which the stage now sets only for
its limit repair, so that long clock feeds are priced as the router builds them. The layout of
79fa996 is no longer kept, so its tree is taken from 0e8f363 and was not read directly. Why the
tree builder chose the far leaf was not found out.

Hold by design (release 1.2)
----------------------------

Release 1.2 removes the causes named above instead of repairing them. Each west input gets one
delay cell beside its pin's buffer, the staging gate is checked against its launch gate's branch,
hold repair works on wires priced as extraction will price them and aims at the margin alone, and
the report now counts every class against the target of at most 800 hold buffers after routing,
SRAM inputs included. The run record is ``runs/top_flow_1_2.rst``.

The head (7b0a055) was built from its netlist and classed with the new report. "Delay cells" is
the build of e4d7d16, "SRAM gates" that of 525f641, which also has the SRAMs' clock gates of
f2435c3. All three are classed on the routed database (``make top-hold-report-routed``):

=============================== ========= ========= ========= ========= ========= =========
Group and cause                 Ends,     Buffers,  Ends,     Buffers,  Ends,     Buffers,
                                head      head      e4d7d16   e4d7d16   525f641   525f641
=============================== ========= ========= ========= ========= ========= =========
West inputs, port budget        314       1,475     248       244       297       398
SRAM inputs, clock offset       11        37        2         0         0         0
Top registers, clock offset     0         0         5         5         0         0
Scan, clock offset              2         5         4         4         1         2
Scan, port budget               3         16        3         11        3         9
Met without them                \-        356       \-        25        \-        21
Total hold buffers                        1,889               289                 430
West input delay cells                    0                   317                 336
=============================== ========= ========= ========= ========= ========= =========

.. code-block:: text

   hold_report: 5_2_route, 430 hold buffers, 301 endpoints under 5 ps without them
   hold_report: target at most 800 hold buffers after routing, every class counted: within it by 370
   hold_report: 336 west input delay cells besides, one a west input at most, not hold buffers

The west inputs still take about one hold buffer each beside their delay cell. Their register is
at the mean arrival, but the input delay's reference pin shares no clock path with it, so the
derates on some 240 ps of latency at FF count in full, and a path needs about 58 ps behind the pin
buffer. The kit's slowest delay cell, HB4 (RVT), gives 40 ps. The 356 buffers that met hold without
them at the head came from hold repair padding ends that already met the margin, and from the
staging gate's long feed as priced on global routes. Both are gone with the estimates that follow
extraction and repair to the margin alone.

No SRAM data pin misses hold in the layout with the SRAM gates. Each gate is fed one to three
buffers up the tree from the leaf that clocked its SRAM before, so that the clock pin lies within
14 ps of that leaf's arrival (``runs/top_flow_1_2.rst``, SRAM clock gates).
