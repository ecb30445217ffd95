Register banks gated by their load enable
=========================================

Most registers of the partition sit behind their unit's clock gate (capture, Gram array, inversion,
weight apply, formatter and memory test), which opens whenever the unit has work. At full load a
partition takes one RE every 32 cycles, and the Gram array, the inversion and weight apply then
work in every cycle, so their gates never close. A flop's clock pin costs the same whether or not
it loads, so a wide bank that loads once per RE behind an open unit gate spends clock power in 31
cycles out of 32 for nothing. We measured how often each bank takes a new value and gave every bank
of 8 bits or more that does so in fewer than a quarter of the cycles a gate of its own
(``meq_clock_gate`` with the partition's ``scan_en`` as test enable, as the existing gates have).

Measurement
-----------

``scripts/part_bank_load.sv`` is bound into every ``meq_part`` of the top's testbench and counts,
over a window of the ``workload`` run, three figures for each bank: the edges of the clock that the
bank's flops see, the edges on which its load condition holds, and the cycles in which its value
changes. ``scripts/part_bank_load.py`` sums them over the four partitions and divides by the top's
cycles. The window is 20,000 to 24,000 ns (3,933 cycles), inside the sustained part of the run that
the power check also uses, and every partition gets an RE every 32 cycles there.

.. code-block:: sh

   make -f scripts/part_bank_load.mk

The table below was written by that command (``build/bank_load/part_bank_load.txt``) on release
1.1's RTL (7b0a055) with the bank list of 0829c85. "clocked" is the share of cycles in which the
bank's clock has an edge, "loads" the share in which its load condition holds (every edge for a bank
without an enable), and "changes" the share in which it takes a new value. Banks that repeat (G
entries, minors, table entries) are given as count x bits, with the share of one of them.

   ============================================= ======= ========= ======= ========= ========= ============
   bank                                          bits    clocked % loads % changes % gate      needs a gate
   ============================================= ======= ========= ======= ========= ========= ============
   slot phase and line                           11      100.0     100.0   100.0     none
   RE slot at arrival                            6       100.0     3.1     3.1       none
   RE slot in weight apply                       6       100.0     3.1     3.1       none
   RE slot in the formatter                      3       100.0     3.1     3.1       none
   capture: beat register                        265     18.7      12.5    12.5      unit only yes
   capture: beat and sample flags                2       18.7      18.7    9.4       unit only
   capture: upper y staging                      64      18.7      18.7    12.5      unit only yes
   capture: H exponent                           6       18.7      3.1     0.1       unit only
   capture: N of beat 2 and its exponent         262     18.7      3.1     0.0       unit only yes
   capture: N of beat 3                          64      18.7      3.1     0.0       unit only yes
   Gram: H, word 0                               256     100.0     3.1     3.1       unit only yes
   Gram: H, word 1                               256     100.0     3.1     3.1       unit only yes
   Gram: issue counter                           7       100.0     81.2    78.1      unit only
   Gram: operand select                          139     100.0     100.0   75.0      unit only
   Gram: N select                                66      100.0     15.6    15.6      unit only yes
   Gram: N start values                          76      100.0     100.0   15.6      unit only yes
   Gram: MAC A pipeline                          567     100.0     100.0   100.0     unit only
   Gram: MAC B pipeline                          567     100.0     100.0   100.0     unit only
   inversion: start line                         41      100.0     100.0   100.0     unit only
   inversion: normalization shift                8       100.0     3.1     0.1       unit only yes
   inversion: lane 0 pipeline                    520     100.0     100.0   100.0     unit only
   inversion: lane 1 pipeline                    520     100.0     100.0   100.0     unit only
   reciprocal: determinant and shift             27      100.0     3.1     3.1       unit only yes
   reciprocal: remainder and step count          15      100.0     25.0    25.0      unit only
   reciprocal: quotient                          13      100.0     21.9    21.9      unit only yes
   reciprocal: result                            19      100.0     3.1     3.1       unit only yes
   apply: H column, antennas 0 and 1             64      100.0     12.5    12.5      unit only yes
   apply: H column, antennas 2 and 3             64      100.0     12.5    12.5      unit only yes
   apply: y, antennas 0 and 1                    64      100.0     3.1     3.1       unit only yes
   apply: y, antennas 2 and 3                    64      100.0     3.1     3.1       unit only yes
   apply: H and y exponents                      12      100.0     3.1     1.9       unit only yes
   apply: issue counters                         14      100.0     100.0   100.0     unit only
   apply: z select                               69      100.0     100.0   100.0     unit only
   apply: MAC pipeline                           560     100.0     100.0   100.0     unit only
   apply: z in use                               152     100.0     3.1     3.1       unit only yes
   format: reciprocal                            19      46.9      3.1     3.1       unit only yes
   format: multipliers and layer tags            120     46.9      46.9    46.9      unit only
   format: top exponent                          7       46.9      12.5    5.1       unit only
   format: output word and exponent              134     46.9      3.1     3.1       unit only yes
   format: output flags                          3       46.9      46.9    9.4       unit only
   capture: H exponent table entry               8 x 6   18.7      0.4     0.0       unit only
   capture: y exponent and last flag table entry 8 x 7   18.7      0.4     0.2       unit only
   Gram: G entry                                 10 x 38 100.0     3.1     3.1       unit only yes
   inversion: G' capture, diagonal entry         4 x 19  3.1       3.1     3.1       own
   inversion: G' capture, other entry            6 x 38  3.1       3.1     3.1       own
   inversion: minor                              12 x 38 3.1       3.1     3.1       own
   inversion: adjugate, diagonal entry           4 x 19  3.1       3.1     3.1       own
   inversion: adjugate held, diagonal entry      4 x 19  3.1       3.1     3.1       own
   inversion: adjugate, other entry              6 x 38  3.1       3.1     3.1       own
   inversion: adjugate held, other entry         6 x 38  3.1       3.1     3.1       own
   apply: finished z sum                         4 x 38  100.0     3.1     3.1       unit only yes
   format: scaled layer                          4 x 38  46.9      3.1     3.1       unit only yes
   ============================================= ======= ========= ======= ========= ========= ============

