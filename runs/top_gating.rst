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

Each view charges 1.345 pJ on every clock edge, enabled or not, so the saving rests on the edge
rate alone. We measured it on the RTL under the top's testbench with ``make activity``. It runs
``+test=workload`` (68,562 cycles) with ``scripts/sram_duty.sv`` bound into the four wrappers, and
``scripts/activity.py sram`` prints the table (``build/activity/sram_duty.txt``). "Edges before"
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
lies in the partition's RTL, which this change leaves alone. It was not drawn in release 1.1's
runs, its reason has not been worked out, and the top stays above its bar of 14. The four
survivors of the whole draw stand at the sites of release 1.1's T6, T10, T18 and T25
(``runs/mutants.rst``). The worst path after synthesis is still in the interpolator's multipliers, at
-133 ps against -109 ps at 7b0a055 before layout.
