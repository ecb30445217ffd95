Release 1.4 top layout
======================

Release 1.4 lays the top out anew from ``rtl/``, which now holds revision 3 of the specification and
six mends of the top's dispatch, loading and register block (Plan, section Release 1.4). The
partition is release 1.2's: its RTL, scripts and views are unchanged, and make rebuilds it byte for
byte. This record covers the mends' tests, the layout tries on the new netlist and the sign-off
runs.

The mends and their tests
-------------------------

Each mend has a test that fails on the RTL before it (ecbf4f0, revision 3 without the mends) and
passes after it. Seven ride in the system bench, chained behind the run on the same theme, since
the sign-off command takes twelve runs at most. Where the ports cannot pin the cycle, the register
unit bench ``events_tb`` places each event on a chosen ``clk`` edge and sweeps it over an ``hclk``
period.

========================================== ============================================================ ============
Test                                       Failing line or count at ecbf4f0                             After
========================================== ============================================================ ============
``mask_zero``, ``mask_zero_running``       12 of the waiting job's samples still not taken 40 us after   pass
                                           ``PART_MASK`` was written 0xF, ``STATUS`` 0x54
``config_traffic``                         a gap at all 39 job changes, 9.118 cycles per RE              8.000, no gap
``short_job``                              40-cycle gap at the first RE of job 3 of 21/1/21 RBs          no gap
                                           (8.062 cycles per RE), two gaps in the mix
``halt_after_jobs``                        ``HALTED`` read one 0.012 us after the fabric reset while     pass
                                           the job still took 249 estimate and 63 sample words
``done_before_reset``                      76 of 88 jobs not reported                                    0 of 88
``error_pair``                             ``STREAM_ERROR`` missed in 34 of 82 jobs                      0 missed
``events_tb``: ``test_halted``             30 of 30 cases                                                pass
``events_tb``: ``test_completion_reset``   204 of 264 cases                                              pass
``events_tb``: ``test_error_runs``         29 of 120 cases                                               pass
``events_tb``: ``test_error_reset``        50 of 66 cases                                                pass
``events_tb``: ``test_bist_reset``         65 of 66 cases                                                pass
``events_tb``: ``test_order``              30 of 60 cases (``BUSY`` half)                                pass
========================================== ============================================================ ============

The dispatch and loading mends went in three steps, each judged by ``short_job``:

#. The configuration taken into a copy in the core on arrival and applied at the job boundary, and
   the noise bank freed RB by RB in the last symbol of the job that reads it, with each RB's
   exponent word read once. The 21/1/21 case and ``config_traffic`` passed, but the mix still lost
   four slots wherever a one-RB job, then a one-RB job in one symbol, then a job of 15 or more RBs
   came in a row (8.020 cycles per RE).
#. Noise in four packed writes per RB in place of five (Plan, Data order and jobs). The third job's
   first RE then came two slots late: its 84 writes ended at T+104, where T is the first job's last
   RE, against the RE's decision at T+101.
#. The estimate memory's subcarrier opens to the next job two cycles after its sample, the next
   job is taken in the cycle that writes the last estimate word of the one before, the exponent
   word goes beside word 2 of the RB's first subcarrier, and a subcarrier may start while its last
   word still waits in the pin register. The last noise write now ends at T+98 and the exponent
   word at T+101, and every mix runs at 8.000 cycles per RE, with no cycle to spare in that case.

The core reset mend counts completions that cross in the first three cycles of the reset, so
``DONE_COUNT`` restarts at the end of the fourth (Interface chapter, Interrupt coalescing). The
bench's coalescing model follows that rule and fails on register blocks that restart a cycle early
or late, drop those completions or hold them for ``COUNT``.

Layout tries
------------

The top's stages of release 1.2 ran unchanged on the new netlists until global route, where each
netlist brought a new reason to stop on pins over the 320 ps slew limit.

#. Revision 3 before the mends (``layout_rev3``): six pins, on west input delay cells
   (``HB1xp67``) that stood beside their pins and drove 44 um to their registers. The delay cell now
   stands beside its input's loads, and the pin's buffer drives the wire. The stage then passed
   (setup +23.1 ps after the tree, +75.2 ps on global routes).
#. With the first mends (``layout_mends``): hundreds of pins, all across the register strip's
   south edge. The core's copy of the configuration added some 450 flops to the strip, its gates
   spilled into the channel between the SRAM stacks, and 1,121 nets crossed the strip's edge there
   (release 1.2: 620). Global routes bent round the edge: a 12 um connection took 35 fF. With the
   job queue's entries left out of the strip's placement group, 492 nets crossed, and a load pin
   within 20 um of its driver took its buffer beside the driver. Global route then ended at
   +55.2 ps with no pin over its limit.
