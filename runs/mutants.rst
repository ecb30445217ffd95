Mutant survivors
================

The sign-off command's mutant check changes one bit of one operator, condition, constant or register
of the RTL at a time, runs every bench run of the level on the changed design and counts the mutant
caught when a run fails or hangs. It draws 30 mutants over all modules and 20 more in control logic,
and the bars are 26 of 30 and 14 of 20. A mutant that its proof shows to change no output is
replaced, and so is one that changes only a RAM's idle pins, unused reads, the order of words or
scan mode. The proof gives up after about a minute on designs of our size, so a survivor can be a
real gap in the bench or a change that no port can show. Every survivor gets either a test that
catches it or a written reason why no port can show it.

Results
-------

======== ======================================== =========== =============
Level    Run                                      All modules Control logic
======== ======================================== =========== =============
meq_top  function run of 1a37290                  27 of 30    16 of 20
meq_part record run of 1a37290                    29 of 30    18 of 20
======== ======================================== =========== =============

In the top's run, 2 more mutants of the whole-design draw were proved equivalent and 1 was set
aside, and 16 were set aside by rule and redrawn. The record run of 1a37290 drew the same
mutants and gave the same figures at the top. The partition's RTL has not changed since e5e2556,
and its draw in the record run of 1a37290 caught P93 and left the other three survivors of
e5e2556's run.

Survivors of the top
--------------------

Sites and numbers are those of the function run of 1a37290. "Equivalent" means that no input
sequence at the ports in functional operation (``scan_en`` and ``test_mode`` low, as Interface,
Scan and test requires) gives a different output, for the reason numbered below.

==== ================================================== ========================================
No.  Site and mutant                                    Answer
==== ================================================== ========================================
7    ``meq_march.sv:54``, ``u_part1``'s sample March    equivalent (1)
     sequencer resets running
20   ``meq_bist_ctrl.sv:61``, reset value of            equivalent (2)
     ``part_low_seen`` 4'b0010
25   ``meq_root_gates.sv:50``, partition 3's busy       equivalent at the ports, power only (3),
     count decrements only at zero                      caught by the top unit bench
91   ``meq_format.sv:128``, ``u_part3``'s               equivalent (4)
     ``convert_valid`` without its reset
92   ``meq_cmac.sv:130``, ``u_part1``'s Gram MAC B      equivalent (5)
     gives ``out_valid`` from its last flag alone
95   ``meq_loader.sv:315``, ``write_k == 2`` stuck at 1 equivalent (6)
     for ``exp_address``
96   ``meq_root_gates.sv:44``, partition 0's            equivalent (7)
     ``busy_count[1]`` inverted at the register output
==== ================================================== ========================================

Survivors 7, 20, 25 and 96 are the sites of earlier draws again. 91 and 95 are earlier sites at
lines that have moved. 92 is new.

Survivors of the partition
--------------------------

Sites and numbers are those of the partition's record run of e5e2556. P24, P92 and P98 survived
the record run of 1a37290 again.

==== ================================================== ========================================
No.  Site and mutant                                    Answer
==== ================================================== ========================================
P24  ``meq_inv.sv:452``, a conjugate select of the      equivalent (8)
     inversion stuck at 1
P92  ``meq_march.sv:109``, the sample sequencer's       equivalent (9)
     drain not cleared by start
P93  ``meq_gram.sv:203``, the Gram array's noise        equivalent (10), the partition unit bench
     select stuck at 1                                  checks its gate
P98  ``meq_gram.sv:114``, the Gram array's clock        equivalent at the ports, power only (11),
     enable stuck at 1                                  caught by the partition unit bench
==== ================================================== ========================================

Reasons
~~~~~~~

1. The sequencer's clock gate closes as soon as the partition leaves reset, so running stays at one
   until the next start, which reloads every state bit. The port register is reset and takes
   running only on clocked edges out of reset, so its first trace is on the start edge, where it
   writes the March's first word (zeros at address 0) one cycle before the March writes the same
   word. Memory contents, compares and ``BIST_STATUS`` stay the same. With ``scan_en`` high the gate
   would stay open and the sequencer would run on its own, but then the design shifts its scan
   chains instead of working.
2. ``part_low_seen`` is read only while ``bist_busy`` is high, and ``bist_busy`` rises only on
   ``bist_start``, which clears ``part_low_seen`` in the same edge. The reset value is never read.
