Power recovery: where the power goes
====================================

Release 1.2 recovers power on release 1.1's function. Before any lever of the plan lands, we
measured where the power of that function goes at each level, so that each lever can be aimed at the
banks, SRAMs and cells that carry the power, and judged afterwards against the same figures. The
targets are the plan's: at most 155.0 mW of top sign-off power at the workload (TT), and at most
77.5 mW of standard cells at full load in the own power check.

Release 1.1's sign-off power comes from its record run of dc43fe8 (``runs/signoff.csv``).
Everything else was measured on the baseline build of commit 7b0a055, which has release 1.1's
function and builds both layouts from ``rtl/`` instead of by the ECO:

=============================== ===================== ======================================
File                            Level                 MD5, baseline 7b0a055
=============================== ===================== ======================================
``build/toppnr/5_2_route.v``    top, routed           ``b834d777cfe6a633034eec8f3dc43e8f``
``build/toppnr/5_2_route.odb``  top, routed           ``98968108c9f2da579edf9a7fa2f82e73``
``build/part/5_route.v``        partition, routed     ``8dfd107df150af6a7e5d2d4a6b593a67``
``build/part/5_route.odb``      partition, routed     ``289fb23736505176ce67c5c835c5252b``
=============================== ===================== ======================================

The partition's files are byte for byte those of releases 1.0 and 1.1 (Power at three loads, Final
layouts), so the baseline's partition is the signed-off one. Its top is not the ECO'd top of
release 1.1 but the same function laid out afresh.

The runs were:

.. code-block:: sh

   make checks-power
   make checks-power-banks
   make -o build/toppnr/4_cts.odb -o build/toppnr/5_1_groute.odb top-hold-report
   signoff run signoff/meq_part.toml --only power -j 2 --out build/signoff_power/meq_part
   signoff run signoff/meq_top.toml --only power -j 2 --out build/signoff_power/meq_top

``make checks-power-banks`` (``scripts/power_banks.tcl``, ``scripts/power_banks.py``,
``scripts/hold_split.py``) repeats the netlist runs of the power check over its three windows and
reads the power of every standard cell and of every flop's clock pin in the same timer session as
the check. It splits the check's groups by level, and its sums equal the check's figures to the
hundredth of a milliwatt at all three loads. The ``-o`` flags keep make from laying out the top
again where the flow's files are newer than the build's databases.

Sign-off power by group
-----------------------

``runs/signoff.csv`` keeps only ``power_mw`` of release 1.1's record run of dc43fe8, and that run's
reports are no longer kept, so its groups are not known. We ran sign-off's power check alone on the
baseline at each level for the groups. Each run simulates the whole workload (69,728 ns) on the
final netlist. The partition's comes out at release 1.1's figure, as its layout is the same.

Partition, one copy (mW):

======================== ================================ ==========================
Figure                   Release 1.1, record run dc43fe8  Baseline 7b0a055
======================== ================================ ==========================
``power_mw``             29.85                            29.85
internal                 not recorded                     16.38
switching                not recorded                     7.16
leakage                  not recorded                     0.31
clock                    not recorded                     2.63
sequential               not recorded                     8.18
combinational            not recorded                     7.43
macro                    not recorded                     11.61
======================== ================================ ==========================

Top (mW). The record run's top is release 1.1's ECO'd top (``meq_top_eco``):

======================== ================================ ==========================
Figure                   Release 1.1, record run dc43fe8  Baseline 7b0a055
======================== ================================ ==========================
``power_mw``             172.02                           52.63 without the partitions
the four partitions      not recorded                     119.39 (4 x 29.85)
internal                 not recorded                     20.54
switching                not recorded                     5.39
leakage                  not recorded                     0.71
clock                    not recorded                     2.57
sequential               not recorded                     4.68
combinational            not recorded                     5.35
macro                    not recorded                     40.03
======================== ================================ ==========================

The top's run counts the partitions at zero. It takes a hardened block's power from that block's
own sign-off run and found none in the partial one, also when the partition's report was copied to
the default folder for a second run (``--out build/signoff_power/meq_top_with_part``, again
52.63 mW). Adding each partition at its 29.85 mW, as a whole run does, gives 172.02 mW, the record
run's figure to the hundredth.

The macro group is not measured power alone. In each partition it holds the two SRAMs' views
(2.85 and 2.77 mW) and 6.0 mW that the limits add for the drop analysis. At the top it holds the
five SRAMs' views (14.03 mW) and 26.0 mW from the limits. Internal, switching and leakage leave
that fixed part out, so they add up to ``power_mw`` less 6.0 and 26.0 mW. The standard cells are
18.24 mW a partition and 12.61 mW at the top.

