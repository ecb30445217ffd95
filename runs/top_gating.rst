Clock gating of the SRAMs and the top's register banks
======================================================

Release 1.2 takes power back by clocking storage only when it is written. This record covers two
levers of the plan (Release 1.2, Levers 1 and 2): every SRAM's clock passes a gate that opens in
its access cycles, and register banks of the top that load rarely get a gate of their own.

SRAM clocks gated by access
---------------------------

Each SRAM wrapper (``rtl/common/meq_sram_*.sv``) now holds a ``meq_clock_gate`` (``u_clock_gate``)
in front of the macro's ``clk``. Its enable is the macro's own ``ce_in``, so the macro sees an edge
exactly in the cycles in which it reads or writes, and its ``test_enable`` is ``scan_en``, as for
every other gate. This covers all 13 SRAMs: the four estimate SRAMs and the noise SRAM of the top
and the H and sample memories of each partition.

The function does not change, for three reasons:

* The macro does nothing on an edge with ``ce_in`` low. The models (``macros/meq_sram_model.sv``)
  load ``rd_out`` only on a read, so read data holds through cycles without one, gated or not.
* Every reader takes the data in the cycle after its read. The estimate memory loads its read
  register only then (``u_read_gate`` on ``read_low_q || read_high_q``), and the interpolator takes
  the noise memory's exponent word and cache words one stage after the dispatcher's noise reads.
* BIST needs no edge beyond its own accesses. The March sequencers (``meq_march``) drive
  ``enable`` high for every read and write, and the checkers compare the macro pins one cycle after
  a read, where the data holds. The gate therefore needs no term for BIST.

The top's unit bench now checks every SRAM's clock pin in each cycle after reset: an edge must come
exactly when the wrapper's clock has one and the wrapper's enable was high at that edge.

Access duty on the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each view charges 1.345 pJ on every clock edge, enabled or not, so the saving rests on the edge rate
alone. We measured it on the RTL of f2435c3 under the top's testbench with ``make activity``. It
runs ``+test=workload`` (68,562 cycles) with ``scripts/sram_duty.sv`` bound into the four wrappers,
and ``scripts/activity.py sram`` prints the table (``build/activity/sram_duty.txt``). "Edges before"
counts the wrapper's clock, which reached the macro pin in release 1.1. "Access duty" is the share
of core cycles in which the macro's enable is high, which is now its edge rate. The window is the
power check's full-load window, 20,000 to 22,000 ns. Power is per SRAM at 983.04 MHz.

=================================== =================== ======== ============ ============ ======== ========
SRAM                                Macro               Edges    Access duty  Access duty  mW       mW
                                                        before   (run)        (window)     before   after
=================================== =================== ======== ============ ============ ======== ========
estimate SRAMs 0 to 3, each         fakeram7_256x256    100.0%   13.4%        12.5%        1.322    0.177
noise SRAM                          fakeram_256x64      100.0%   18.0%        17.6%        1.322    0.238
H memory, each partition            fakeram7_64x256     99.5%    37.2%        37.4-37.6%   1.316    0.492
sample memory, each partition       fakeram7_128x64     99.5%    12.4%        12.4-12.6%   1.316    0.164
all 13                                                                                     17.14    3.57
=================================== =================== ======== ============ ============ ======== ========

The partitions' SRAMs were already stopped with their partition's root gate, which is why their
edges before are 99.5% and not 100%. Over the whole run the 13 SRAMs go from 17.14 mW to 3.57 mW of
clock-edge charge, 13.57 mW less. At full load (the window) the duties follow from one RE every 8
cycles. Each estimate SRAM is read once an RE. A partition takes one RE in 32 cycles, and its H
memory sees two writes and ten reads for it (37.5%) and its sample memory two of each (12.5%).

Checks of the SRAM gates
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off runs below used ``--only`` with their own output folders under ``build/signoff/``.

==================================== ============================================================
Run                                  Result
==================================== ============================================================
``make sim``                         all 12 runs of the top's testbench pass, ``bist`` and both
                                     ``bist_fault`` runs among them
