Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported the faults below, each
with the case that fails. A second review of the plan later added cases S1 to S5. The plan and this
specification carry every fix. The last column names the bench run (``+test=NAME`` of the top-level
testbench), assertion or flow run that would fail on the fault.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A sample was accepted as soon as its partition was free. After idle, the first job's
       samples arrive before its estimates, so about eleven REs are built from the previous job's H
       and N. After a 32-cycle gap, four samples in four cycles need sixteen beats, and REs leave
       3, 6 and 9 cycles late.
     - serious
     - An 8-cycle dispatch slot. A sample is taken only at a slot start, when its partition has
       been free for ``RE_INTERVAL`` cycles, its subcarrier's four estimate words are written and
       its RB's noise is complete.
     - ``stalls`` (estimates lagging after idle, a 40-cycle sample gap then back-to-back samples);
       the bench's check that every RE has the same latency, in every run.
   * - R2
     - Weight apply had no multiplier for the 1/det scale. 16 + 16 + 4 products in 32 cycles do
       not fit, and 109.2 M RE/s is below the 115.2 needed.
     - serious
     - The output formatter scales by 1/det with its own real multipliers. The next RE's z
       interleaves with this RE's adj z in the weight apply loop.
     - ``workload`` (``cycles_per_re`` of 8 with ``INV_MULTS`` = 2, results bit-exact).
   * - R3
     - A partition SRAM write on arrival could fall on the cycle of weight apply's read, for
       example RE n + 3's write and RE n's read at a + 104 after an 8-cycle stall.
     - moderate
     - Arrivals only at slot starts. Writes use the first four cycles of a slot and reads the last
       four.
     - Assertion on both partition SRAMs that no cycle has a read and a write; ``stalls``.
   * - R4
     - The noise SRAM has no write mask, so writing the exponent word in two parts erases the first
       part.
     - moderate
     - N's exponents wait in a register, and the exponent word is written once.
     - ``exponents`` (every RB with different noise and pilot exponents, bit-exact).
   * - R5
     - Root clock gates closed during reset and BIST. The partitions reset synchronously, so a core
       reset with REs in flight left them frozen, and BIST on an idle partition never finished.
     - serious
     - Root and unit gate enables are open during core reset, for the pipeline depth plus eight
       cycles after it, and during BIST. The retiming flop resets to open.
     - The four-state reset simulation; ``core_reset`` (REs in flight); ``bist`` (idle partitions).
   * - R6
     - A reset of one domain alone broke the Gray job queue and the completion count: a fabric
       reset with both pointers at 5 made the core pop eleven phantom descriptors.
     - serious
     - The crossing logic is held in reset while either domain is, so either reset empties the
       queue and restarts the count on both sides.
     - ``core_reset`` and ``fabric_reset``, each with a non-empty queue and with wrapped pointers.
   * - R7
     - The first AHB access after ``hresetn`` rose was lost behind a two-flop synchronizer while
       ``ahb_hreadyout`` stood high.
     - serious
     - ``hresetn`` is a synchronous reset timed like the other north inputs.
     - ``fabric_reset`` (a write and a read in the first ``hclk`` cycle after ``hresetn`` rises).
   * - R8
     - Registered readys and ``east_valid`` changed only after the reset synchronizer, so up to
       three words per stream were taken while ``rst_n`` was low.
     - moderate
     - The asynchronously asserted synchronizer output masks both readys and ``east_valid`` at
       the pins.
     - ``core_reset`` with the bench's check that no handshake happens while ``rst_n`` is low.
   * - R9
     - A core reset alone lost the core's copy of the configuration.
     - moderate
     - The register block sends the whole configuration when the core leaves reset, and dispatch
       waits for the acknowledge.
     - ``core_reset`` with non-default weights and mask.
   * - R10
     - An empty symbol mask never reaches a last symbol, and an RB count over 21 writes into the
       bank in use.
     - moderate
     - Such a push answers ERROR and is dropped.
     - ``bus`` (each bad descriptor, then a good job).
   * - R11
     - Two 85 um partition rows and three 12 um channels need 206 um, not 200.
     - moderate
     - The top is about 400 x 210 um with 12 um channels.
     - The floorplan check on the placed top.
   * - R12
     - The logic column and the spine head were gaps between macros wider than 12 um.
     - moderate
     - A channel is a gap that borders a partition. The spine head is 12 um, and the logic column
       is a placement region.
     - The floorplan check measures every gap that borders a partition.
   * - S1
     - A 16-RB job between two 21-RB jobs: the third job's noise for bank 0 arrives while the first
       job still reads RBs 18 to 20 of that bank in its last symbol, and 36 REs use wrong noise.
     - serious
     - Noise goes into a bank only after the job that used the bank has read its last RB's noise
       in its last symbol. Estimates for subcarrier s wait until the previous job's last symbol has
       read s.
     - ``workload`` (jobs of 21, 16, 1 and 21 RBs, bit-exact).
   * - S2
     - The exponent word was written with the RB's first estimate word, before pilot 1's exponent
       had arrived.
     - moderate
     - The word is written after the RB's third estimate word, and the RB's noise counts as
       complete only then.
     - ``exponents``.
   * - S3
     - After a fabric reset alone, the core took a dropped job's waiting west words as the next
       job's data, and the count of the old job was read as the new one's.
     - serious
     - Jobs already taken finish uncounted. The core then halts with both readys low until
       software writes ``CTRL.RESTART``.
     - ``fabric_reset``.
   * - S4
     - After a fabric reset alone the core kept its old weights and mask while the registers read
       the reset values.
     - moderate
     - The configuration is sent after ``hresetn`` rises too, and the core applies any
       configuration only between jobs.
     - ``fabric_reset`` with non-default weights and mask before the reset.
   * - S5
     - With ``hresetn`` falling just before an ``hclk`` edge, the core could see the cleared write
       pointer before the reset and pop a stale descriptor.
     - moderate
     - The core delays the synchronized write pointer by two more stages than the reset, and
       stretches its queue reset until the cleared pointer has passed them.
     - A Gray-step assertion on the core side of the queue, in the register block's unit test
       and in every bench run.