Standard cells in the own check
-------------------------------

The own check on the baseline passed with 86.19 mW of standard cells at full load, 4.39 mW idle
(5.1%) and 23.80 mW with one partition busy (27.6%), the SRAMs at 36.61, 15.46 and 21.29 mW beside::

   PASS  power (...): standard cells at full load 86.19 mW (SRAMs 36.61 mW beside), idle 4.39 mW = 5.1%
         (limit 18%), one partition 23.80 mW = 27.6% (limit 40%); 1.00 of full rate in the workload window

The same windows as before were used (full load 20,000 to 22,000 ns with 246 results, idle 81 to
3,132 ns, one partition 55 to 1,773 ns), at TT. By level and group (mW, baseline 7b0a055):

Partition, the four copies together:

=============== =========== ============== ======= ========
Load            Sequential  Combinational  Clock   Total
=============== =========== ============== ======= ========
Full load       33.05       29.75          10.79   73.58
Idle            0.06        0.14           0.08    0.28
One partition   7.77        7.14           2.59    17.50
=============== =========== ============== ======= ========

Top, without the partitions:

=============== =========== ============== ======= ========
Load            Sequential  Combinational  Clock   Total
=============== =========== ============== ======= ========
Full load       4.66        5.33           2.62    12.61
Idle            2.20        0.05           1.86    4.11
One partition   2.82        1.44           2.04    6.30
=============== =========== ============== ======= ========

The partitions carry 85% of the standard-cell power at full load, and the top carries 94% of it
when idle. There 2,571 of the top's 6,181 flops stay on running clocks (1,149 on ``clk``, 1,422 on
``hclk``), and their clock pins draw 2.19 mW. The clock group is the tree's
buffers and the clock gates. At full load the partitions' leaf buffers take 9.51 mW of it, their
upper tree 1.21 mW and their 120 gates 0.07 mW. The top's leaves take 1.99 mW, its upper tree
0.52 mW, the buffers of its five SRAM clocks 0.09 mW and its 32 gates 0.03 mW.

Register banks
--------------

A flop's clock pin draws internal power on every edge that reaches it, whether or not the flop
loads. At full load the clock pins of the partitions' 29,176 flops draw 27.86 mW, three quarters of
the sequential group, and those of the top's 6,181 flops 4.12 mW. The pin's share is the drop in the
flop's internal power when that pin alone is given no activity in the timer. The clocks are deleted
in the session first, since the timer gives a pin on an ungated clock the clock's activity whatever
is set on it, and every pin then keeps the dump's activity. Flops are grouped by the RTL register
name that synthesis keeps (``u_gram.h_raw[300]$_DFFE_PP_`` belongs to ``u_gram.h_raw``).

The load shares come from the gating lever's load-share run, the RTL workload at 7b0a055 over 20,000
to 24,000 ns (3,933 cycles) with the four partitions together: "clocked" is the share of cycles with
an edge on the bank's clock, "loads" the share with its load condition and "changes" the share with
a new value. The reach is what a gate open only in the bank's load cycles saves on its clock pins,
``clock pins * (1 - loads / clocked)``, for banks of 8 bits or more that load in under 25% of the
cycles and have no gate of their own.

Partition, clock pins and reach of the four copies together (full load, baseline 7b0a055; shares
from the RTL run of the same commit):

======================================== ========================================================== ====== ======== ====== ======== ========== ======
Bank                                     RTL registers                                              Flops  Clocked  Loads  Changes  Clock pins Reach
                                                                                                    a copy %        %      %        mW         mW