#. With the packed noise (``layout_packed``): 44 pins still over the limit after three rounds of
   buffers, again at the strip's edge. Counted from the first global route's guides, over 100
   vertical wires crossed that edge in every 2 um of the channel, where M3 and M5 hold about 96
   tracks; the upper west SRAMs' wiring crosses there too. M7 is now open over the channel as over
   the partitions, and the first global route read +11.6 ps with no pin over its limit.

Partial sign-offs (``--only timing,layout,logic``) on the routed layouts:

============ ========== ============ =========== ======================================================
Run          Commit     Setup (SS)   Hold        Result
============ ========== ============ =========== ======================================================
trial_rev3   0b4dbb6    +22.7 ps     +4.1 ps     19 checks passed
trial_mends  5e2d7b5    +33.7 ps     +0.4 ps     19 checks passed
trial_packed d29719f    +21.6 ps     +1.7 ps     19 checks passed
============ ========== ============ =========== ======================================================

The function run of 1a37290 (``--only lock,design,bench,coverage,mutants``) passed every item:
bench 16 of 16, coverage 3 of 3, and mutants 27 of 30 over all modules and 16 of 20 in control
(``runs/mutants.rst``). Its first try failed ``error_pair``, which had reached only 15 of its 16
phase bins in 96 jobs in the sign-off command's build, and now takes up to 256.

Whole runs
----------

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of 1a37290 (run ``record_1_4``) rebuilt
the partition byte for byte and the top from ``rtl/``, in 3 minutes from the build cache, and ran
both sign-offs and every own check in 33 minutes:

.. code-block:: text

   SIGNOFF PASS meq_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS meq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  flat timing: SS setup +16.1 ps (sign-off +21.6), SS hold +21.0 ps (sign-off +21.1), FF hold +0.5 ps (sign-off +1.7)
   PASS  power figures at corner TT: standard cells 73.17, 2.31, 19.19 mW and SRAMs 8.94, 1.68, 3.49 mW at full load, idle, one partition

Its figures stand in ``runs/signoff.csv``, which the release bars compare against. ``lock`` is not
applicable in a clone outside the project's folder, and ``signoff lock`` passes in the project's
folder.

================================== ===================== =====================
Figure, top                        Release 1.3           Release 1.4
================================== ===================== =====================
cells after synthesis              22,150 (reference)    23,223
placed cells                       29,610                30,702
cell area                          4,694.1 um2           4,904.3 um2
utilization                        73.2%                 73.4%
setup at SS, sign-off              +20.3 ps              +21.6 ps
hold at FF, sign-off               +1.4 ps               +1.7 ps
flat setup at SS, hold at FF       +16.1, +2.8 ps        +16.1, +0.5 ps
power at the workload (TT)         132.00 mW             131.89 mW
standard cells at full load        72.97 mW              73.17 mW
static IR drop                     0.974%                0.974%
clock slew                         42.6 ps               57.8 ps
================================== ===================== =====================

Release 1.3's figures are from its release run of e281f99. The clock slew, 57.8 ps against the
limit of 60 ps, and flat hold at FF, +0.5 ps, have the least margin.

``make handoff`` in the same clone built every view and read it back in 4 minutes, with no miss:

.. code-block:: text

   Liberty SS: 1288 port sides, largest gap -4.25 ps (ahb_hrdata[17] min); 1 over 2 ps
   Liberty TT: 1288 port sides, largest gap -2.62 ps (ahb_hrdata[17] min); 1 over 2 ps
   Liberty FF: 1288 port sides, largest gap -1.94 ps (ahb_hrdata[17] min); 0 over 2 ps
   PASS  handoff views read back: 0 misses (tolerance 5 ps)

Release 1.3's miss at ``ahb_hrdata[1]`` (5.12 ps) is gone with the new layout, and its row in
``signoff/pending`` with it. The cause found in release 1.2 stays in the layout tool's model writer,
so the largest gap, at ``ahb_hrdata[17]``, is still on the read data. Against release 1.3's
hand-off, the top LEF's 679 pins are the same in name, direction, layer, shapes and order
(``flow/handoff/lef_compare.py``), and the Liberty arcs move as the Integration notes give.

Release run
-----------

Release 1.4 is commit 2d94c4d, tagged ``v1.4``: the design of 1a37290 with the record run's figures
in ``runs/signoff.csv``. In a fresh clone of 2d94c4d, ``make signoff SIGNOFF_ARGS=--release``
(run ``release_1_4``) rebuilt both levels, the same layouts as the record run, in 5 minutes from the
build cache, and held them to the release bars, with every own check passing, in 45 minutes:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS meq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  flat timing: SS setup +16.1 ps (... sign-off +21.6), SS hold +21.0 ps (... sign-off +21.1), ... FF hold +0.5 ps (... sign-off +1.7)

The figures of the own checks that this record quotes (flat timing, power, cell area, utilization
and SLVT share) equal the record run's. ``make handoff`` there read every view back
with no miss, the largest gap again -4.25 ps at ``ahb_hrdata[17]`` (hold, SS).