3. The count goes to 255 in the first cycle after reset and never returns to zero, so partition 3's
   root gate never closes. The true gate closes only ``BUSY_HOLD`` (143) cycles after the last RE
   started, when the partition is empty and every unit's own clock gate is shut. Extra edges then
   move only the slot phase, which every beat 0 restarts and nothing reads while no RE is pending.
   The cost is the idle power of one partition. The top unit bench's clock check sees it, since
   partition 3's clock pin keeps toggling after the hold, but the sign-off bench may look only at
   the ports.
4. In reset the flop then takes ``scale_valid[1]`` of the edge before, and ``scale_valid`` clears on
   the first reset edge, so ``convert_valid`` is low from the second. A partition whose clock runs
   sees at least three edges with its reset low, because its reset asserts with the core reset and
   releases one edge after it, and the core reset releases on the second edge after ``rst_n``
   rises. A partition whose clock was stopped already holds both flags low, since the formatter's
   own gate closes only then. The one difference, a load of the output register in reset, never
   reaches the east port, because the east merge masks each partition's data with its
   ``out_valid``, which is reset. Only a reset pulse in test mode that covers no clock edge would
   give the partition a single reset edge.
5. The last flag is high without a valid term in three cases, and none writes a G entry that the
   inversion reads. In operation it is the count of 23 (lane 1 of the last group), which issues no
   term, and where MAC B's tag is 10. No entry answers to tag 10, and the count rests at 23 between
   REs, so idle Gram clock edges repeat the same harmless tag. After a core reset in the middle of
   an RE, the valid flags clear but the last flags and tags do not, so a term already in flight
   can write its entry with an unfinished sum (the ``core_reset`` run shows one, entry 9). At power
   up the last flags and tags hold any value until reset has shifted them out, which can write any
   of entries 5 to 9. Every RE writes all ten entries before the inversion takes G, so the next RE
   overwrites such a write.
6. The exponent address then also loads at words 1 and 3 of an RB's first subcarrier. The value is
   the same as at word 2, since the RB's base moves on only after its last subcarrier. It can
   matter only if the previous RB's exponent word still waits at word 1, and that word was queued at
   word 2 of the previous RB's first subcarrier, 47 estimate writes and so at least 47 cycles
   earlier. A queued exponent word waits only for noise reads, because the loader writes no noise
   while it writes estimates and a load ends only once its last exponent word is written. Noise
   reads come in runs of at most four cycles (the four noise words that the first RE of an RB reads
   in the slot after its sample), and the single exponent read at the sample edge never joins such
   a run, since two REs that reload noise are at least 12 samples apart.
7. The counter then runs through each group of four values in another order (143, 140, 141, 142,
   139, and so on) but reads non-zero for exactly the 143 cycles after every start, as the true one
   does. After reset it reads non-zero for two cycles, in which the reset hold keeps the gate open
   anyway. The enable flop sees the same value in every cycle.
8. The forced select is that of lane 1, 31 cycles after start, where the term g22 A(0,1) of the
   adjugate entry (3,3) issues. Its second operand is a minor, and the conjugate acts only on the
   G' entry part of an operand, which is zero when a minor is selected. From cycle 14 on every
   term's second operand is a minor.
9. The drain register is already zero whenever a start can come. It empties on the edge that ends
   the sequencer's busy state, before the unit's clock gate closes, and the top starts the
   partitions' tests only when its own BIST is idle, which needs every partition's done.
10. The noise entry that the select takes depends only on bits 4:3 and 0 of ``init_count``, so the
    extra selects write the same entry's noise again. In the one cycle in which each MAC takes its
    start value, the register holds exactly what the true select left there. The extra selects
    also open the Gram array's noise gate, which the partition unit bench checks opens only in
    reset and in the five select cycles of each RE.
