Register banks gated by their load enable
=========================================

Most registers of the partition sit behind their unit's clock gate (capture, Gram array, inversion,
weight apply, formatter and memory test), which opens whenever the unit has work. At full load a
partition takes one RE every 32 cycles, and the Gram array, the inversion and weight apply then
work in every cycle, so their gates never close. A flop's clock pin costs the same whether or not
it loads, so a wide bank that loads once per RE behind an open unit gate spends clock power in 31
cycles out of 32 for nothing. We measured how often each bank takes a new value and gave every bank
of 8 bits or more that does so in fewer than a quarter of the cycles a gate of its own.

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

The table below was written by that command (``build/bank_load/part_bank_load.txt``) at 7b0a055,
release 1.1's RTL. "clocked" is the share of cycles in which the bank's clock has an edge, "loads"
the share in which its load condition holds (every edge for a bank without an enable), and
"changes" the share in which it takes a new value. Banks that repeat (G entries, minors, table
entries) are given as count x bits, with the share of one of them.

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

Banks that stay on their unit clock
-----------------------------------

The pipelines of the MACs, the inversion lanes and the formatter's multipliers, the operand select
registers, the issue counters and the inversion's start line change in most cycles at full load.
The divider's remainder and step count change in exactly a quarter of the cycles (8 of 32), which
is not fewer. The H and y exponent table holds 8 entries of 6 and 7 bits, each written on its own
slot, so each entry would be a bank of fewer than 8 bits, as are the capture's H exponent, the
formatter's top exponent and the RE slot counters.