======================================== ========================================================== ====== ======== ====== ======== ========== ======
Gram: H, words 0 and 1                   ``u_gram.h_raw``                                           512    100.0    3.1    3.1      2.27       2.20
Gram: G entries                          ``u_gram.gram``                                            304    100.0    3.1    3.1      1.37       1.33
apply: z in use                          ``u_apply.z_used``                                         152    100.0    3.1    3.1      0.67       0.65
apply: finished z sum                    ``u_apply.z_next``                                         152    100.0    3.1    3.1      0.67       0.65
apply: y                                 ``u_apply.sample_raw``                                     128    100.0    3.1    3.1      0.56       0.55
apply: H column                          ``u_apply.h_column``                                       128    100.0    12.5   12.5     0.59       0.52
format: scaled layer                     ``u_format.layer_value``                                   152    46.9     3.1    3.1      0.32       0.30
Gram: N select                           ``u_gram.init_raw_*, init_diagonal_*``                     66     100.0    15.6   15.6     0.33       0.27
format: output word and exponent         ``u_format.out_data, out_exp``                             134    46.9     3.1    3.1      0.28       0.26
capture: N of beats 2 and 3, exponent    ``u_capture.noise_data, noise_exp``                        326    18.7     3.1    0.0      0.29       0.24
reciprocal: determinant and shift        ``u_inv.u_recip.divisor_*``                                27     100.0    3.1    3.1      0.13       0.12
capture: beat register                   ``u_capture.beat_data, beat_exp, beat, beat_last``         265    18.7     12.5   12.5     0.30       0.10
reciprocal: result                       ``u_inv.u_recip.recip``                                    19     100.0    3.1    3.1      0.09       0.08
apply: H and y exponents                 ``u_apply.h_exp_q, sample_exp_q``                          12     100.0    3.1    1.9      0.06       0.05
reciprocal: quotient                     ``u_inv.u_recip.quotient``                                 13     100.0    21.9   21.9     0.06       0.05
capture: y exponent and last flag table  ``u_capture.info_sample_exp, info_last``                   56     18.7     0.4    0.2      0.05       0.05
capture: H exponent table                ``u_capture.info_h_exp``                                   48     18.7     0.4    0.0      0.04       0.04
format: reciprocal                       ``u_format.recip_q``                                       19     46.9     3.1    3.1      0.04       0.04
inversion: normalization shift           ``u_inv.shift``                                            8      100.0    3.1    0.1      0.04       0.04
Gram: N start values                     ``u_gram.init_a, init_b``                                  76     100.0    100.0  15.6     0.36       0.00
capture: upper y staging                 ``u_capture.sample_high``                                  64     18.7     18.7   12.5     0.07       0.00
MAC and lane pipelines (five)            ``u_gram.u_mac_*``, ``u_apply.u_mac``, ``u_inv.g_lane[*]`` 2734   100.0    100.0  100.0    16.82      0
every other bank                                                                                    1899                            2.43       0
total                                                                                               7294                            27.86      7.56
======================================== ========================================================== ====== ======== ====== ======== ========== ======

Synthesis keeps 304 of the 380 bits of the G entries, and the flop counts are the netlist's. The 19
candidate banks hold 2,521 flops a copy and reach 7.56 mW together. Five pipelines load in every
cycle and carry 16.82 mW, which no load gate can touch. ``u_gram.init_a`` and ``init_b`` load in
every cycle but change in 15.6% of them, so a gate on them needs a narrower load condition first,
which would reach 0.31 mW. The inversion's minors, adjugate and captures already have gates of their
own and draw 0.26 mW.

Top, clock pins at full load (baseline 7b0a055). The shares are those of the top's load-share run,
the RTL workload at f2435c3, which adds only the SRAM access gates to 7b0a055, as the share of
cycles of the bank's own clock (``clk`` or ``hclk``) in which it takes a new value over the whole
run. "Clocked" is read from the netlist dump, and "gated" banks hang behind a gate of their own
already:

======================================== ====== ====== ======== ========== ========== ======
Bank                                     Flops  Clock  Clocked  Changes    Clock pins Reach
                                                       %        %          mW         mW
======================================== ====== ====== ======== ========== ========== ======
``u_regs.weight``                        448    hclk   100.0    0.0        0.27       0.27
``u_regs.shadow_weight``                 448    hclk   100.0    0.0        0.27       0.27
``u_regs.cfg_weight0``, ``cfg_weight1``  448    clk    100.0    0.0        0.53       0.53
``u_regs.u_queue.entries``               296    hclk   100.0    0.0        0.16       0.16
``u_dispatch.rb_ready``                  42     clk    100.0    0.1        0.05       0.05
``u_regs.u_queue.job_desc``              37     clk    100.0    0.0        0.04       0.04
34 control and status banks              413    both   100.0    0.0-12.4   0.42       0.41
``u_interp.half0``, ``half1``            384    gated  100.0    99.1       0.63       0.00
``u_interp.digits0``, ``digits1``        192    gated  100.0    99.1       0.33       0.00
``u_spine.g_stage[*].data_q``            512    gated  50.0     49.6, 62.0 0.43       0.00
``u_est_mem.read_data``                  512    gated  25.0     24.8       0.23       0.00
sample, staging and pair registers       928    gated  12.5     12.4       0.23       0.00
dispatch and root-gate counters          71     clk    100.0    99.1-99.3  0.11       0.00
every other bank                         1450                              0.41       0.00
total                                    6181                              4.12       1.74
======================================== ====== ====== ======== ========== ========== ======