top, design, bench, coverage         pass; 8.000 cycles an RE, latency 137, lines 100%, branches
(``tr_func_a``)                      99.83%
top, mutants (``tr_mut_a``)          pass; 26 of 30 and 16 of 20 in control logic
partition, design, bench, coverage,  pass; lines and branches 100%, mutants 29 of 30 and 16 of 20
mutants (``tr_part_a``)
``tests/unit/top/run.sh``            all 19 runs as expected, with the new SRAM clock check
``tests/unit/part/run.sh``           passes, and its BIST runs give their fail bits
``tests/unit/regs/run.sh``           all passed
``make top-synth``                   24,228 cells against 24,186 at 7b0a055, with the five new
                                     gates of the top
==================================== ============================================================

The top's control-logic draw now has four survivors against three in release 1.1. The new one
(``meq_cmac.sv:130``, ``u_part1``'s Gram MAC B with ``valid[6]`` stuck at 1 in its ``out_valid``)
lies in the partition's RTL, which this change leaves alone. It was not drawn in release 1.1's runs,
its reason has not been worked out, and the top stays above its bar of 14. The four survivors of the
whole draw stand at the sites of release 1.1's T6, T10, T18 and T25 (``runs/mutants.rst``). The
worst path after synthesis is still in the interpolator's multipliers, at -133 ps against -109 ps at
7b0a055 before layout.

Register banks of the top gated by their load enable
----------------------------------------------------

A flop's clock pin costs the same whether or not it loads, so a bank that takes a new value in few
cycles is cheaper behind a gate that opens only in those cycles. The gate must then be the bank's
only load condition, with no hold multiplexer behind it. That saves the multiplexers too, and a
wrong enable corrupts a value that reaches a port, where the testbench sees it.

Load shares on the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make activity`` measured the banks on the RTL of the SRAM change (f2435c3), before any bank was
gated. ``scripts/activity.py probe`` lists every flop and memory of the top outside the partitions,
as Yosys reads the RTL after ``proc`` and ``opt_dff``, and groups the bits by register. It then
writes a probe that is bound into the testbench and counts, on the bank's own clock (``clk`` or
``hclk``), the cycles in which the bank's value differs from that of the cycle before. This is the
share of cycles with a new value. A bank that loads the same value again is not counted, so the
share is a lower bound of its load enable's duty. The workload run has 68,562 ``clk`` and 34,864
``hclk`` cycles, and the window is the full-load one of the SRAM table.

The banks of 8 bits or more that loaded in fewer than a quarter of the cycles and had no gate of
their own:

================== ============================ ==== ===== ===== ======== ==========================================
Module             Bank                         Bits Clock Share Share    Gate and its enable
                                                           (run) (window)
================== ============================ ==== ===== ===== ======== ==========================================
``u_regs``         ``weight``, 14 words         448  hclk  0.0%  0.0%     ``g_weight[s].u_weight_gate``: reset, or a
                                                                          write of word s
``u_regs``         shadow copy                  454  hclk  0.0%  0.0%     ``u_shadow_gate``: ``config_start``
``u_regs``         applied configuration        455  clk   0.0%  0.0%     ``u_applied_gate``: core reset or
                                                                          ``apply_now``
``u_regs``         ``desc_lo``                  18   hclk  0.0%  0.0%     ``u_desc_gate``: reset, or a write of
                                                                          ``DESC_LO``
``u_regs``         ``done_count``, ``last_tag`` 34   hclk  0.0%  0.0%     ``u_done_gate``: ``fabric_quiet`` or
                                                                          ``job_done_event``
``u_regs``         BIST status                  14   hclk  0.0%  0.0%     ``u_bist_status_gate``: reset,
                                                                          ``bist_go`` or ``bist_done_event``
``u_regs``         coalescing settings          12   hclk  0.0%  0.0%     ``u_coalesce_gate``: reset, or a write of
                                                                          ``IRQ_COALESCE``
