Spare cells
===========

Release 1.2 puts spare cells into both levels for a later metal-only change (Partition layout,
section Spare cells, and Integration notes, section Release 1.2). This record covers their first
layouts and the trial sign-off runs that came before any whole run. Every layout below was built
from RTL in one tree with the partition's chains gathered by clock gate.

Placement
---------

``place_spare_cells`` runs in each level's clock tree stage, after the hold repair and ahead of the
stage's legalization. Its first form put a cluster at the centre of each grid square only, and
skipped the square when the centre was blocked. That served the partition (34 clusters on a 20 um
grid), but at the top the centres of most squares fell into the soft blockages at the partitions'
pin mouths, the 12 um channels or the SRAM keep-outs: 20 clusters on a 36 um grid, and 16 on a
32 um grid, fewer for the finer grid. The proc now tries points around each centre, a tenth of the
pitch apart, and takes the nearest where the cluster stands on three rows clear of every obstacle.
Every square that holds free rows then gets one cluster, and the count follows the pitch:

========== ======== ========== ======= =======================
Level      Grid     Clusters   Cells   Share of placed cells
========== ======== ========== ======= =======================
meq_part   20 um    37         481     1.1% of 43,923
meq_top    40 um    44         572     1.6% (not routed)
meq_top    50 um    35         455     1.3% of 35,648
========== ======== ========== ======= =======================

The partition packs its cells densely, so about 1% of them takes a 20 um grid; at 40 um it would get
0.2%. The top keeps 50 um, the grid nearest 1% that was tried. Its clusters stand west of the
partitions among the SRAM stacks, in the margins north and south of the partitions, in the gap
between the partition columns and in the east merge channel. Nine of them fall in the two placement
regions and join their groups, so that legalization keeps them there.

Checks
------

The partition's clock tree stage reported its spares' clocks as the timer sees them::

   Warning: There are 68 unclocked register/latch pins.
     spare_0_sdfh0/CLK
     spare_0_sdfh1/CLK

``check_constraints`` now drops a warning whose pins are all spare cells' and keeps every other
line. On copies of that report it passed the report itself and failed it with one register pin
added (``u_gram.start$_SDFF_PP0_/CLK``), with an unconstrained endpoint added and with a loop. The
floorplan check on the top's tree database counted 6,173 of 6,173 scan flops in chains with the
spares in, and 6,173 of 6,174 once one spare flop was renamed. The layout tool's own end checks
(``clocked`` and ``timed``) passed with the spares.

Own checks on the layouts with spares (partition at 20 um, top at 50 um):

============================ ======================================================================
Check                        Result
============================ ======================================================================
``make part-check``          PASS, 18 items; coverage 7,294 of 7,294 (the placed DEF has no spares)
``make checks-floorplan``    PASS, 18 items of the partition's placed DEF and 32 of the top's tree
                             DEF
``make checks-scan-part``    PASS, 4 chains of 1,823 and 1,824 flops, 0 wrong of 2,054 bits on the
                             routed netlist with its 481 spares
``make checks-scan-top``     PASS, 20 chains with the partitions' own, 0 wrong of 11,391 bits on
                             the routed netlists with all spares
``make checks-reset-part``   PASS on the RTL and the routed netlist
``make checks-reset-top``    PASS on the RTL and the routed netlists
``make checks-layout``       PASS; partition 55.1%, top 73.8%, SLVT 8.3% of 208,961 cells
============================ ======================================================================

The scan flush also traced the chains of both routed DEFs with the spares in: 4 chains in the
partition and 20 at the top, of the same lengths as in the placed DEFs. ``flow/handoff/spares.py``
listed 481 and 455 spares from the routed DEFs, and stopped with an error on a DEF without spares and
on one with a spare left unplaced.

Trial sign-off
--------------

``signoff run --only structure,equiv,rtl,placement`` on the routed layouts, each level in a folder of
its own:

============================ ================================================================
Run                          Result
============================ ================================================================
``spare_trial_part``         PASS placement, structure, equiv, rtl; first form of the proc,
                             34 clusters, 442 spares
``spare_trial_part2``        PASS placement (4 items), structure (6), equiv (6), rtl (7); the
                             final proc, 37 clusters, 481 spares
``spare_trial_top``          PASS placement (4 items), structure (7), equiv (6), rtl (6)
============================ ================================================================

Structure found no unread input, undriven net, constant output or loop in the spares, so neither
configuration needed an ``[[allow]]`` entry. The tied inputs hang on tie cells, as the flow's other
constants do, and the open outputs have no net. The partition's rtl check rested 559 of its 22,360
compare points on random cycles (``u_apply.u_mac.u_mul_ii.high[10]`` and others), where no
difference showed in 64 runs of 20,000 cycles.

The partition's timing with its spares had a run of its own, ``signoff run --only timing``
(``spare_timing_part``), since the trial leaves out the checks that read clocks. All eight passed:
``constrained`` counted 0 register clock pins without a clock and 0 registers clocked in no mode,
so the tied spare clocks need no entry there either. Setup at SS was +35.2 ps and hold at FF
+5.7 ps, in shift and functional modes alike, with the worst hold path ending on a scan input
(``u_gram.u_mac_b.tag[4][3]$_DFF_P_/SI``). ``make part-hold-report`` counted 1,418 hold buffers in
the routed layout, 22 on shift paths and 1,396 on functional ones, as without spares. The top's
run (``spare_timing_top``, with this partition's views) passed all eight as well, ``constrained``
again without a register clock pin lacking a clock, at +32.2 ps setup and +7.0 ps hold.

Area
----

From ``make checks-layout`` (cells without fill, decap and taps), against release 1.1's sign-off
figures:

========== ================ ================ ============== =================
Level      With spares      Without spares   Spares         Release 1.1
========== ================ ================ ============== =================
meq_part   6,455.8 um2      6,388.9 um2      66.9 um2       6,380.89 um2
meq_top    5,415.8 um2      5,352.5 um2      63.3 um2       5,092.84 um2
========== ================ ================ ============== =================

A cluster takes 1.81 um2. Without its spares the partition is 8 um2 over release 1.1, and the top
260 um2. Neither level has had the power and area work of release 1.2 yet. The top also varied from
build to build: its worst setup slack after the tree was +15.4 ps in one build and -139.1 ps in the
next, already before the spares went in, and the repair on global routes brought the second to
+27.3 ps after routing.

Not checked
-----------

No whole sign-off run has been made with the spares, so power, IR drop, DRC, LVS, crossings and
the bench on the netlists have not seen them. The own checks of power, BIST and flat timing were not
run, nor was a whole ``make handoff``: only its two spare lists were made.