The reach at the top is 1.74 mW, and the configuration registers give most of it: the bus's weights
(``weight``), their shadow copy on ``hclk`` and the applied copy on ``clk`` show 0.0% over the
whole workload and draw 1.07 mW. The job queue's entries and descriptor add 0.21 mW, and 34 small
control, status and BIST banks of 8 to 18 bits 0.41 mW. The interpolator's products and digits
change in every cycle, and its held weights (``u_interp.weight0``, ``weight1``) sit behind a gate
that opens in 12.5% of the cycles for 0.1% of changes, 0.01 mW in all. The two spine stages are
named ``in_data`` and ``stage_data`` in the share run, so their two shares are given together.

SRAMs
-----

Each SRAM view charges 1.345 pJ on every edge of its clock pin, enabled or not, so a clocked SRAM
costs 2.64 mW (two edges a cycle at 983.04 MHz) plus 0.129 mW of leakage. An access gate leaves it
the edges of the cycles in which it is enabled. The reach is ``2.64 mW * (1 - access duty)`` at full
load in the own check. The access duty is the share of cycles with ``ce_in`` high, over the whole
workload run in RTL at 7b0a055 and over the own check's full-load window in its netlist dump (the
two agree within a point).

=============================== =================== ========== ========== ========= =========
SRAM                            View                Duty, run  Duty,      Power     Reach
                                                    %          window %   mW        mW
=============================== =================== ========== ========== ========= =========
``u_est_mem.g_sram[0]`` to [3]  fakeram7_256x256    13.4       12.5       2.80-2.82 2.31 each
``u_noise_mem``                 fakeram_256x64      18.0       17.6       2.78      2.18
top, five SRAMs                                                           14.02     11.43
``u_partN.u_hmem``              fakeram7_64x256     37.2       37.4-37.6  2.87      1.65 each
``u_partN.u_smem``              fakeram7_128x64     12.4       12.4-12.6  2.78      2.31 each
partitions, eight SRAMs                                                   22.59     15.87
all 13                                                                    36.61     27.30
=============================== =================== ========== ========== ========= =========

"Power" is the own check's at full load (baseline 7b0a055). In the idle window every SRAM is
disabled, and the top's five still draw 13.87 mW because their clocks run, while the partitions'
eight draw 1.59 mW behind their closed root gates.