Release 1.1
-----------

The plan's section Release 1.1, with the built specification of ports and registers, the register
block and the sign-off command's help, was given to one reviewer who had no part in it. Each fault
below was shown with a failing case, and the plan was fixed for each. The bench runs named are those
of release 1.1's testbench, which was a patch for its ECO then and is ``tb/meq_tb.sv`` now.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The netlist change was to be found by the reference's gate names. Synthesis names every gate
       anew on any change of the text, and the base also holds hold, repair, clock and scan cells
       that the reference never had, so a diff by name rewires unrelated gates and lists thousands
       of cells as removed.
     - serious
     - The change is made by endpoint: the fan-in cone of each new or changed register and output is
       copied from the reference under names of its own, the endpoints are reconnected, and base
       cells left without a reader are removed and listed. The targets on cells added and removed
       come from the replaced cones.
     - The ECO's sign-off checks ``equiv`` (against the reference), ``rtl`` (against the patched
       RTL) and ``goals`` (``cells_added``, ``cells_removed``).
   * - E2
     - Every free site of the base holds fill, and the frozen placement check counts a removed
       cell, so every site that a new cell takes fails it.
     - serious
     - Fill is removed before the edits and placed again after routing.
     - The ECO's whole sign-off run with ``frozen`` keeping placement. It counted no change in the
       fill, which therefore needs no exception.
   * - E3
     - Some 31 new flops (about 15 fF) on the nearest ``hclk`` leaf push that leaf toward the 60 ps
       clock slew limit and delay its existing sinks, whose hold (+7.9 ps at FF) repair may not
       touch.
     - serious
     - The new flops get a leaf buffer of their own, a copy of the nearest ungated ``hclk`` leaf
       buffer on the same input net, placed among them.
     - The ECO's sign-off checks ``clocks`` and ``slack``, and ``frozen`` keeping the clock tree
       but for the new leaf and flops.
   * - E4
     - ``ahb_hrdata[12]`` already reads 4.37 ps from its netlist in the Liberty read-back, against
       5 ps, and its cone changes. Rebuilt, its last stage would move off the pin.
     - moderate
     - Each changed ``ahb_hrdata`` bit keeps its output buffer and output net, with the new term ORed
       in ahead of it. Bits 1 and 18 take the reference's cone ahead of their buffer instead (Plan,
       section Release 1.1).
     - ``make handoff`` on the ECO'd top, whose read-back compares every view with the netlist.
   * - E5
     - With ``COUNT`` 4, two completions while ``TIMEOUT`` is 0, then a write of ``TIMEOUT`` 1 and no
       more jobs, the timer never starts and ``JOB_DONE`` never sets. A lowered ``TIMEOUT`` with an
       equality compare fires only after the timer wraps.
     - moderate
     - The timer runs while ``TIMEOUT`` is not 0 and ``PENDING`` is above 0, starts also from such a
       write, and fires at or above ``TIMEOUT`` x 64.
     - ``bus``: ``TIMEOUT`` 1 written with two completions pending (``JOB_DONE`` 65 edges after the
       write), and ``TIMEOUT`` lowered first above, then below the running count.
   * - E6
     - A core reset alone with three completions pending cleared ``PENDING``, so those jobs, whose
       results had left the east port, were never reported, where 1.0 set ``JOB_DONE`` for each.
     - moderate
     - A core reset that finds ``PENDING`` above 0 sets ``JOB_DONE``, then clears ``PENDING``.
     - ``core_reset``: two completions pending, ``JOB_DONE`` at the end of the first cycle of
       ``STATUS.CORE_RESET``.
   * - E7
     - "Cycle for cycle as in 1.0 with the reset values" was false at ``ID`` and at 0x028, which the
       1.0 bench checks, and writing ``COUNT`` 0 with nothing pending set ``JOB_DONE``.
     - moderate
     - ``ID`` and 0x028 are named as the exceptions, and 0 counts as 1 in the write rule too.
     - Every run of the bench with the reset values, changed only at those two checks; ``bus``:
       ``COUNT`` 0 written with nothing pending.
   * - E8
     - New cells belong to no placement group, so legalization pushes them out of the register
       strip's region, as it once pushed an input buffer 52 um east.
     - moderate
     - New cells join the register strip's placement group before legalization.
     - The own check ``eco placement`` reads the ECO's DEF (every new cell in the group and inside
       its region), and the floorplan check runs on the ECO'd top.

