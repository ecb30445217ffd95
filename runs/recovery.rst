Threshold recovery after routing
================================

Both levels leave routing with setup slack to spare on most paths, and many of the cells on those
paths are LVT or SLVT cells that placement and repair chose on the way. After routing we move each
such cell one threshold up (SLVT to LVT, LVT to RVT) wherever every path through it keeps a stop,
and we stop each level at a value set by its gap to flat timing. In ASAP7 the three flavours of a
cell share footprint and pins, so the step is a ``swapMaster`` on the routed database and needs no
new route.

How the flow runs it
--------------------

Each level has one new stage after its detailed route:

============================= ============================================== =============================
Stage                         Reads                                          Writes
============================= ============================================== =============================
``flow/part/6_recover.tcl``   ``build/part/5_route_base.odb`` and ``.spef``  ``build/part/5_route.*``
``flow/top/6_recover.tcl``    ``build/toppnr/5_2_route_base.odb`` and        ``build/toppnr/5_2_route.*``
                              ``.spef``, the partition's views
============================= ============================================== =============================

The routing stages are unchanged. Make renames what they write to ``5_route_base.*`` and
``5_2_route_base.*``, and the recovery writes the database, DEF and netlist under the routed stage's
old names. The views, the GDS, the pictures, the own checks and both sign-off configurations
therefore read the recovered layout without a new path, and ``signoff/*.toml`` is unchanged. We
chose this over a new ``6_final`` name, which would have touched the views stage, the GDS and
picture rules, ``scripts/checks.mk`` and both ``[files]`` tables.

The stage reads the parasitics that ``scripts/extract_spef.tcl`` writes from the base database, the
same extraction that flat timing uses, and never extracts in its own session, since extraction drops
the router's patches from the database that the session would then write. It times SS and FF
together, with the routing stage's constraints (``scan_en`` free in the partition, the top's
``read_top_constraints``).

The steps in ``flow/common/recover.tcl`` are:

#. Every SLVT logic cell, most slack first, steps to LVT. A cell whose paths all keep more than
   250 ps over the stop steps without a check. Any other step is timed at once: where a path
   through the cell, or through a cell that drives its inputs, falls under the stop, the cell
   steps back.
#. Every LVT cell, those of step 1 included, steps to RVT in the same way.
#. Paths that fell under the stop through a neighbour's step give back the steps of their cells
   and of the cells that load their nets.
#. Registers at the end of a hold path under the lesser of the base's worst hold and 5 ps step
   back.

Clock buffers, clock gates and every cell that drives a clock net keep their threshold, so the
insertion delay that the top balanced against is unchanged. So do dont_touch cells (the top's
input buffers and reset bypass), fill, decap and taps. The RVT XOR2 and XNOR2 cells are never a
target, because their FF views lack timing groups. In the partition, the cells on the paths through
its data ports and ``rst_n`` keep their thresholds too (2,122 cells, registers included). A first
version recovered them with the rest, and the partition's SS view then gave ``in_valid`` and
``rst_n`` up to 126 ps more setup. The top built on those views took 2,788 buffers in setup repair
on global routes, where the baseline's took none, and came out with 35,783 logic cells against the
baseline's 32,402.

The stage stops with an error if any cell changed in more than its threshold, moved, was added or
was removed, or if setup ends under the stop.

The stops
---------

A stop is the setup slack at SS, in the layout timer, below which a level is not recovered. Flat
timing of the top with its four partitions must end at +15 ps or more at SS, so each level's stop
is 15 ps plus its gap to flat timing, or to its own sign-off where that is larger. We measured the
gaps on the baseline build of commit 7b0a055:

================================================ ============== ==============
Setup slack at SS, baseline                      Partition      Top
================================================ ============== ==============
Layout timer, end of the routing stage           +29.0 ps       +40.0 ps
Flat timing, paths of the level                  +29.01 ps      +40.02 ps
Own sign-off (``signoff run --only slack``)      +36.2 ps       +46.4 ps
Layout timer less flat timing                    0.0 ps         0.0 ps
Layout timer less sign-off                       -7.2 ps        -6.4 ps
Starting stop                                    16 ps          16 ps
================================================ ============== ==============

Hold at FF on the same baseline read +7.0 ps (partition) and +7.7 ps (top) in the layout timer,
+6.5 ps and +7.8 ps at sign-off, and +6.96 ps in flat timing, inside a partition. The flat figures
come from ``make checks-flat-timing`` and a first form of ``make checks-flat-split``, which split the
paths by their ends alone, on the baseline's final netlists and parasitics (the partition's
worst path ends at ``u_gram.u_mac_a.u_acc_im.sum[12]``, the top's at ``u_interp.half0[1][1][22]``).
The sign-off figures come from ``signoff run --only slack`` on each level, the top with the
baseline's partition views.

Flat timing reads the same worst path as each level's own timer, so the gap on the worst path is
0 ps at both levels, and both sign-off runs read more slack than the layout timer (7.2 ps in the
partition, 6.4 ps at the top). Both levels therefore start at a stop of 16 ps, the guard plus 1 ps.

The gap is a property of each path, though, not of the level. Once the partition was recovered,
its paths near the stop were other ones, and on those flat timing read up to 6.4 ps less than the
partition's own timer. The loop found this and raised the partition's stop.

The loop
--------

``make recover-loop`` recovers the partition, writes its views again, builds the top on them and
recovers it, and then runs ``make checks-flat-split``. That check reads the final netlists and
parasitics as ``make checks-flat-timing`` does and splits the worst paths at SS and FF by where they
run: inside one partition, in the top, or across a partition's edge. Where setup at SS is under
15 ps, each level's stop rises by the shortfalls of the classes that run through it, added up and
rounded up to whole picoseconds, and the loop goes round again. A flat hold miss stops it.

A new partition stop changes the partition's views, and the top is then built again from synthesis,
which depends on them. That takes about 10 minutes a try, but it keeps ``make`` honest: a clean
build with the same stops gives the loop's last try exactly. An earlier form of the loop gave the
same first try, to the last figure, in two runs.

The committed loop (``make recover-loop`` at commit 4515990, logs in ``build/checks``) went round
twice:

===== ============ ============ ============ ============ ============ ============ ====================
Try   Stops (ps),  Partition,   Top,         Flat setup   Flat setup   Flat setup   Flat hold at FF
      partition    own timer    own timer    inside       in the top   across an
      and top                                                          edge
===== ============ ============ ============ ============ ============ ============ ====================
1     16, 16       +16.0 ps     +16.0 ps     +9.62 ps     +16.01 ps    +13.12 ps    +6.94 ps
2     24, 18       +24.0 ps     +18.1 ps     +16.48 ps    +18.13 ps    +18.91 ps    +6.95 ps
===== ============ ============ ============ ============ ============ ============ ====================

In the first try the worst flat path ran inside partition 0 and ended at
``u_apply.u_mac.b_q[14]``, 6.4 ps below the partition's own figure for it. The worst path across an
edge was a scan path into partition 1 (``u_gram.select_left_b[7]/SI``). The partition's stop rose by both shortfalls (5.38
and 1.88 ps, 8 ps rounded up) and the top's by the second (2 ps). Adding the shortfalls is
conservative: the path across the edge runs through the partition's port cone, which keeps its
thresholds, so it needed only the top's rise. In the second try the same partition path read
+16.48 ps, 7.5 ps below the partition's +24.0 ps, and every class met the guard. Flat hold at SS
was +22.17 ps and at FF +6.95 ps, both inside a partition on scan paths, as on the baseline.

Each level's own sign-off then ran on the loop's result (``signoff run --only slack``). The
partition read +28.6 ps, 4.6 ps over its own timer. The top read +15.08 ps, 3.0 ps under its own
+18.1 ps: the worst path, from ``u_east_merge.east_last`` to ``u_dispatch.job_done_tag[14]``, runs
a long chain of repair buffers, and sign-off's extraction makes that wire slower than the flow's
rules do. That met the guard by 0.08 ps, so the top's stop went up by 2 ps to 20 ps. At 20 ps the
top's sign-off read +17.4 ps, and flat setup at SS +16.48 ps inside a partition, +19.99 ps in the
top and +22.92 ps across an edge, with flat hold at FF still +6.95 ps. The project's own check
against that sign-off report (``make checks-flat-timing TOP_SIGNOFF_REPORT=...``) passed::

   PASS  flat timing: SS setup +16.5 ps (TNS 0.0, flop to flop +229.3, sign-off +17.4), SS hold
         +22.2 ps (... sign-off +25.7), ... FF setup +276.8 ps (...), FF hold +7.0 ps (TNS 0.0,
         flop to flop +150.2, sign-off +10.5) ...

The committed stops are ``PART_RECOVER_STOP`` (24 ps) in the Makefile and ``TOP_RECOVER_STOP``
(20 ps) in ``flow/top/top.mk``. ``make recover-loop`` starts again from 16 ps at both levels
(``PART_RECOVER_START``, ``TOP_RECOVER_START``), so it repeats the search and ends at 24 and 18 ps.
It judges flat timing only, so the top's 2 ps for its own sign-off come on top of it.

Results
-------

The figures below are those of the committed stops, 24 ps in the partition and 20 ps in the top,
against the baseline of commit 7b0a055. The partition's are the loop's second try; the top was
recovered again at 20 ps from the same routed database (``make top-recover``). The partition's
routing stage gave the same database as the baseline's (``5_route_base.odb``, MD5 ``289fb237...``),
so its before and after share one layout. The top is built again on the recovered partition's
views, and its placement and repair came out otherwise than on the baseline: 34,417 logic cells
against 32,402, 5,181.16 um2 against 4,900.56, and +63.0 ps of setup after routing against
+40.0 ps. The top's columns therefore give both the baseline and the rebuilt top before recovery.

Timing and cells, from each stage's log (``recover:`` lines, ``build/part/6_recover.log`` and
``build/toppnr/6_recover.log``), flat timing from ``make checks-flat-split`` and sign-off from
``signoff run --only slack``:

=================================== ============ ============ ============ ============ ============
Figure                              Partition    Partition    Top,         Top,         Top
                                    before       after        baseline     rebuilt      after
=================================== ============ ============ ============ ============ ============
Setup at SS, own timer              +29.0 ps     +24.0 ps     +40.0 ps     +63.0 ps     +20.0 ps
Setup at FF, own timer              +444.7 ps    +397.8 ps                 +309.4 ps    +278.7 ps
Hold at SS, own timer               +22.2 ps     +22.2 ps                  +21.0 ps     +25.7 ps
Hold at FF, own timer               +7.0 ps      +6.9 ps      +7.7 ps      +7.4 ps      +10.6 ps
Setup at SS, flat, own paths        +29.01 ps    +16.48 ps    +40.02 ps                 +19.99 ps
Setup at SS, own sign-off           +36.2 ps     +28.6 ps     +46.4 ps                  +17.4 ps
Setup at FF, own sign-off           +447.9 ps    +443.7 ps    +280.6 ps                 +265.5 ps
Hold at SS, own sign-off            +21.6 ps     +21.9 ps     +22.7 ps                  +25.7 ps
Hold at FF, own sign-off            +6.5 ps      +6.6 ps      +7.8 ps                   +10.5 ps
Logic cells                         43,470       43,470       32,402       34,417       34,417
RVT                                 31,725       35,745       24,171       25,888       30,859
LVT                                 8,306        6,095        4,835        5,080        2,497
SLVT                                3,439        1,630        3,396        3,449        1,061
SLVT share                          7.9%         3.7%         10.5%        10.0%        3.1%
Cell area (um2)                     6,380.89     6,380.89     4,900.56     5,181.16     5,181.16
Leakage at SS, timer's activity     0.350 mW     0.246 mW                  0.426 mW     0.197 mW
Internal power at SS, same          39.55 mW     38.42 mW                  26.65 mW     24.59 mW
Total power at SS, same             71.76 mW     70.43 mW                  49.21 mW     46.79 mW
=================================== ============ ============ ============ ============ ============

Logic cells leave out fill, decap and taps, and the area counts them alike. In the partition 5,302
cells changed (1,282 SLVT to LVT, 527 SLVT to RVT, 3,493 LVT to RVT), and in the top 5,662 (691,
1,697 and 3,274). The SLVT share falls to 3.7% and 3.1%, far under the limit of 28% of cells. The
power at SS is the stage's own estimate, with a tenth of the cycles toggling at the inputs, and
serves only to compare before with after. Flat hold is given under the loop above.

Power of the standard cells at TT over the workload, from ``make checks-power`` on the baseline's
netlists and on the recovered ones (``CHECKS=build/runs/power_base`` and
``build/runs/power_after20``, both levels together, four partitions counted):

=================== ================ ================ ============
Full load (mW)      Baseline         Recovered        Change
=================== ================ ================ ============
Internal            51.74            51.13            -0.61
Switching           34.18            33.79            -0.39
Leakage             0.271            0.165            -0.105
Total               86.19            85.09            -1.10
Idle total          4.39             4.09             -0.30
One partition       23.80            23.34            -0.46
=================== ================ ================ ============

A third run (``CHECKS=build/runs/power_topbase``) takes the recovered partition with the rebuilt top
before its recovery, and so splits the change between the levels:

=============================== ============ ============ ============ ============
Full load, change (mW)          Internal     Switching    Leakage      Total
=============================== ============ ============ ============ ============
Partitions, with the top's      -0.44        -0.35        -0.068       -0.86
rebuild
Top                             -0.17        -0.04        -0.038       -0.24
=============================== ============ ============ ============ ============

The first row holds the top's rebuild as well, which cannot be told apart from the four
partitions' recovery here. The recovered layouts at the loop's top stop of 18 ps and at 20 ps gave
the same full-load figures to 0.01 mW.

Idle power is 4.8% of full load and one partition 27.4%, both inside their limits, and the SRAMs are
unchanged (36.61 mW at full load).

The change at full load is 1.3%, against the 10% that release 1.2 asks of the standard cells.
Leakage at TT is a small part of the total here, so the thresholds give back little even though
leakage falls by 39%. Switching power falls as well, since a higher threshold loads its input net
less (INVx1 takes 0.62 fF in RVT against 0.67 fF in SLVT at TT), and internal power falls by 0.61
mW. Threshold recovery alone will not reach the standard-cell target of 77.5 mW.

Threshold steps against the timer's own recovery
------------------------------------------------

On the partition's routed database, with the same parasitics, constraints, kept cells and stop
(24 ps), ``make part-recover RECOVER_METHOD=repair`` has the timer's own power recovery take the
place of the threshold steps::

   repair_timing -recover_power 100 -setup_margin 24 -skip_size_down -skip_pin_swap \
       -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_remap

It changed no cell. Run again in a scratch session with smaller sizes allowed, and again with a
margin of 0 ps, it still changed none:

==================================== ========= ========== ========== ===========
Partition, stop 24 ps                Cells     SLVT       Leakage    Setup
                                     changed   share      at SS      at SS
==================================== ========= ========== ========== ===========
Before                               0         7.9%       0.350 mW   +29.0 ps
Threshold steps (swapMaster)         5,302     3.7%       0.246 mW   +24.0 ps
``repair_timing -recover_power``     0         7.9%       0.350 mW   +29.0 ps
==================================== ========= ========== ========== ===========

The timer's recovery does nothing on routed wires here, so the flow keeps the threshold steps. The
option stays for a later version of the timer; the stage's own check stops it if it ever changes
more than thresholds, moves a cell or adds one.

Smaller sizes
-------------

Smaller sizes change pins, so they need an ECO route, and they were not made. We counted, in a
session on the recovered partition with the stage's parasitics and constraints, the logic cells
that have a smaller size of the same function and threshold and keep much slack over the stop:

=============================== ============ ============
Slack over the 24 ps stop       Cells        Their area
=============================== ============ ============
50 ps and more                  8,615        570.2 um2
100 ps and more                 7,579        496.4 um2
400 ps and more                 4,517        261.1 um2
=============================== ============ ============

That is 17% of the 43,440 logic cells and 7.8% of the area at 100 ps, so smaller sizes may still
pay in area and in switching power, since a smaller cell loads its input net less. The timer's own
recovery, which would have made them, changed nothing on the routed database (above), and a
sizing step of our own, with an incremental route, was not written. It is the next step.

What was not done or checked
----------------------------

* Smaller sizes were not tried on a routed database, for the reason above, so the ECO route that
  they need is untried here.
* Only the slack check of sign-off ran after recovery, at both levels. The routing, DRC, LVS, power
  and IR checks did not run on the recovered layouts. A threshold step changes only the cell that a
  placement names, so the routes are the base's, but the GDS is built again from the new DEF and
  was not judged. The top's sign-off ``power_mw`` was not measured.
* The loop judges flat timing only. The top's sign-off read 3.0 ps less than its own timer at the
  loop's stop of 18 ps, against 6.4 ps more on the baseline, so the committed top stop of 20 ps
  rests on one sign-off run. ``make recover-loop`` itself gives 24 and 18 ps.
* The loop adds the shortfalls of the path classes that run through a level, which raised the
  partition's stop by 2 ps more than the path inside it needed.
* A new partition stop builds the top again, and the top does not come out as on the baseline even
  when the partition's port arcs are unchanged (within 0.5 ps here). The top rebuilt on the
  recovered views took 2,084 hold buffers in the tree and global-route stages against the
  baseline's 1,908, ended routing at +63.0 ps of setup against +40.0 ps, and has 5.7% more logic
  area by the count above (5,181.16 against 4,900.56 um2). Recovery itself changes no area. The
  top's area and hold buffers belong to its own flow, and sign-off's ``cell_area_um2`` was not
  read on this build; both are to be judged on release 1.2's final build.
* The TT power of each level alone was not split out of ``make checks-power``, which times both
  levels together; the split above comes from a third run with the recovered partition and the
  rebuilt top before its recovery.
