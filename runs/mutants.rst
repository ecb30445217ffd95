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
======== ============================================= =========== =============

Both runs at ea67c00 pass every check they ran, and each drew the same 30 and 20 mutants as the run
before it. Coverage holds at 100% of lines and branches in the partition, and at 100% of lines and
99.83% of branches at the top, as before. All bench runs take 7.1 s together for the partition and
10.3 s for the top in the sign-off command's simulator, against the 40 s allowed.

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
T25  ``meq_root_gates.sv:50``, ``u_part3``'s busy       equivalent at the ports, power only (4)
     count decrements only at zero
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
P102 ``meq_gram.sv:110``, the Gram array's clock        equivalent at the ports, power only (13)
     enable stuck at 1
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
   the idle power of one partition, which the bench cannot see.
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
    starts again from its noise entry. The cost is power, which the bench cannot see.

What was not checked
--------------------

The reasons above are our own analysis of the RTL, with the reference model for the two caught
mutants. We have not proved them with a formal tool, and the sign-off's own proof had given up on
each of them. The ``exponents`` run with the new case also passes in the simulator that
``make sim`` uses.
The Reference model chapter's table of testbench cases does not list ``range_ends`` yet.