The bench's monitor of the new register sees completions only at the ports, so where a run does not
read ``DONE_COUNT`` in every cycle it accepts a completion from the ``hclk`` edge after the job's
last result up to 16 edges later. No test forces a completion and a time-out in one cycle, a read of
``IRQ_COALESCE`` in a completion's cycle, or ``TIMEOUT`` values near 255. The sign-off mutants drew
none in the new code, so ten faults were planted there by hand in a scratch copy, and each failed a
run of the bench.

Release 1.2
-----------

The plan's section Release 1.2 went to one reviewer who had no part in it, with the requirements,
the built design's power, hold and ECO records, its RTL and the sign-off command's help. Each fault
below was shown with a failing case, and the plan carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Two levers fight over hold. An early leaf for the west input registers launches their data
       earlier into the estimate SRAMs' write pins and the spine's staging, and a gate ahead of each
       SRAM clock pin delays that pin by its own 20 ps or more. The SRAMs want 50 ps of hold at
       every corner, and the partitions' SRAMs are written straight from the beat register, so the
       1,230 west-input buffers come back on about 1,000 SRAM data pins at the top and 337 in each
       partition.
     - serious
     - One delay cell per west input beside its pin's buffer, with its register left at the mean
       arrival. Each SRAM gate is fed from a point of the tree earlier by the gate's own delay, so
       that the SRAM pin keeps its release 1.1 arrival. The hold report gets a class for SRAM
       inputs, and the buffer target counts every class.
     - ``make top-hold-report`` on the routed top, by class against the target; hold at FF in the
       sign-off of both levels.
   * - P2
     - Spare flops with tied clocks are unclocked registers. Every stage's constraint check stops
       on them, the scan coverage count wants every scan flop in a chain, and the partition's
       stitcher chains every scan flop placed when it runs.
     - serious
     - Spares are placed after stitching and the clock tree. The stitcher, the stages' constraint
       checks and the coverage count leave out ``spare_*`` by name, each with its reason.
     - A trial ``signoff run --only structure,equiv,rtl,placement`` on a placed database, then the
       whole sign-off of both levels and ``make checks`` with the spares in.
   * - P3
     - The top catches exactly its bar of mutants (26 of 30) with a bench that is held fixed for
       this release. New gate enables count as control logic. An enable stuck open behind a hold
       multiplexer changes no port, and the proof that would set it aside may not finish here, so
       one more survivor fails sign-off and no better test is allowed.
     - serious
     - Each new gate is its bank's only load condition, with no hold multiplexer behind it, so a
       wrong enable corrupts a value that reaches a port. Mutants run on every gating commit. A
       survivor that the held bench can't catch is listed as a miss with its reason, and the
       design is not changed to remove it.
     - Mutant runs of both levels on each gating commit and in the record run.
   * - P4
     - The partition's chains are stitched by location alone. With gates placed among their own
       flops, neighbouring flops change gated branch every few flops. At the top that pattern took
       733 hold buffers on shift paths, against 22 once chains were gathered by gate. In the
       partition those buffers come four times, sit on functional QN nets and toggle in normal
       operation.
     - serious
     - The partition's chains are gathered by clock gate, as the top's are, before the gating RTL
       lands.
     - The partition's hold buffers by class before and after; shift-mode hold at FF in sign-off.
   * - P5
     - The setup guard of +15 ps came from the top's gap to flat timing (45.1 against 29.0 ps), but
       the worst flat paths lie inside the partition, 7 ps below its own +36.2 ps. Recovering the
       partition down to +15 ps on its own figure leaves about +8 ps flat.
     - serious
     - The guard holds on flat timing (at least +15 ps), each level's stop in the layout timer is
       set from its measured gap, and flat timing runs inside the recovery loop.
     - ``make checks-flat-timing`` in each recovery try and in the record run.

