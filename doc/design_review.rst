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