``u_regs``         core done count              32   clk   0.0%  0.0%     ``u_core_done_gate``: ``core_clear`` or
                                                                          ``counted_done``
``u_regs``         ``core_last_tag``            18   clk   0.0%  0.0%     ``u_core_tag_gate``: ``counted_done``
``u_dispatch``     ``job_done_tag``             18   clk   0.0%  0.0%     ``u_done_tag_gate``: reset or
                                                                          ``east_done``
``u_bist_ctrl``    ``bist_fail``                13   clk   0.0%  0.0%     ``u_fail_gate``: reset, ``bist_start``, or
                                                                          the last settle cycle
``u_dispatch``     RE registers                 24   clk   12.4% 12.5%    ``u_re_gate``: ``smp_taken``
``u_dispatch``     late stage                   11   clk   1.0%  1.0%     ``u_late_gate``: ``re_stage[7]``
``u_dispatch``     load hold                    10   clk   12.4% 12.5%    ``u_hold_gate``: reset or ``smp_taken``
================== ============================ ==== ===== ===== ======== ==========================================

The shadow copy is ``shadow_weight`` with ``shadow_enable``, ``shadow_restart`` and
``shadow_part_mask``. The applied configuration is ``cfg_weight0`` and ``cfg_weight1``, the weights
that the interpolator reads for the running job, with ``cfg_part_mask``, ``config_valid`` and
``applied_enable``. The BIST status is ``bist_status_fail`` with ``bist_status_done``, the
coalescing settings are ``coalesce_timeout`` with ``coalesce_count``, and the core done count is
``core_done_count`` with ``core_done_gray``. In the dispatcher, the RE registers are ``re_sub`` (the
estimate read address), ``re_noise_base``, ``re_symbol_q``, ``re_part``, ``re_last`` and
``re_reload``, the late stage is ``late_noise_base`` with ``beat_part`` and ``beat_last``, and the
load hold is ``hold_sub`` with ``hold_index``. Their shares are those of the widest member, and
their gates open once an RE (12.4% of the cycles at full rate). ``done_count`` took
``done_count_next`` in every cycle, but the two differ only with a completion event, so that event
(or ``fabric_quiet``) is its load condition and it shares ``last_tag``'s gate. Each weight word has
a gate of its own, because a single gate for all 14 would leave each word's write decode as a hold
multiplexer.

Every gate is its bank's only load condition: the bank's ``always_ff`` runs on the gated clock and
assigns in each branch, either the reset value or the new one. Together the new gates take 1,516
flops off the free-running clocks, 980 of them on ``hclk`` and 536 on ``clk``, with 24 gates (commit
0dc47fc). The dispatcher's three banks followed in a commit of their own, with 45 flops and 3 gates.
Run again on cde7ec9, ``make activity`` finds every bank of the table on its gate's clock and read
by Yosys as a plain flop, with no load enable of its own, so no hold multiplexer is left.