The memory test's 82 flops are not listed. They sit behind their own unit gate, which stays shut
through the whole workload run.

Two figures need a word. N and the exponents take the same value again at every RE of the
workload's cases, so their "changes" stay near zero, while their load condition holds once per RE
(3.1%). The upper y staging register and the Gram array's N start values load on every edge of
their unit clock, but only one of those loads is ever read: the y word of beat 3, and the start
value in the cycle after its N select. Their "changes" (12.5% and 15.6%) are the share that matters.

The new gates
-------------

Each new gate is its bank's only load condition. The flops behind it load on every edge of the
gated clock, so the hold multiplexers are gone, and an enable that opens in a wrong cycle corrupts a
value that the next stage reads. Every gate takes the root clock of the partition, beside its unit
gate, except the divider's two, which sit behind the inversion's unit gate as the divider did.

=================================== ========= ======================================= ===================================== ======= =======
Bank                                Bits      Gate                                    Opens when                            Clocked Clocked
                                                                                                                            before  after
=================================== ========= ======================================= ===================================== ======= =======
capture: beat register              265       ``u_capture.u_beat_gate``               a beat arrives (``in_valid``)         18.7%   12.5%
capture: N of beat 2 and exponent   262       ``u_capture.u_noise_low_gate``          beat 2 is in the beat register        18.7%   3.1%
capture: N of beat 3, upper y       64 + 64   ``u_capture.u_beat3_gate``              beat 3 is in the beat register        18.7%   3.1%
Gram: H, each word                  2 x 256   ``u_gram.g_h_word[*].u_gate``           the word comes from the H memory      100%    3.1%
Gram: N select                      66        ``u_gram.u_noise_gate``                 ``init_select``                       100%    15.6%
Gram: N start values                76        ``u_gram.u_init_gate``                  the cycle after ``init_select``       100%    15.6%
Gram: G entries                     10 x 38   ``u_gram.g_entry[*].u_gate``            its MAC finishes that entry           100%    3.1%
inversion: normalization shift      8         ``u_inv.u_shift_gate``                  ``started[1]``                        100%    3.1%
reciprocal: determinant and shift   27        ``u_inv.u_recip.u_load_gate``           the determinant is written            100%    3.1%
reciprocal: quotient                13        ``u_inv.u_recip.u_step_gate``           division steps remain                 100%    21.9%
reciprocal: result                  19        ``u_inv.u_hold_gate`` (existing)        the adjugate is taken out             100%    3.1%
apply: H column, each half          2 x 64    ``u_apply.g_half[*].u_h_gate``          the H word of that half is read       100%    12.5%
apply: y, each half                 2 x 64    ``u_apply.g_half[*].u_sample_gate``     the y word of that half is read       100%    3.1%
apply: H and y exponents            12        ``u_apply.u_exp_gate``                  ``z_start``                           100%    3.1%
apply: finished z sums              4 x 38    ``u_apply.g_z[*].u_gate``               the MAC finishes that z(i)            100%    3.1%
apply: z in use                     152       ``u_apply.u_used_gate``                 the inversion's done                  100%    3.1%
format: reciprocal                  19        ``u_format.u_recip_gate``               ``recip_load``                        46.9%   3.1%
format: scaled layers               4 x 38    ``u_format.g_layer[*].u_gate``          that layer leaves the multipliers     46.9%   3.1%
format: output word and exponent    134       ``u_format.u_out_gate``                 ``convert_valid``                     46.9%   3.1%
=================================== ========= ======================================= ===================================== ======= =======