11. The Gram array is then clocked whenever its partition is. Idle edges change only registers that
    nothing reads without a valid flag (operands, the MACs' pipelines and accumulators), and every
    sum starts again from its noise entry. The cost is power. The partition unit bench's clock
    check sees it as Gram clock edges with no G pending, but the sign-off bench may look only at
    the ports.

Survivor 95 in simulation
~~~~~~~~~~~~~~~~~~~~~~~~~

Survivor 95 lies in logic that changed in this release, so it was also simulated. A copy of the RTL
outside the repository with the mutant applied by hand passes all 12 bench runs, and 74 more runs
(``exponents``, ``stalls``, ``short_job``, ``weights,config_traffic`` and ``workload`` at seeds 1 to
15, less the bench's own ``exponents`` run at seed 3). A watcher in a copy of the true RTL, over the
same 86 runs, counted 142 exponent words queued behind a noise read, on RBs 0, 1, 3, 4 and 6 of
their jobs, and never a queued word still waiting when the mutant's extra load came. The longest
wait was 3 cycles and the longest run of noise reads 4 cycles, against the 47 cycles that the
mutant needs.

Tests for earlier survivors
---------------------------

The testbench case ``range_ends`` holds two jobs of one RB in symbol 0. The first has a channel
about 2^-14 in magnitude, so that the Gram sums mix products that flush to zero with small ones
that do not (Arithmetic, Internal float, where a result below exponent 0 packs as zero). The second
raises each sample's exponent until the largest part of x has exponent 63, so that the output
conversion takes its rule for E = 63 with the other parts a few octaves below the top. The
``exponents`` run of the top feeds it after its own two cases, and the partition's bench runs it
in ``+test=exponents +seed=3``. It catches a zero real product of the first Gram MAC read as 2^-32
(12 of its 24 results change) and significand bit 6 dropped in the E = 63 conversion (10 change).

The Plan gives each partition a root clock gate in the top whose retimed enable rises at least
four cycles before the partition's first beat and falls once its pipeline is empty. The gate is
also held open in reset, for the pipeline depth plus eight cycles after it, and while BIST runs.
Units inside the partition gate their own clocks, with the reset in their enables. In the RTL the
root gate holds for ``BUSY_HOLD`` (143) cycles after the sample handshake, which comes 14 cycles
before beat 0, so the hold ends ``PART_LATENCY`` + 8 cycles after beat 0, as the reset hold does.
The retiming flop gives one more clock edge after either hold.

The top unit bench (``tests/unit/top``) samples every partition's clock pin in each cycle. An edge
is an error unless the core is in reset or within ``PART_LATENCY`` + 9 edges of leaving it, BIST
is running, an RE sits between its sample handshake and its beat 0, or the partition had a beat 0
within the last ``PART_LATENCY`` + 9 edges. At each beat 0 the partition's clock must also have run
on the four edges before it. The partition unit bench (``tests/unit/part``) samples the Gram
array's gated clock. An edge is an error unless the partition is in reset or an RE's beat 0 lies 4
to 38 edges before it, that is from the H memory reads in the second half of the first slot up to
the cycle in which the inversion takes G (Plan, Latency, Gram array 38 cycles).

Each check was seen to fail on a copy of the RTL spoiled by hand outside the repository:

========= ==================================== ==============================================
Bench     Spoiled copy                         Result
========= ==================================== ==============================================
top       survivor 25, partition 3's busy      ``smoke``, ``one_part`` and ``bist`` fail with
          count decrements only at zero        ``partition 3 clocked with no RE pending``
top       the root gate's enable rises 11      ``smoke`` fails with ``partition 1 clocked for
          cycles late, so the clock runs only  only 2 cycles up to its beat 0``
          two edges before beat 0
partition P98, the Gram array's clock enable   the default run fails with ``Gram array
          stuck at 1                           clocked at cycle 4 with no G pending`` (5605
                                               errors)
========= ==================================== ==============================================

On the real design both windows are exact. With the root gate's hold one cycle shorter the bench
fails at the reset hold and at the hold after beat 0, and with the Gram window ending at 37 the
partition bench fails.

The sign-off bench cannot hold these checks. Sign-off's design check requires that the bench never
reaches inside the design, and in a scratch copy it failed both a probe of ``dut.u_part3.clk`` and
a ``bind`` of a watcher into ``meq_part`` and ``meq_gram`` (``fail bench/inside``). No port shows
either mutant, so both stay survivors of the sign-off runs.

What was not checked
--------------------

The reasons above are our own analysis of the RTL, with the reference model for the two caught
mutants. We have not proved them with a formal tool, and the sign-off's own proof had given up on
each of them. Survivor 95 was simulated as described above. For survivor 92, a copy of the RTL
with the mutant in MAC B of all four partitions (a superset of the drawn one) passes all 12 bench
runs. A watcher in a copy of the true RTL, over the same runs, saw MAC B's last flag without its
valid flag only with tag 10, in reset at power up, and once with tag 9 in the ``core_reset`` run.
All these copies were simulated in the simulator that ``make sim`` uses, not through the sign-off
command's mutant check. The clock checks run only in the unit benches, which sign-off does not
run, so they do not count in its figures and do not run on any netlist. On the RTL of 1a37290 the
top unit bench's ``smoke`` run was repeated: it passes on the true RTL and fails on a copy with
survivor 25 (``partition 3 clocked with no RE pending``). Its other runs, the partition unit bench
and the spoiled copies for P93 and P98 were not run again.