Checks of the register gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The results stay bit-exact with the same latency and interval, and the mutant draw lost none of
its catches. In ``tr_mut_b2`` the survivors are those of the SRAM change less
``meq_bist_ctrl.sv:61`` (release 1.1's T18), which the prover now settles as equivalent.

==================================== ============================================================
Run                                  Result
==================================== ============================================================
``make sim``                         all 12 runs pass
top, design, bench, coverage         pass; 8.000 cycles an RE, latency 137, lines 100%, branches
(``tr_func_b2``)                     99.83%
top, mutants (``tr_mut_b2``)         pass; 27 of 30 (2 more proved equivalent) and 16 of 20
``tests/unit/regs/run.sh``           all passed, the register block with the real gates
``tests/unit/top/run.sh``            all 19 runs as expected
``make top-synth``                   22,414 cells against 24,228 before, area 48,286.9 against
                                     48,449.6 um2
==================================== ============================================================

The partition's RTL is unchanged by these gates, but its testbench runs inside the top. At
cde7ec9 its design, bench, coverage and mutants pass as with the SRAM gates (``tr_part_c``: lines
and branches 100%, 29 of 30 and 16 of 20).

The dispatcher's banks were checked on their own commit: ``make sim`` and the top unit bench
pass, design, bench and coverage pass as above (``tr_func_c``), and the mutants pass with 26 of 30
(one more proved equivalent) and 17 of 20 (one set aside by rule) in ``tr_mut_c``. There T18 is a
survivor again, since the prover did not settle it this time. Synthesis gives 22,339 cells, area
48,281.2 um2.

Synthesis drops 1,814 cells with the register gates, mostly the hold multiplexers. Its worst path
before layout moved to ``hclk``: from ``hresetn`` (1.0 ns input budget, 52 loads with no buffer yet)
through the completion-event logic to ``coalesce_timer``, at -204.7 ps against the 2.0 ns period,
where the SRAM change had its worst at -133.0 ps in the interpolator. Total negative slack went from
-38.1 to -35.3 ns, and to -8.6 ns with the dispatcher's gates, whose worst path is the same one at
-208.1 ps. The reset now also reaches 17 gate enables. These are estimates with ideal clocks and
fan-out wires, and the layout's repair buffers such nets, but the ``hclk`` path must be read again
after placement.

Banks left as they were
~~~~~~~~~~~~~~~~~~~~~~~

These banks of 8 bits or more were already behind a gate of their own and stay as they are:

* the spine's staging (``staged_sample`` and three exponents, 146 bits, 12.4%) behind
  ``u_staging_gate``, and its two stages (62.0% and 49.6%) behind their own gates,
* the west pin registers (``est_pin_data`` and exponent, 262 bits, 4.3%; ``smp_data`` and exponent,
  134 bits, 12.4%) behind ``u_est_gate`` and ``u_smp_gate``,
* the interpolator's held weights ``weight0`` and ``weight1`` (32 bits, 0.1%) behind
  ``u_weight_gate``, and its exponents, shift amounts, pair registers (12.4% each) and noise cache
  (3.3%) behind theirs,
* the estimate memory's read register (512 bits, 24.8%), the east merge's output (12.4%), the
  loader's exponent words, and the dispatcher's job ring and tag FIFO behind ``u_ring_gate`` and
  ``u_tag_gate``.

These were not gated:

========================== ========================================================================================
Bank                       Bits, share and reason
========================== ========================================================================================
``u_regs.u_queue.entries`` 8 entries of 37 bits, 0.0%. A gate for each entry made the queue a memory with eight
                           write clocks. The sign-off's mutant prover cannot model that (``$mem_v2``), so it left a
                           mutant that it otherwise proves equivalent as a survivor, and the top fell to 25 of 30
                           (``tr_mut_b``). The crossing list also names the array. The entries stay on ``hclk``
                           with their write decode.
``job_desc``               37 bits, 0.0%. It loads whenever a job waits in the queue, not on a rare event. The
                           duty of that condition was not measured.
sequencer and loader       ``seq_*``, ``release_count``, ``accept_sub``, ``write_*``, ``load_written``, 8 to 14
                           bits, 0.0% to 12.4%. Each register loads under several conditions of its own, so a gate
                           for each would need an enable as wide as its next-state logic. Left for a later pass.
``u_root_gates``           ``reset_count``, 8 bits, 0.2%. A wrong enable would only keep the partitions' clocks
                           running, which no port shows, as for T25.
``u_bist_ctrl.u_march``    ``step_address`` and the March checkers, 8 and 16 bits, 0.0%. They lie in
                           ``rtl/common``, shared with the partition.
crossing stages            ``done_gray_delay`` and the synchronizers, with ``coalesce_timer`` and
                           ``core_bist_fail``, 13 to 16 bits, 0.0%. None has a load condition: each takes its input
                           in every cycle.
========================== ========================================================================================

Banks that load in most cycles (``re_stage``, the partitions' busy counts, the interpolator's
product stages and ``part_wait``, 99% and more) were never candidates.