That is 36 new gates and one new flop (``u_gram.init_loaded``, the select delayed by a cycle). Three
banks have a new load condition. The upper y loads only on beat 3 and the N start values only in
the cycle after a select, and the quotient steps whenever division steps remain, load or not. The
last one differs only where a load meets a running division, which never happens in operation
because loads come 32 cycles apart and a division takes seven. Each change touches only values that
nothing reads. Measured again at 1bc4853, every gated bank is clocked exactly in its load
cycles, and the banks of the table see 3,309 flop clock edges a cycle in each partition against
5,108 before, 35% fewer. The new gates add 36 clock pins, which see every edge of the clock that feeds them.

Banks that stay on their unit clock
-----------------------------------

The pipelines of the MACs, the inversion lanes and the formatter's multipliers, the operand select
registers, the issue counters and the inversion's start line change in most cycles at full load.
The divider's remainder and step count change in exactly a quarter of the cycles (8 of 32), which
is not fewer. The H and y exponent table holds 8 entries of 6 and 7 bits, each written on its own
slot, so each entry would be a bank of fewer than 8 bits, as are the capture's H exponent, the
formatter's top exponent and the RE slot counters.

Function and mutants
--------------------

Both gating commits were checked on their own: the capture and Gram array gates at e2df387, and the
inversion, weight apply and formatter gates at 1bc4853 (tree b7a8f66, the same as ed087ba, on which
the runs were made before a correction to its message). The partition's functional checks ran with
``signoff run signoff/meq_part.toml -j 3 --only design,bench,coverage`` and the mutants with
``--only mutants``, each with its own ``--out`` folder under ``build/signoff``.

=============================================== ================= ================= ==================
Check                                           7b0a055           e2df387           1bc4853
=============================================== ================= ================= ==================
``make sim``, all 12 runs                       pass              pass              pass
latency, cycles an RE (workload)                137, 8.000        137, 8.000        137, 8.000
partition unit bench, default and must-fail     pass              pass              pass
sign-off design, bench                          (1.1 record)      pass              pass
coverage, lines and branches                    100%, 100%        100%, 100%        100%, 100%
mutants, all modules (bar 85%)                  28 of 30          29 of 30          29 of 30
mutants, control logic (bar 70%)                16 of 20          16 of 20          17 of 20
run folders                                     ``pr_mut_base``   ``pr_func_a``,    ``pr_func``,
                                                                  ``pr_mut_a``      ``pr_mut``
=============================================== ================= ================= ==================

The 7b0a055 mutant run is a rerun of release 1.1's RTL on this branch, which caught 28 of 30 and 16
of 20, as release 1.1's own mutant runs did. Every run above passes what it ran (``SIGNOFF PARTIAL``, 3 or 1
checks passed). The sign-off bench took 182 s and coverage 187 s at 1bc4853.

