Bench runs after release 1.4
============================

Two statements of release 1.4's documents promised more than the design does: that a change of job
never costs a slot, for any mix of job sizes, and that ``STATUS.CONFIG_PENDING`` clears within
eight ``hclk`` cycles of any write. The runs below measure what the design does. The Plan, the
Interface chapter, the Integration notes and the README now state these figures. The RTL is the
tag's, and so are the runs of the sign-off bench.

Starts of the engine (run ``starts_1``)
---------------------------------------

Commit e344dc0 adds the system bench's test ``starts`` (``tb/meq_tb.sv``). The run was ``make
sim-extra`` at that commit, with ``SIM_EXTRA_RUNS`` set to ``+test=starts`` at seeds 1 to 8 and to
``+test=starts +start_sweep +watchdog_ns=600000`` at seeds 1 to 6, together with the two spoiled
runs of the Makefile. All 14 runs passed. The spoiled runs failed as they must: a bound of 56
cycles failed on a gap of 64, and the late push's own gap, counted as a loss, gave two losses in
one start. The test also passed at seed 1 in Verilator, in the sign-off command's build of the bench
that CI made at b1a454a (largest gap 64 cycles).

Every job is in one symbol, and both west sources are always valid. A gap is the number of ``clk``
cycles from the sample of the last RE of one job to the sample of the first RE of the next. 8 means
that no slot is lost, and each further 8 is one slot lost. The ranges are over the seeds, which move
the ``hclk`` phase.

=================================================== ===== ====================================
Jobs pushed back to back to an idle engine (RBs)     Runs Gaps at the job changes
=================================================== ===== ====================================
1, 21                                                  14 56 to 64
1, 18                                                  14 40 to 48
1, 13                                                  14 24 to 32
2, 21                                                  14 24 to 32
3, 21                                                  14 8
1, 1, 21                                               14 8; 24 to 32
1, 21, 1, 21                                            8 56 to 64; 8; 8
1, 21, 21                                               8 56 to 64; 8
1, 20, 1, 21                                            8 48 to 56; 8; 8
21, 1, 21                                               8 8; 8
1, 1, 1, 21 and 1, 2, 21 and 2, 1, 21 and 1, 3, 21      8 8 at every change
1, 1, 2, 21 and 1, 1, 1, 1, 1, 21, 1, 21                8 8 at every change
=================================================== ===== ====================================

The sweep (6 runs) gave, for 1 RB and then n RBs: 8 for n = 8, 8 to 16 for 9 and 10, 16 to 24
for 11 and 12, 24 to 32 for 14, 32 to 40 for 15, 40 for 16, 40 to 48 for 17, and 48 to 56 for 19 and
20. For 2 RBs and then n: 8 up to n = 16, 8 to 16 for 17 and 18, and 16 to 24 for 19 and 20. For
3 RBs and then 8 to 20: 8. For 1, 1 and then n RBs, at the second change: 8 to 16 for 16, 16 to
24 for 17 and 18, and 24 to 32 for 19 and 20.

A 1-RB and a 21-RB job pushed into a running 21-RB job, whose last RE comes 2,008 cycles after its
first: pushed 1,200 to 1,900 cycles after that first RE, both changes take 8 cycles. Pushed at
2,000, 2,100 and 2,200 cycles, the 1-RB job starts 24, 120 and 224 cycles after the RE before it
(the push's lateness), and the 21-RB job 56, 64 and 56 cycles after the 1-RB job's RE.

So a start loses slots at one job change only, at most seven (a gap of 64), for 1 RB and then 21
RBs. A first job of 3 RBs or more, or a job pushed in time behind a running one, loses none.

Cause. One more run at seed 3 printed the cycle of each estimate word taken. That print was added
for the run alone and is not committed. For 1 and then 21 RBs from an idle engine, the 1-RB job
took its first RE at cycle 149, while its 50 words (2 noise words, 48 estimate words) were still
loading. Their last word was taken at cycle 202, 53 cycles into the job's 96-cycle symbol, since
the job's own reads share the estimate memory with those writes. The 21-RB job's words follow on
the same stream, so its load started only then, and its first RE came at cycle 301, 64 cycles
after the 1-RB job's last RE. A job that loads behind a running job has that job's whole last
symbol for its load, which is why those changes cost nothing.

``CONFIG_PENDING`` after a write during an earlier write's handshake (run ``config_pair_1``)
---------------------------------------------------------------------------------------------

Commit c273966 adds ``test_config_pair`` to the register unit bench ``events_tb``. A write of
``WEIGHT3`` is followed by 0 to 7 other transfers and then a write of ``PART_MASK``, and ``STATUS``
is read in every cycle after it, over 60 phases of ``clk`` against ``hclk``. The run was
``tests/unit/regs/run.sh`` at that commit. Every normal run passed, and every spoiled run failed,
``+break=8`` included.

With ideal synchronizers, the last read with ``CONFIG_PENDING`` ends the number of ``hclk`` cycles
below after the start of the ``PART_MASK`` write's data phase, at every phase:

============================================= ==========================================
Case                                           Last read with ``CONFIG_PENDING`` ends at
============================================= ==========================================
``PART_MASK`` written alone                    6
``PART_MASK`` written right after ``WEIGHT3``  13
d transfers between the two writes             13 - d for d = 0 to 7 (6 at d = 7)
============================================= ==========================================

With the jittered synchronizer models, the three runs gave at most 6, 6 and 7 for the lone write,
and 13, 13 and 14 for writes that follow at once. No read showed the bit low before the core
applied the mask.

Cause, from ``config_start`` in ``rtl/top/meq_regs.sv``. The register block starts a request only
when no request is up and the acknowledge of the last one has fallen (``config_ack_seen`` low). A
write that lands during a handshake sets ``config_dirty`` and waits for that four-phase handshake
to end before it starts its own. Each of the three phases (the earlier request's acknowledge, its
fall, and the write's own acknowledge) takes 4 ``hclk`` edges with ideal synchronizers: 13 cycles
from the data phase in all.

The Interface chapter gives at most 19 cycles. Each phase crosses once into ``clk`` and once into
``hclk``. A metastable first stage on the ``clk`` side can carry the acknowledge past one more
``hclk`` edge, and one on the ``hclk`` side adds an edge, so each phase takes at most 6 edges: 1
+ 3 x 6 = 19. The same count gives the chapter's eight for a lone write (2 + 6). These bounds rest on
this reasoning: no bench makes a first stage resolve late at every crossing of one handshake.