The reviewer found sound: gating the SRAM clocks keeps the function, since the SRAM model holds its
read data in cycles without a read and the estimate memory loads its read register only after a
read; the idle and one-partition ratios stay inside 18% and 40% even if neither falls with the full
load; and sign-off's power adds up from the four partition runs, the SRAM power that the limits fix
for IR drop and the top SRAM views, so the access gates alone could meet 155 mW, which is why the
standard-cell target stands beside it.

Release 1.3
-----------

The plan's section Release 1.3 went to one reviewer who had no part in it, with the requirements,
the built specification, the register block and job queue, the spare-cell and ECO records and the
sign-off command's help. Each fault below was shown with a failing case, and the plan carries the
fix. The bench runs named are those of the patched testbench (``eco/queue_space_bench.patch``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The read data at indices 30 and 31 is free in the RTL, since only 14 weights exist, and
       release 1.1's reference synthesis settled it otherwise than its base. The change ORs new
       terms into the base's cones of bits 0 and 3, and a whole read cone is more gates than the
       spares near the register block hold, so such a failure could not be mended in metal.
     - serious
     - The ``eco/`` patch states the read data at indices 30 and 31 as the base netlist gives it,
       found by simulating the base (``eco/q1_base_reads.py``). The plan named bits 0 and 3; the
       reference then settled bit 1 otherwise too, so the patch states the whole word.
     - ``signoff run --only frozen,structure,equiv,rtl`` on the mapped, unrouted database, and
       ``equiv`` and ``rtl`` in the change's whole sign-off run.
   * - Q2
     - The clock load was taken as three pins. The flops stand in clusters 50 um apart, so the leaf
       gains wire, and the leaf next to the interrupt flops carries sinks that take ``ahb_hwdata``
       directly, whose class has the block's worst FF hold (+1.2 ps). A register-block ``hclk``
       leaf reached 76.8 ps of slew against 60 ps in trial layouts of release 1.2.
     - serious
     - The leaf is chosen by its sinks' FF hold and TT slew margins, without north-input sinks, and
       by a clock that comes with the chain neighbours'; its existing wires are kept and only the
       new branches are routed.
     - ``make eco-leaf`` on the base and ``make eco-leaf-mapped`` on the mapped database (placement
       estimates), and the change's ``clocks`` and ``slack`` checks at FF and TT.
   * - Q3
     - The hand-off's spare list takes spares by the name ``spare_*``, and a used spare keeps its
       name, so the hand-off would offer all 455 again.
     - moderate
     - The hand-off's spare list takes the change's list of used spares and marks them.
     - ``make handoff`` on the changed top: the used spares marked, the free count 455 less the used.
   * - Q4
     - A reset of the core alone empties a full queue, so ``QUEUE_FULL`` falls while ``DESC_HI`` still
       answers ERROR; a push on the event faults, and no second event follows.
     - moderate
     - The event waits for ``STATUS.CORE_RESET`` to read zero, and the record that the queue was
       full holds while it reads one.
     - Bench run ``core_reset``: a full queue, a reset of the core alone, a push in the event's cycle
       that answers OKAY and one three cycles earlier that answers ERROR; the register unit test
       ``space_tb`` to the exact ``hclk`` cycle.
   * - Q5
     - Stitching the new flops between neighbours could split a gated run of the fabric-clock chain,
       the pattern that once cost the top 733 hold buffers.
     - moderate
     - The new flops go in the chain's free-running run beside ``irq_enable``.
     - ``make checks-scan-top`` with the chain's new length, and shift-mode hold at FF in the
       change's sign-off.

The reviewer found sound: a pop gives exactly one fall of ``QUEUE_FULL``; a fabric reset clears both
bits and the record through the data input, so no event fires when it ends; an event meeting a W1C
write or an ``IRQ_ENABLE`` write; no new crossing; no interaction with BIST, which needs an empty
queue; the gates fitting a few clusters within the 45-spare cap; ``hclk`` setup with x1 spare
stages; power a few microwatts against 0.51 mW of headroom; and no ``clk`` net changed.