Four mutants survive at 1bc4853. Each is a survivor of release 1.1 at the same place, and the reasons
are those of the mutant record (Mutant survivors, Reasons), numbered as there.

==== ================================================== ==========================================
No.  Site and mutant                                    Answer
==== ================================================== ==========================================
24   ``meq_inv.sv:452``, a conjugate select of the      equivalent (8), release 1.1's P23
     inversion stuck at 1
92   ``meq_march.sv:109``, the sample sequencer's       equivalent (11), release 1.1's P95
     drain not cleared by start
93   ``meq_gram.sv:203``, the Gram array's N select     equivalent (12), release 1.1's P96, now
     stuck at 1 (``active && (init_count[2:1] ==        caught by the partition unit bench
     2'd0)``)
98   ``meq_gram.sv:114``, the Gram array's clock        equivalent at the ports, power only (13),
     enable stuck at 1                                  release 1.1's P102, caught by the
                                                        partition unit bench
==== ================================================== ==========================================

Mutant 93 now also drives the new gates of the N select and the N start values. The select reloads
the N entry that it already holds, as reason 12 says, and the start values load on every unit edge
as they did in release 1.1, so no port shows it. The locked bench cannot look at a gated clock, so
the partition unit bench gained a check that the N select's gate opens only in reset and in the five
select cycles of each RE. It fails on a spoiled copy with the mutant (7,099 errors) and on the real
design with the last select moved by a cycle (336 errors). The mutant stays a survivor of the
sign-off runs. Release 1.1's P94, a load condition of the quotient, is gone, since the quotient's
gate opens whenever division steps remain.

Apart from 93, every mutant drawn in code that these commits touch was caught, among them a G
entry's write enable and its entry number, a formatter layer's gate enable, the beat-3 gate's
enable stuck at 0, and flops behind the new gates (upper y, quotient, a scaled layer).

Synthesis and placement
-----------------------

``make part-place`` at 1bc4853 synthesizes the partition and places it with the flow as it stands
(stages at 8 threads, 31 s). The figures come from ``build/part/synth.log``, ``3_place.log`` and
``3_place.def``. Release 1.1's column is the baseline build of 7b0a055 through the same stages.

====================================== ===================== =====================
Figure                                 7b0a055               1bc4853
====================================== ===================== =====================
Cells after synthesis                  40,062                36,237
Registers                              7,294                 7,295
Clock gates                            30                    66
Placed instances                       43,455                39,635
Standard-cell area at placement        6,216.30 um2          5,881.51 um2
Design area, utilization               8,181 um2, 54%        7,847 um2, 51%
Setup, worst (SS, ideal clocks)        +16.2 ps              +28.0 ps
Hold, worst (ideal clocks)             +12.8 ps              +13.2 ps
Scan chains                            1,823 to 1,824 flops  1,823 to 1,824 flops
====================================== ===================== =====================

The hold multiplexers of about 2,400 flops are gone, which takes 3,820 instances and 335 um2 (5.4%)
off the placed standard cells, against 36 new ICGs. Release 1.1's sign-off figures (43,470 placed cells,
``cell_area_um2`` 6,380.89) are those of the routed partition with its clock tree and hold buffers,
so they compare with a routed run, not with this one. The worst setup path is now an adder stage of
weight apply's MAC, and none of the paths in the placement's setup report ends at a clock gate.

What was not checked
--------------------

Power was not measured here. The clock edge counts above are activity of the RTL, and the power
record gives the figures of the laid-out design. The chains are still stitched by location, and
gathering them by clock gate is a change of the layout flow that comes before these gates reach a
routed layout. Clock tree, routing, equivalence of the netlist with the RTL, the gate-level runs
(sign-off's gatesim and the own reset, scan, power and BIST checks) and the top were not run on
this RTL. The partition unit bench fails with ``+seed=5`` and ``+seed=7`` at the capture's slot
assertion (``meq_part.sv:277``) in the same cycle on release 1.1's RTL as on this one, so the gaps
that those seeds draw break the slot rule in the bench itself. That was not looked into further.
