Mutant survivors
================

The sign-off command's mutant check changes one bit of one operator, condition, constant or register
of the RTL at a time, runs every bench run of the level on the changed design and counts the mutant
caught when a run fails or hangs. It draws 30 mutants over all modules and 20 more in control logic,
and the bars are 26 of 30 and 14 of 20. A mutant that its proof shows to change no output is
replaced, but the proof gives up after about a minute on designs of our size, so a survivor can be
a real gap in the bench or a change that no port can show.

We went through every survivor of the whole sign-off runs of both levels at commit c463430. Two were
gaps in the bench and are now caught by a new case. The other 13 change no port in functional
operation, and the reason for each is written down below. They still count as survivors, so the
top's figures do not move.

Two of the 13, T25 and P102, break the clock gating that the Plan states (Clocks, and Power, where
idle relies on the root gates and the units' own gates) without changing a port. Each now fails a
clock check in a unit bench, described below. The sign-off bench cannot carry such a check, so both
stay survivors of the sign-off runs.

Results
-------

======== ============================================= =========== =============
Level    Run                                           All modules Control logic
======== ============================================= =========== =============
meq_part whole sign-off at c463430                     26 of 30    16 of 20
meq_part ``--only lock,design,bench,coverage,mutants`` 28 of 30    16 of 20
         at ea67c00, ``build/mut/part_1``
meq_top  whole sign-off at c463430                     26 of 30    17 of 20
meq_top  ``--only lock,design,bench,coverage,mutants`` 26 of 30    17 of 20
         at ea67c00, ``build/mut/top_1``
meq_top  ``--only lock,design,bench,coverage,mutants`` 26 of 30    17 of 20
         at a02763b, ``build/mut/top_2``
meq_part ``--only lock,design,bench,coverage,mutants`` 28 of 30    16 of 20
         at 0e8f363, ``build/mut/part_2``
======== ============================================= =========== =============

Both runs at ea67c00 pass every check they ran, and each drew the same 30 and 20 mutants as the run
before it. Coverage holds at 100% of lines and branches in the partition, and at 100% of lines and
99.83% of branches at the top, as before. All bench runs take 7.1 s together for the partition and
10.3 s for the top in the sign-off command's simulator, against the 40 s allowed.

The later runs (``build/mut/top_2`` and ``build/mut/part_2``) were made after the unit bench clock
checks went in. Those commits leave the sign-off bench, the RTL and the design files as they were,
so both runs drew the same mutants as the runs at ea67c00, gave the same verdict on each, and kept
the same survivors. Both pass every check they ran (``SIGNOFF PARTIAL``, 5 passed). Coverage is
again 100% of lines and branches in the partition, and 100% of lines and 99.83% of branches at the
top (574 of 575, the one miss at ``meq_interp.sv:211``). The bench runs took 8.6 s for the
partition and 10.9 s for the top, against the 40 s allowed.

The new case
------------

The testbench case ``range_ends`` holds two jobs of one RB in symbol 0. The first has
a channel about 2^-14 in magnitude, so that the Gram sums mix products that flush to zero with small
ones that do not (Arithmetic, Internal float, where a result below exponent 0 packs as zero). The
second raises each sample's exponent until the largest part of x has exponent 63, so
that the output conversion takes its rule for E = 63 with the other parts a few octaves below the
top. The ``exponents`` run of the top now feeds it after its own two cases, and the partition's
bench gains that run (``+test=exponents +seed=3``). Each RE is compared with the reference model bit
for bit, as in every other run.

In the reference model no RE of the earlier bench cases shows either of the two partition mutants
below. Reading every zero real product of the first Gram MAC as 2^-32 changes 12 of the new case's 24
results, and dropping significand bit 6 in the E = 63 conversion changes 10.

Clock gating checks
-------------------

The Plan gives each partition a root clock gate in the top whose retimed enable rises at least
four cycles before the partition's first beat and falls once its pipeline is empty. The gate is
also held open in reset, for the pipeline depth plus eight cycles after it, and while BIST runs.
Units inside the partition gate their own clocks, with the reset in their enables. In the RTL the
root gate holds for ``BUSY_HOLD`` (143) cycles after the sample handshake, which comes 14 cycles
before beat 0, so the hold ends ``PART_LATENCY`` + 8 cycles after beat 0, as the reset hold does.
The retiming flop gives one more clock edge after either hold.

The top unit bench (``tests/unit/top``) now samples every partition's clock pin in each cycle. An
edge is an error unless the core is in reset or within ``PART_LATENCY`` + 9 edges of leaving it,
BIST is running, an RE sits between its sample handshake and its beat 0, or the partition had a
beat 0 within the last ``PART_LATENCY`` + 9 edges. At each beat 0 the partition's clock must also
have run on the four edges before it. The partition unit bench (``tests/unit/part``) samples the
Gram array's gated clock. An edge is an error unless the partition is in reset or an RE's beat 0
lies 4 to 38 edges before it, that is from the H memory reads in the second half of the first slot
up to the cycle in which the inversion takes G (Plan, Latency, Gram array 38 cycles).

Each check was seen to fail on a copy of the RTL spoiled by hand outside the repository:

========= ==================================== ==============================================
Bench     Spoiled copy                         Result
========= ==================================== ==============================================
top       T25, partition 3's busy count        ``smoke``, ``one_part`` and ``bist`` fail with
          decrements only at zero              ``partition 3 clocked with no RE pending``
top       the root gate's enable rises 11      ``smoke`` fails with ``partition 1 clocked for
          cycles late, so the clock runs only  only 2 cycles up to its beat 0``
          two edges before beat 0
partition P102, the Gram array's clock enable  the default run fails with ``Gram array
          stuck at 1                           clocked at cycle 4 with no G pending`` (5605
                                               errors)
========= ==================================== ==============================================

On the real design both windows are exact. With the root gate's hold one cycle shorter the bench
fails at the reset hold and at the hold after beat 0, and with the Gram window ending at 37 the
partition bench fails. Before this change the partition bench passed with P102, and the top bench
already failed with T25 through its end-of-run check that no root gate's enable is still high.
All 19 runs of the top unit bench give their verdicts as before. So do the partition bench's
default, seed and BIST-only runs and the must-fail runs that we repeated (``+corrupt=200``,
``+stretch=21``, ``+misalign=21`` and an H memory fault with no fail bit expected).

The sign-off bench cannot hold these checks. Sign-off's design check requires that the bench never
reaches inside the design. In a scratch copy it failed both a probe of ``dut.u_part3.clk`` and a
``bind`` of a watcher into ``meq_part`` and ``meq_gram`` (``fail bench/inside``). No port shows
either mutant, so T25 and P102 stay survivors of the sign-off runs.

Survivors
---------

Sites are those of the sign-off's mutant list. "Equivalent" means that no input sequence at the
ports in functional operation (``scan_en`` and ``test_mode`` low, as Interface, Scan and test
requires) gives a different output, for the reason numbered below.

==== ================================================== ========================================
No.  Site and mutant                                    Answer
==== ================================================== ========================================
T6   ``meq_capture.sv:99``, ``u_part1``'s held noise    equivalent (1)
     word, bit 300 inverted at the register output
T10  ``meq_march.sv:54``, ``u_part1``'s sample March    equivalent (2)
     sequencer resets running
T18  ``meq_bist_ctrl.sv:58``, reset value of            equivalent (3)
     ``part_low_seen`` 4'b0010
T25  ``meq_root_gates.sv:50``, ``u_part3``'s busy       equivalent at the ports, power only (4),
     count decrements only at zero                      caught by the top unit bench
T91  ``meq_format.sv:103``, ``u_part3``'s               equivalent (5)
     ``convert_valid`` without its reset
T94  ``meq_loader.sv:272``, ``write_k == 2`` stuck at 1 equivalent (6)
     for ``exp_address``
T95  ``meq_root_gates.sv:44``, ``u_part0``'s            equivalent (7)
     ``busy_count[1]`` inverted at the register output
P6   ``meq_fmul.sv:30``, MAC A's real product bit 11    caught by ``exponents,seed=3``
     stuck at 1 (a zero product read as 2^-32)          (``range_ends``, first job)
P9   ``meq_format.sv:49``, significand bit 6 stuck at   caught by ``exponents,seed=3``
     0 in the conversion at block exponent 63           (``range_ends``, second job)
P23  ``meq_inv.sv:445``, a conjugate select of the      equivalent (8)
     inversion stuck at 1
P30  ``meq_pkg.sv:49``, exponent bit 6 stuck at 1 in    equivalent (9)
     the formatter multiplier's underflow test
P94  ``meq_inv_recip.sv:45``, the quotient register     equivalent (10)
     ignores load
P95  ``meq_march.sv:109``, the sample sequencer's       equivalent (11)
     drain not cleared by start
P96  ``meq_gram.sv:191``, the Gram array's noise        equivalent (12)
     select stuck at 1
P102 ``meq_gram.sv:110``, the Gram array's clock        equivalent at the ports, power only (13),
     enable stuck at 1                                  caught by the partition unit bench
==== ================================================== ========================================

T stands for the top's list and P for the partition's, with the mutant's number there. P94 to P102
are the partition's control-logic survivors.

Reasons
~~~~~~~

1. The inverted output also feeds the register's hold path, so every capture clock edge that does not
   write the word flips the stored bit. Exactly one such edge comes between the write of beat 3 and
   the Gram array's read of N33, the one that writes the upper half of the sample, because the
   capture clock is gated and the next RE's beats come at least ``RE_INTERVAL`` cycles after beat 0,
   while the read comes 27 cycles after it. The Gram array therefore reads the true bit.
2. The sequencer's clock gate closes as soon as the partition leaves reset, so running stays at one
   until the next start, which reloads every state bit. The one trace is that the port register
   takes running on the start edge and writes the March's first word (zeros at address 0) one cycle
   before the March writes the same word. Memory contents, compares and ``BIST_STATUS`` stay the same.
   With ``scan_en`` high the gate would stay open and the sequencer would run on its own, but then
   the laid-out design shifts its scan chains instead of working.
3. ``part_low_seen`` is read only while ``bist_busy`` is high, and ``bist_busy`` rises only on
   ``bist_start``, which clears ``part_low_seen`` in the same edge. The reset value is never read.
4. The count goes to 255 in the first cycle after reset and never returns to zero, so partition 3's
   root gate never closes. The gate closes only ``BUSY_HOLD`` (143) cycles after the last RE started,
   when the partition is empty and every unit's own clock gate is shut. Extra edges then move only
   the slot phase, which every beat 0 restarts and nothing reads while no RE is pending. The cost is
   the idle power of one partition. The top unit bench's clock check sees it, since partition 3's
   clock pin keeps toggling after the hold, but the sign-off bench may look only at the ports.
5. In reset the flop takes ``scale_valid[1]`` of the edge before, and ``scale_valid`` clears on the
   first reset edge, so ``convert_valid`` is low from the second. A busy partition sees at least three
   edges with its reset low, since its root gate resets open and its reset releases a cycle after
   the core reset, which releases on the second edge after ``rst_n`` rises. The one difference, a load
   of the output register in reset, never reaches the east port, because the east merge masks each
   partition's data with its ``out_valid``, which is reset. Only a reset pulse in test mode that
   covers no clock edge would give the partition a single reset edge.
6. The exponent address is then also written at words 1 and 3 of an RB's first subcarrier, with the
   same value, since the RB's base changes only after its last subcarrier. It can matter only while
   the previous RB's exponent word still waits to be written, and that write was queued 47 estimate
   writes, so at least 47 cycles, earlier. It waits only for noise reads, which hold the noise memory
   for at most six cycles in a row (the exponent read at the slot start and five reloads).
7. The counter then runs through each group of four values in another order (143, 140, 141, 142,
   139, and so on) but reads non-zero for exactly the 143 cycles after every start, as the true one
   does. After reset it reads non-zero for two cycles, in which the reset hold keeps the gate open
   anyway. The enable flop sees the same value in every cycle.
8. The forced select is that of lane 1, 31 cycles after start, where the term g22 A(0,1) of the
   adjugate entry (3,3) issues. Its second operand is a minor, and the conjugate acts only on the
   G' entry part of an operand, which is zero when a minor is selected. From cycle 14 on every
   term's second operand is a minor.
9. The test is ``exponent < 0`` on a 10-bit signed value. Bit 6 is not the sign bit, so forcing it
   never changes the result.
10. At every load the previous division has finished, since loads are ``RE_INTERVAL`` cycles apart and
    a division takes seven, so the other branch would not write the quotient either. Had it written,
    the seven steps shift 14 new bits through the 13-bit register anyway.
11. The drain register is already zero whenever a start can come. It empties on the edge that ends the
    sequencer's busy state, before the unit's clock gate closes, and the top starts the partitions'
    tests only when its own BIST is idle, which needs every partition's done.
12. The noise entry that the select takes depends only on bits 4:3 and 0 of ``init_count``, so the
    extra selects write the same entry's noise again. In the one cycle in which each MAC takes its
    start value, the register holds exactly what the true select left there.
13. The Gram array is then clocked whenever its partition is. Idle edges change only registers that
    nothing reads without a valid flag (operands, the MACs' pipelines and accumulators), and every sum
    starts again from its noise entry. The cost is power. The partition unit bench's clock check
    sees it as Gram clock edges with no G pending, but the sign-off bench may look only at the
    ports.

What was not checked
--------------------

The reasons above are our own analysis of the RTL, with the reference model for the two caught
mutants. We have not proved them with a formal tool, and the sign-off's own proof had given up on
each of them. The ``exponents`` run with the new case also passes in the simulator that
``make sim`` uses. At a02763b all 12 runs of ``make sim`` pass.

The clock checks run only in the unit benches, which sign-off does not run, so they do not count
in its figures and do not run on any netlist. The sign-off bench, its gate-level runs and the
project's own netlist simulations (reset, scan, power and BIST) are unchanged. The spoiled copies
were simulated in the unit benches only, not through the sign-off command's mutant check. We looked
again at the other eleven survivors and found no legal port sequence or stated internal behaviour
that shows them, so their reasons stand as written.

The Reference model chapter's table of testbench cases lists ``range_ends`` since d79244d.

Release 1.2
-----------

Release 1.2 gates register banks and SRAM clocks in both levels (run record Power recovery), so
the mutant check draws again from the changed RTL. Each gate is its bank's only load condition,
with no hold multiplexer behind it, so that a wrong enable corrupts a value that reaches a port.
The first record run of release 1.2 (``make signoff SIGNOFF_ARGS=--record`` at e5e2556) gave the
figures below, and the top's record run at dc58eeb, on the same RTL, drew the same mutants with
the same survivors:

======== ================================ =========== =============
Level    Run                              All modules Control logic
======== ================================ =========== =============
meq_part record run at e5e2556            29 of 30    17 of 20
meq_top  record run at e5e2556            26 of 30    17 of 20
======== ================================ =========== =============

Every survivor but one is a site whose reason is written above, drawn again under another number:

==== ================================================== ========================================
No.  Site and mutant                                    Answer
==== ================================================== ========================================
T8   ``meq_march.sv:54``, ``u_part1``'s sample March    equivalent (2), as T10 of release 1.1
     sequencer resets running
T16  ``meq_inv_recip.sv:65``, ``u_part0``'s divider     equivalent (14)
     remainder steps on after the last step
T20  ``meq_bist_ctrl.sv:61``, reset value of            equivalent (3), as T18
     ``part_low_seen`` 4'b0010
T25  ``meq_root_gates.sv:50``, ``u_part3``'s busy       equivalent at the ports, power only (4),
     count decrements only at zero                      caught by the top unit bench
T91  ``meq_format.sv:128``, ``u_part3``'s               equivalent (5)
     ``convert_valid`` without its reset
T94  ``meq_loader.sv:272``, ``write_k == 2`` stuck at 1 equivalent (6)
     for ``exp_address``
T95  ``meq_root_gates.sv:44``, ``u_part0``'s            equivalent (7)
     ``busy_count[1]`` inverted at the register output
P24  ``meq_inv.sv:452``, a conjugate select of the      equivalent (8), as P23
     inversion stuck at 1
P92  ``meq_march.sv:109``, the sample sequencer's       equivalent (11), as P95
     drain not cleared by start
P93  ``meq_gram.sv:203``, the Gram array's noise        equivalent (12), as P96; the partition
     select stuck at 1                                  unit bench checks its gate
P98  ``meq_gram.sv:114``, the Gram array's clock        equivalent at the ports, power only (13),
     enable stuck at 1                                  caught by the partition unit bench
==== ================================================== ========================================

14. The remainder register steps on after the division's seventh step, but the quotient's own gate
    still closes when the step count reaches zero, and the next load sets the remainder to its
    start value before any step reads it. Only power changes.

P93 now also opens the Gram array's new noise gate in the extra select cycles. The noise entry
written there is the one that the true select writes again, so no G entry changes. The partition
unit bench checks that this gate opens only in reset and in the five select cycles of each RE, and
fails on a copy with the mutant; the sign-off bench cannot look at the gate and still counts P93 as
a survivor. The top stands at its bar of 26 of 30 again. No survivor lies in a new load enable, so
no miss was added for the held bench. The reasons are our own analysis of the RTL, not a formal
proof.