In sign-off the SRAMs count twice over. The views give each SRAM the power of the workload run
(2.77 to 2.85 mW each in the baseline's runs), and the limits add a fixed figure for the drop
analysis to each instance: 6.0 mW for a 256x256, 2.0 mW for a 256x64 or a 128x64 and 4.0 mW for a
64x256. The fixed part is 26.0 mW at the top and 6.0 mW in each partition, 50.0 mW of the top's
172.02 mW, and no lever changes it. Over the whole RTL run the partitions' SRAM clocks run in
99.5% of the cycles. With the duties of the run, the gates would take about 11.4 mW off the top's
own SRAMs and 3.96 mW off each partition, about 27.2 mW of sign-off's top figure in all.

Hold buffers
------------

``make top-hold-report`` classes the top's hold buffers by the endpoint that each serves, after
taking them all out and timing hold again with the stage's estimates, behind the tree (``4_cts``)
and on global routes (``5_1_groute``), on the baseline 7b0a055:

================================ ============ ============ ============ ============
Group and cause                  Ends, tree   Buffers,     Ends, global Buffers,
                                              tree         routes       global routes
================================ ============ ============ ============ ============
West inputs, port budget         309          1,229        317          1,475
SRAM inputs, clock offset        10           27           15           42
Scan, clock offset               9            11           16           29
Scan, port budget                3            13           3            16
Top registers, clock offset      0            0            3            4
Met without them                 \-           105          \-           323
Total                            331          1,385        354          1,889
================================ ============ ============ ============ ============

The routed top keeps the same 1,889 (``build/toppnr/5_2_route.v``), against 2,338 on global routes
in the layout of e32784b that release 1.1 kept, and the target of 800. The lines of the report on
global routes::

   hold_report: 5_1_groute, 1889 hold buffers, 354 endpoints under 5 ps without them
   west_inputs                port_budget          317     1475
   met_without_them           -                      0      323

The partition has no hold report. ``scripts/hold_split.py`` sorts the hold buffers of each routed
netlist by the pins that each one delays, through any hold buffers behind it: scan inputs (SI),
SRAM pins, or other (functional) pins:

=============== ============ ============ ============ ====== ======= ================
Level           Shift        Functional   SRAM inputs  Mixed  Total   Power, full load
=============== ============ ============ ============ ====== ======= ================
Partition       559          809          69           5      1,442   0.079 mW
Top             96           1,711        81           1      1,889   0.018 mW
=============== ============ ============ ============ ====== ======= ================

The partition's figures are those of one copy, and its power is the mean of the four copies in the
own check (sign-off's partition run gives its 1,442 buffers 0.080 mW). The top's functional
buffers are mostly the west inputs', which delay register D pins. This split counts buffers by what
they drive, so its SRAM count differs from the report's, which counts by the class of the miss.
The partition puts 39% of its buffers on shift paths, since its chains are stitched by location
alone.

Leakage by threshold flavour
----------------------------

Leakage of the standard cells at full load in the own check (mW, baseline 7b0a055), with the cells
of each flavour:

=========================== ========= ========= ========= ======= ==========================
Level                       R         L         SL        Total   Cells R, L, SL
=========================== ========= ========= ========= ======= ==========================
Partition, four copies      0.015     0.033     0.158     0.206   126,900, 33,224, 13,756
Top                         0.004     0.005     0.056     0.065   24,171, 4,835, 3,396
=========================== ========= ========= ========= ======= ==========================

Sign-off's partition run reads 0.004, 0.008 and 0.039 mW for one copy, within 3% of a quarter of
the four copies above. At TT and 25 C all standard-cell leakage is 0.27 mW of 86.19 mW, and the SL
cells, 8% of the cells, carry 79% of it. The clock tree's 1,436 buffers are all SL and carry
0.053 mW, and the 1,385 SL flops 0.039 mW.

What the figures point to
-------------------------

The standard-cell target asks 8.69 mW below the baseline's 86.19 mW, and the sign-off target
17.02 mW below 172.02 mW. A partition's saving counts four times in both, since the top takes each
partition at its own run's figure.

**Register banks gated by their load enable.** In the partition the figures point at 19 banks. The
Gram array's H words (``u_gram.h_raw``, 2.20 mW over the four copies) and G entries
(``u_gram.gram``, 1.33 mW), the weight apply's z registers (``z_used`` and ``z_next``, 1.31 mW) and
its y and H columns (1.06 mW), and the formatter's scaled layers and output word (0.57 mW) make 6.47
of the 7.56 mW that gates open in load cycles can reach. The rest are small banks of the capture,
the reciprocal and the exponent tables. At the top the configuration registers and the job queue
lead (1.28 mW of 1.74 mW). On clock pins alone the two levels reach 9.30 mW, against a standard-cell
gap of 8.69 mW. A gate costs little beside that, about 0.43 uW as each of the inversion's 88 gates
draws in these runs. The multiplexers that the gates replace and the leaves behind them (next lever)
come on top. The five pipelines that load in every cycle carry 16.82 mW and are out of this lever's
reach.

**SRAM clocks gated by access.** The gates reach 27.30 mW of the 36.61 mW of SRAM power at full
load in the own check, and about 27.2 mW of sign-off's top figure, which alone would take it from
172.02 to about 144.8 mW, under the 155.0 mW target. The estimate SRAMs and the sample SRAMs
(``u_smem``) give 2.31 mW each, the noise SRAM 2.18 mW and the H SRAMs 1.65 mW each. None of it
counts towards the standard-cell target, and all of it rests on the views' charge per edge, so it
is reported apart. The 50.0 mW that the limits fix for the SRAMs stays.

**Clock tree power.** The clock group is 13.41 mW at full load, and the leaf buffers take 11.50 mW
of it (9.51 mW in the partitions). A leaf's power follows the edges that it passes on, so leaves
behind the new gates lose power in the same share as the flops' pins. Spread evenly over the
flops, a partition leaf costs 0.33 uW a flop against 0.95 uW at the flop's pin, so the leaves of
the 19 candidate banks would add about 3.0 mW to lever 1's 7.56 mW. That is a mean, not a reading
of those leaves. The upper tree takes 1.72 mW at both levels, and how much of it a buffer level
fewer saves needs a try.

**Hold by design, not by buffers.** The top keeps 1,889 hold buffers after routing against the
target of 800. The west inputs take 1,475 of them, 4.7 an input on average, and one delay cell an
input would leave 317 there. The 323 that met hold without them were placed on estimates, as the
hold record found in release 1.1's layout. The SRAM inputs (42), scan (45) and top registers (4) are
small. The partition holds 1,442 a copy, and the 559 of them on shift paths are what gathering its
chains by clock gate addresses. All hold buffers together draw 0.33 mW at full load, 0.018 mW at the
top, so this lever serves the count and the area, and neither power target.

**Threshold and size recovery.** All standard-cell leakage at TT is 0.27 mW, 0.21 mW of it in SL
cells, so a higher threshold can save no more than that at the workload. Smaller sizes save some
internal and switching power too, which these figures cannot tell apart. This lever serves area
and the setup guard.

So the standard-cell target rests on lever 1, 9.30 mW on clock pins against a gap of 8.69 mW,
with the leaves of lever 3 (about 3.0 mW in the partitions) as the margin. The sign-off target can
be met by lever 2 alone, on the views, and levers 1 and 3 add their partition savings to it four
times over.

After
-----

The after figures come from the record run of release 1.2 at dc58eeb (``make signoff
SIGNOFF_ARGS=--record`` for the partition at eb0f508, whose layout is unchanged at dc58eeb, and the
top's run with the own checks at dc58eeb), and from ``make checks-power-banks`` and ``make
top-hold-report-routed`` on the same layouts. The levers act together in one layout, so each
table gives the figures that its lever moves, not a saving that belongs to it alone.

Targets:

================================= ======================== ====== =================================== ============
Figure                            Before                   Target After                               Run
================================= ======================== ====== =================================== ============
Top sign-off ``power_mw`` (mW)    172.02 (dc43fe8), 172.02 155.0  131.99                              top sign-off
Standard cells at full load (mW)  86.17 (dc43fe8), 86.19   77.5   72.97                               own check
Idle, share of full load          4.9%, 5.1%               18%    3.1% (2.24 of 72.97 mW)             own check
One partition, share of full load 27.5%, 27.6%             40%    26.1% (19.08 mW)                    own check
Top hold buffers after routing    1,889                    800    324, and 352 west input delay cells hold report
================================= ======================== ====== =================================== ============

Lever 1, register banks:

====================================== ====== ====== ==================
Figure                                 Before After  Run
====================================== ====== ====== ==================
Partition clock pins, four copies (mW) 27.86  20.34  checks-power-banks
Top clock pins (mW)                    4.12   2.85   checks-power-banks
Sequential group, full load (mW)       37.71  29.04  checks-power-banks
Combinational group, full load (mW)    35.07  34.34  checks-power-banks
Partition cells after synthesis        40,060 36,541 partition sign-off
Top cells after synthesis              24,177 22,294 top sign-off
====================================== ====== ====== ==================

The partition's gates (Partition gating) took its flops' clock edges from 5,108 to 3,309 a cycle,
and the top's new gates took the register block's banks and the dispatcher's RE registers off
the free-running clocks (Top gating). The load multiplexers that the gates replaced show in the cell counts.

Lever 2, SRAM clocks:

====================================== ====== ===== ==================
Figure                                 Before After Run
====================================== ====== ===== ==================
SRAMs at full load, own check (mW)     36.61  9.27  own check
SRAMs idle, own check (mW)             15.46  1.68  own check
SRAMs with one partition busy (mW)     21.29  3.57  own check
Partition sign-off ``power_mw``        29.85  23.29 partition sign-off
Hold buffers at SRAM inputs, top       42     0     hold report
Hold buffers at SRAM inputs, partition 69     26    hold split
====================================== ====== ===== ==================

The SRAM figures rest on the views' charge of 1.345 pJ on every clock edge, at both edges, so the
saving of this lever is that of the views. Release 1.1's sign-off charged 159.4 mW to the macros at
the top (the four partitions by their own runs, the SRAM power that the limits fix and the top
SRAMs' views). Release 1.2's counts each partition at 23.29 mW instead of 29.85 mW.

Lever 3, clock tree:

=========================== ====== ===== ==================
Figure                      Before After Run
=========================== ====== ===== ==================
Clock group, full load (mW) 13.41  9.59  checks-power-banks
=========================== ====== ===== ==================

The gates moved leaves behind them, and the SRAM gates stand beside their clock pins. Placing each
gate at the centre of its registers took the top's hold buffers to 67 but raised the clock group
to 13.35 mW in a try that was not kept (Top flow of release 1.2). No buffer level was taken out.

Lever 4, hold:

=================================== ====== ===== ==================
Figure                              Before After Run
=================================== ====== ===== ==================
Top, west inputs                    1,475  224   hold report
Top, met without them               323    72    hold report
Top, SRAM inputs                    42     0     hold report
Top, scan                           45     25    hold report
Top, top registers                  4      3     hold report
Top, west input delay cells         0      352   hold report
Partition, shift paths (a copy)     559    49    hold split
Partition, all (a copy)             1,442  819   hold split
Hold buffers' power, full load (mW) 0.33   0.50  checks-power-banks
=================================== ====== ===== ==================

The partition's functional hold buffers fell less than its shift ones, and 744 a copy remain.
Most of them guard the input ports or pad ends that already meet the margin (Functional hold
buffers of the partition, below).

Lever 5, threshold and size:

===================================== ====== ===================== ==================
Figure                                Before After                 Run
===================================== ====== ===================== ==================
Standard-cell leakage, full load (mW) 0.27   0.19                  checks-power-banks
SLVT share, both levels               8.3%   4.7% of 186,187 cells own layout check
Flat setup at SS (ps)                 +29.0  +16.1                 checks-flat-timing
===================================== ====== ===================== ==================

Only threshold steps were made, since every flavour shares its footprint with the others. Smaller
sizes were not tried (Threshold recovery).

Functional hold buffers of the partition
----------------------------------------

We timed each of the 744 functional hold buffers of the record run's routed partition (the build of
dc58eeb) on its extracted routes, at SS and FF in both modes, with the recovery stage's session.
An end's slack without its buffers is its slack less the delay from the first buffer's input to
the last one's output, so the nets were not routed again without them. Release 1.1's partition
was timed the same way. The scripts of this analysis are not kept in the repository.

=============================================== ============ ============ ========= ======================
Path                                            Buffers 1.1  Buffers 1.2  Ends 1.2  Buffers 1.2 whose ends
                                                                                    meet 5 ps without them
=============================================== ============ ============ ========= ======================
input ports to the capture registers            373          531          266       1
capture registers to SRAM write data            323          111          111       111
register to register across unit and bank gates 95           78           77        76
BIST and slot registers to SRAM control         17           18           12        13
``scan_en`` to scan enables                     1            4            2         1
other                                           0            2            2         2
total                                           809          744          470       204
=============================================== ============ ============ ========= ======================

Of the 531 on the inputs, 512 stand between ``in_data`` and ``u_capture.beat_data``, two on each of
the 256 bits. Without them every bit misses hold, by 7.1 to 18.6 ps at FF and 1.2 to 20.7 ps at
SS. The beat register's clock is not late (122.4 ps at FF against a mean of 125.0 ps over all 7,297
registers). The miss comes from the port budget: its 0 ps minimum counts from the reference
register's early arrival (115.5 ps at FF), while the beat register's clock is taken late (up to
132.6 ps), and the timer gives no reconvergence credit between the two. The tree's early-to-late
spread therefore becomes 16.6 ps of skew at FF and 33.5 ps at SS (4.3 ps at FF without the
derates), against a data path of the port's input buffer alone. Release 1.2 doubled these buffers
because the beat gate replaced the bit's load multiplexer, which sat on this path: the median data
path at FF fell from 35.5 to 18.1 ps.

The new gates do put some register paths on different branches, with 15 to 26 ps of skew, but a
flop's clock-to-output and its logic (41 to 58 ps) cover it, and 76 of those paths' 78 buffers serve
ends that meet 5 ps without them. The 111 on the SRAM write data are in the same case. Those 204
buffers are padding: the partition's hold repair also pads ends that meet the margin narrowly,
where the top's ``repair_hold`` step repairs only the ends that miss it. On global routes the
partition's repair found no violation and still placed 203 buffers on 525 narrow ends.

In flat timing of the assembled top at FF and SS, the 1,024 beat register inputs of the four copies
keep at least 59.8 ps of hold slack with the partition's buffers taken out, from the spine
register's clock-to-output, an inverter, a buffer and the wire.

Estimated functional buffers a copy, each added buffer taken at the delay of those on the same path
and corner:

========================================================== ==========================
Repair                                                     Needed (ports, others)
========================================================== ==========================
as placed                                                  744 (531, 213)
5 ps margin, misses only                                   485 (481, 4)
0 ps margin, misses only                                   292 (289, 3)
5 ps margin, misses only, minimum input budget 10 ps       271 (267, 4)
5 ps margin, misses only, minimum input budget 20 ps       68 (64, 4)
========================================================== ==========================

Two changes would remove most of them, about 2,700 buffers over the four copies. The partition's
tree and global-route stages would repair hold at the missing ends alone, as the top does (about
204 functional buffers a copy, with 31 shift and 18 SRAM ones). The partition's minimum input
budget would be derived from the spine launch as the maximum is (Constraints, Partition ports), at
about 20 ps, in both partition SDC files and in the partition sign-off file's input budget. The
views then ask about 31 ps more hold at the input pins at FF, which flat timing shows the top
covers. Neither change was made in release 1.2: the top's hold at FF stands at +1.2 ps and flat
hold at FF at +2.7 ps, and both changes move the partition's views under the signed-off top.
Moving the beat gate earlier does worse (about 250 buffers saved at 15 ps, but 29 write-data ends
of the H memory fall under 5 ps).

Not checked: the estimates were not confirmed by a layout run. Release 1.1 was timed on an
extraction without coupling capacitance. The padding behind the tree is inferred from the buffer
counts, since that stage's log does not report it. TT and the shift constraints were not timed.

Trial of the two changes
------------------------

Both changes were built in a trial that is not in the head (run ``hold_trial``): the partition's
tree and route stages repaired hold at missing ends alone, and its minimum input budget became
20 ps. At FF the spine launch gives 55.7 ps (clock to output 34.7 ps and the buffer 21.0 ps), and
taking off the 30 ps clock mismatch between the levels leaves 25.7 ps, rounded down. The chain
inputs kept 0 ps, as they come straight from the top's scan pins. The top was synthesized and laid
out again on the new views, and its slew repair after global routing needed four rounds where the
flow allows three, so the trial allowed five. The partition and the top were then run through
sign-off's ``slack``, ``electrical`` and ``power`` checks, flat timing and the power check:

=============================================== ===================== =====================
Figure                                          Release 1.2           Trial
=============================================== ===================== =====================
Partition hold buffers, all (shift, functional) 819 (49, 744)         39 (9, 30)
Partition cells, cell area                      39,739, 6,084.2 um2   38,957, 6,016.3 um2
Partition setup at SS, hold at FF (sign-off)    +28.2, +8.1 ps        +27.9, +4.9 ps
Partition ``power_mw``                          23.29                 23.17
Top hold buffers after routing                  324 and 352 delay     443 and 367 delay
                                                cells                 cells
Top setup at SS, hold at FF (sign-off)          +20.3, +1.2 ps        +19.2, +3.0 ps
Top electrical (sign-off)                       pass                  fail, one pin 0.01 ps
                                                                      over 320 ps
Flat setup at SS                                +16.1 ps              +15.6 ps
Flat hold at SS, FF                             +23.2, +2.7 ps        +20.4, -0.1 ps
Standard cells at full load                     72.97 mW              72.41 mW
=============================================== ===================== =====================

The partition's changes did what the estimate said: about 3,100 fewer buffers over the four copies
and 68 um2 less a copy, for 0.56 mW of standard-cell power. The top does not close on them as
built. Flat hold at FF fails by 0.1 ps from ``scan_in[16]`` into ``u_interp.digits0[1][2]/SI``, a
path of the top alone, which reads +15.6 ps in the top's session on the same parasitics: flat
timing counts the port budget from a mean clock arrival that includes the partitions' registers,
15.7 ps earlier at FF, and the top's flow moves only the west inputs' hold budget (by 10 ps) to
allow for that, not the scan inputs'. The slew miss is at the end of a 230 um net whose driver
threshold recovery had moved from SLVT to RVT, which the layout timer read under the limit. The
partition's hold now sits at its repair margin at both corners (+4.9 ps at FF and +6.3 ps at SS in
sign-off). The changes stay out of release 1.2. Taken into a later release, they need the scan
inputs' hold budget moved as the west inputs' is, threshold recovery that keeps long nets' drivers
near the slew limit, and the longer slew repair loop. Equivalence, the hand-off, TT and the other
own checks were not run on the trial.

Not measured
------------

* Sign-off's power by group in release 1.1's record run. ``runs/signoff.csv`` keeps only
  ``power_mw`` of that run (29.85 mW for the partition, 172.02 mW for the ECO'd top), and the run's
  reports were not kept. The groups above are from ``signoff run --only power`` on the baseline,
  whose partition is the same layout and whose total at the top comes out the same.
* A clock pin's figure is the flop's internal power at that pin. The charge of the pin's
  capacitance is switching power of the leaf buffer that drives it, in the clock group, and was not
  split by bank. The leaves' share in lever 3 is a mean over all flops.
* The load multiplexers that the gates replace were not priced. They are in the combinational group
  and would add to lever 1.
* The partition's load shares come from the RTL over 20,000 to 24,000 ns and the top's from the
  whole run, the power from the netlist over 20,000 to 22,000 ns. The top's shares were taken at
  f2435c3, whose registers are those of 7b0a055. Its two spine stages carry other names in that
  run, so their shares are given together and not bank by bank.
* Only TT was read, without cell delays, so glitches are not counted. The SRAM figures rest on the
  kit's typical-only views (Power at three loads, What the SRAM figures rest on).
* The partition has no hold report. Its buffers are split by what they drive, and were timed
  without them only in the analysis of the record run's layout above.
* What smaller sizes save in internal and switching power cannot be told from these figures, and no
  try of lever 5 was made.
