Interface
=========

This is what the engine shows at its ports and registers. It is written so that a testbench can check
the engine from outside, with the reference model for the numbers. Arithmetic inside the engine is in
the Arithmetic chapter, and the reasons behind the rules are in the Plan.

Clocks and resets
-----------------

=========== ========= ==================================================================================
Port        Direction Meaning
=========== ========= ==================================================================================
``clk``     in        Core clock, 983.04 MHz. Every west, east and partition signal is on its rising edge.
``rst_n``   in        Core reset, active low. Asserts asynchronously, and the core leaves reset on the
                      second rising edge of ``clk`` after ``rst_n`` rises.
``hclk``    in        Fabric clock, 500 MHz, asynchronous to ``clk``. The north bus and ``irq`` use it.
``hresetn`` in        AHB-Lite reset, active low, sampled on ``hclk`` like any bus input. The register
                      block is in reset in every ``hclk`` cycle in which ``hresetn`` is low.
=========== ========= ==================================================================================

West estimate stream
--------------------

A valid/ready stream. A word is transferred on a rising edge of ``clk`` where ``west_est_valid`` and
``west_est_ready`` are both high. ``west_est_ready`` never depends on ``west_est_valid`` in the same
cycle. The source must hold the word stable while valid is high and ready low.

==================== ========= ================================================================
Port                 Direction Meaning
==================== ========= ================================================================
``west_est_valid``   in        A word is offered
``west_est_ready``   out       The engine takes the word on this edge if valid is high
``west_est_data``    in        256 bits: eight complex elements, element n in bits 32n+31:32n,
                               I in the low half and Q in the high half, each a signed 16-bit
                               integer
``west_est_exp``     in        6-bit block exponent of the word
``west_est_last``    in        High on the last word of a job
==================== ========= ================================================================

An element v with block exponent e has the value (v / 2^15) x 2^(e - 32). For every job, in the order
in which the job queue hands the jobs to the core, the stream carries:

1. The noise covariance of each resource block (RB) of the job, RB by RB, two words per RB.
   Word 0 holds the elements N00, N01, N02, N03, N11, N12, N13, N22 and word 1 holds N23 and N33 in
   elements 0 and 1 (elements 2 to 7 are ignored). The imaginary parts of N00, N11, N22 and N33 are
   ignored and taken as zero. Both words carry the RB's noise exponent; the engine uses word 0's.
2. The channel estimates, subcarrier by subcarrier, four words per subcarrier: pilot 0 elements 0 to
   7, pilot 0 elements 8 to 15, pilot 1 elements 0 to 7, pilot 1 elements 8 to 15. Element 4k + i is
   H(k, i), receive antenna k and layer i. Words 0 and 1 carry the pilot 0 exponent of the RB and
   words 2 and 3 the pilot 1 exponent. All twelve subcarriers of an RB must carry the same two
   exponents. The engine takes pilot 0's exponent from word 0 and pilot 1's from word 2 of the RB's
   first subcarrier, and ignores the exponents of the other words.

A job with R resource blocks has 2R + 48R words. ``west_est_last`` must be high on the last of them
and low on all others. A job's word count comes from its descriptor; when ``west_est_last`` disagrees
with it, the engine still counts by the descriptor and sets ``IRQ_STATUS.STREAM_ERROR`` at every
word on which it disagrees.

Pilot exponents must be at most 61, since the interpolator adds two to the larger of them.

West sample stream
------------------

==================== ========= ================================================================
Port                 Direction Meaning
==================== ========= ================================================================
``west_smp_valid``   in        A word is offered
``west_smp_ready``   out       The engine takes the word on this edge if valid is high
``west_smp_data``    in        128 bits: antenna k in bits 32k+31:32k, I low and Q high
``west_smp_exp``     in        6-bit block exponent of this resource element (RE)
==================== ========= ================================================================

One word per RE. A job's REs come symbol by symbol for every symbol set in the job's mask, in
ascending symbol order, and within a symbol subcarrier by subcarrier from 0 to 12R - 1.

``west_smp_ready`` is high in at most one cycle of every eight (the first cycle of a dispatch slot),
and only when all of these hold:

* the partition whose turn it is in round-robin order, which skips the partitions whose ``PART_MASK``
  bit is clear, has been free for ``RE_INTERVAL`` cycles,
* the four estimate words of the RE's subcarrier for the current job have been written,
* the noise of the RE's RB for the current job is complete,
* the core is out of reset, not halted, not running BIST, and has the configuration acknowledged.

At most one RE starts per slot. Sources must be ready to wait: the sample stream of a job can run
ahead of its estimates only as far as these rules allow.

East result stream
------------------

=============== ========= ======================================================================
Port            Direction Meaning
=============== ========= ======================================================================
``east_valid``  out       A result is present in this cycle. There is no backpressure.
``east_data``   out       128 bits: layer i in bits 32i+31:32i, I low and Q high, signed 16-bit
``east_exp``    out       6-bit block exponent of the result, as for the west streams
``east_last``   out       High with the last RE of a job
=============== ========= ======================================================================

Results leave in the order in which their sample words were taken. Every RE's result is sampled
with ``east_valid`` high on the rising edge of ``clk`` exactly ``LATENCY`` = 137 cycles after the
rising edge that took its sample word. Between results the east outputs hold their last values and
``east_valid`` is low. After a core reset ``east_last`` is low until the first result; ``east_data``
and ``east_exp`` are undefined until then. The values are those of the reference model, bit for bit.

North bus
---------

The north port is an AHB-Lite slave with 12 address bits and 32 data bits. ``ahb_hsel``,
``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``,
``ahb_hwdata`` and ``ahb_hready`` are inputs; ``ahb_hreadyout``, ``ahb_hrdata`` and ``ahb_hresp`` are
outputs. ``irq`` is a level output on ``hclk``.

* A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
  ``ahb_hburst`` and ``ahb_hprot`` are ignored, so bursts work as single transfers.
* Every access has zero wait states, except a write to ``DESC_HI`` or ``BIST_CTRL``, which takes
  one wait state because its response depends on the write data. An ERROR response takes the usual two cycles: ``ahb_hreadyout``
  low with ``ahb_hresp`` high, then both high.
* Only word accesses (``ahb_hsize`` = 2) to a listed address are legal. Any other access answers
  ERROR and changes nothing.
* A write to a read-only register is ignored with OKAY. Reads of write-only registers return zero.
* ``ahb_hrdata`` is zero in cycles without a read data phase.

Registers
---------

Offsets are byte addresses.

====== ================ ==== ================================================================================
Offset Name             Type Fields
====== ================ ==== ================================================================================
0x000  ``ID``           RO   0x4D455103. The low byte is the revision.
0x004  ``CTRL``         RW   bit 0 ``ENABLE`` (reset 0): the core takes jobs from the queue.
                             bit 1 ``RESTART`` (write 1): leaves the halted state. Reads zero.
0x008  ``STATUS``       RO   bit 0 ``CORE_RESET``, bit 1 ``HALTED``, bit 2 ``BUSY`` (a job taken and
                             not finished), bit 3 ``BIST_BUSY``, bit 4 ``CONFIG_PENDING``, bit 5
                             ``QUEUE_FULL``, bit 6 ``QUEUE_EMPTY``, bits 11:8 queue level (0 to 8)
0x00C  ``IRQ_STATUS``   W1C  bit 0 ``JOB_DONE``, bit 1 ``BIST_DONE``, bit 2 ``STREAM_ERROR``, bit 3
                             ``QUEUE_SPACE``
0x010  ``IRQ_ENABLE``   RW   bits 3:0, one per ``IRQ_STATUS`` bit (reset 0)
0x014  ``PART_MASK``    RW   bits 3:0, one per partition (reset 0xF)
0x018  ``DONE_COUNT``   RO   bits 15:0: jobs completed since the last reset of either domain, wrapping
0x01C  ``LAST_TAG``     RO   ``DESC_LO`` of the last completed job (zero after a reset of either domain)
0x020  ``DESC_LO``      RW   bits 7:0 tag, 10:8 carrier, 17:11 first RB (reset 0)
0x024  ``DESC_HI``      WO   bits 4:0 RB count, bits 18:5 symbol mask (bit 5 + l for symbol l). A write
                             pushes the descriptor {``DESC_HI``, ``DESC_LO``} into the job queue.
0x028  ``IRQ_COALESCE`` RW   bits 3:0 ``COUNT`` (reset 1), bits 15:8 ``TIMEOUT`` (reset 0), bits 19:16
                             ``PENDING`` (read-only): completions that ``JOB_DONE`` has not reported yet
0x030  ``BIST_CTRL``    WO   bit 0 ``START``
0x034  ``BIST_STATUS``  RO   bit 0 ``DONE``, bit 1 ``FAIL``, bits 16:4 one fail bit per SRAM
0x040  ``WEIGHT0``      RW   bits 15:0 w0, bits 31:16 w1 of symbol 0, signed with 14 fraction bits
...    ...              RW   ``WEIGHT``\ l at 0x040 + 4l, for l = 0 to 13
====== ================ ==== ================================================================================

Bits that the table does not list read zero and ignore writes.

``STATUS`` follows the core through synchronizers. ``BUSY`` reads one at most four ``hclk`` cycles
after the core takes a descriptor. It reads zero at most seven cycles after the last result of the
last job taken has left the east port, and never before ``DONE_COUNT`` counts that job.
``BIST_BUSY`` reads zero at most six cycles after the test ends, and never before ``BIST_STATUS``
shows ``DONE``. ``HALTED`` and ``CORE_RESET`` are given under Reset of one domain, and
``CONFIG_PENDING`` under Jobs.

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its ``IRQ_ENABLE`` bit. When an
event and a write of one to its ``IRQ_STATUS`` bit come in the same cycle, the bit stays set.

The weights reset to w0(l) = round(16384 (10 - l) / 7) and w1(l) = round(16384 (l - 3) / 7), rounded
half away from zero:

== ======= ======= ==========
l  w0      w1      reset word
== ======= ======= ==========
0  23406   -7022   0xE4925B6E
1  21065   -4681   0xEDB75249
2  18725   -2341   0xF6DB4925
3  16384   0       0x00004000
4  14043   2341    0x092536DB
5  11703   4681    0x12492DB7
6  9362    7022    0x1B6E2492
7  7022    9362    0x24921B6E
8  4681    11703   0x2DB71249
9  2341    14043   0x36DB0925
10 0       16384   0x40000000
11 -2341   18725   0x4925F6DB
12 -4681   21065   0x5249EDB7
13 -7022   23406   0x5B6EE492
== ======= ======= ==========

SRAM fail bits of ``BIST_STATUS``: bits 4 to 7 the estimate SRAMs 0 to 3, bit 8 the noise SRAM, then
for partition p bit 9 + 2p its H memory and bit 10 + 2p its sample memory.

Interrupt coalescing
~~~~~~~~~~~~~~~~~~~~

A completion is an ``hclk`` cycle in which ``DONE_COUNT`` advances. There is at most one in a cycle.
``JOB_DONE`` is not set by each completion but by a coalesced event, which comes when ``PENDING``
completions have gathered or when the oldest of them has waited long enough. With the reset values
(``COUNT`` 1, ``TIMEOUT`` 0) every completion is an event, exactly as in revision 1, so software that
never writes ``IRQ_COALESCE`` sees no change.

In the rules below, C is ``COUNT`` with 0 taken as 1, P is ``PENDING`` and T is ``TIMEOUT``, each as
it stands in the cycle. A timer t of 14 bits counts ``hclk`` cycles. It runs in every cycle in which
T is not 0 and P is above 0, and reads 0 in the first such cycle. Each ``hclk`` edge then does the
following, all at once:

* S is P plus one if the cycle is a completion.
* The cycle fires when S is at least C, or when the timer runs and t is at least 64 T, or when
  ``STATUS.CORE_RESET`` or the reset hold after it (see Reset of one domain) keeps the fabric side
  quiet and P is above 0.
* If it fires, ``JOB_DONE`` is set and both P and t return to 0.
* Otherwise P becomes S, and t advances by one if it ran in the cycle and returns to 0 if not.

``DONE_COUNT`` and ``LAST_TAG`` advance at the edge after each completion, as before, so they count
every job whether or not it fired. ``BIST_DONE`` and ``STREAM_ERROR`` are never coalesced.

A write of ``IRQ_COALESCE`` updates ``COUNT`` and ``TIMEOUT`` at the edge that ends its data phase,
and the cycle after it follows the rules with the new values. So if P is already at or above the new
C, that cycle fires, and writing ``COUNT`` 0 or 1 with nothing pending fires nothing. A running timer
keeps its count across the write and is compared with the new T: lowered below the count, it fires
in the next cycle. A write that makes T non-zero while P is above 0 starts the timer at 0. A
completion in the data phase cycle of the write is counted against the old values.

Examples, with each completion counted at the edge that ends its cycle:

* ``COUNT`` 4, ``TIMEOUT`` 6 and ten jobs back to back: ``JOB_DONE`` is set at the fourth and the
  eighth completion. The ninth makes P 1 and starts the timer, and the tenth makes P 2. The timer
  fires 385 edges after the ninth completion, when it reads 384, and sets ``JOB_DONE`` for both.
  (Completions of the shortest jobs, one RB in one symbol, come about 49 ``hclk`` cycles apart, so a
  ``TIMEOUT`` of 2, 128 cycles, would fire before the fourth completion.)
* ``COUNT`` 4 and ``TIMEOUT`` 0 with two completions pending: nothing fires until a write of
  ``TIMEOUT`` 1, which starts the timer. ``JOB_DONE`` is set 65 edges after that write's data phase.

Cases in one cycle:

* A coalesced event and a write of one to ``JOB_DONE`` (W1C): the bit stays set.
* A completion and a write of ``IRQ_COALESCE``: the completion is counted against the old values;
  the new values apply from the next cycle.
* A completion and a time-out: the cycle fires once, and P returns to 0 with the completion included.
* A read of ``IRQ_COALESCE`` returns P, T and ``COUNT`` as they stand in the data phase.

A fabric reset returns ``COUNT``, ``TIMEOUT``, P and t to their reset values. Completions that were
pending are dropped with the rest of the fabric state. A core reset alone that finds P above 0 sets
``JOB_DONE`` and returns P and t to 0 at the edge that ends the first cycle in which
``STATUS.CORE_RESET`` reads one. A job whose last result left the east port just before ``rst_n``
fell can still complete in that cycle or in the two after it. Each such completion is counted in
``DONE_COUNT`` and ``LAST_TAG`` and sets ``JOB_DONE`` at once, whatever ``COUNT`` holds.
``DONE_COUNT`` and ``LAST_TAG`` restart at zero at the edge that ends the fourth cycle counted from
the first in which ``STATUS.CORE_RESET`` reads one, whether or not it still reads one then. Those jobs' results have left the east port, so they are
reported.

Queue space
~~~~~~~~~~~

``QUEUE_SPACE`` tells software that the job queue takes descriptors again after it was full. A
driver that found the queue full can wait for this interrupt in place of polling ``STATUS``.

A queue-space event is the first ``hclk`` cycle in which ``STATUS.QUEUE_FULL`` and
``STATUS.CORE_RESET`` both read zero after ``STATUS.QUEUE_FULL`` last read one. The edge that ends
that cycle sets ``QUEUE_SPACE``. Every event sets the bit, and events are never coalesced.

In normal operation the event comes from a pop. Once the fabric side sees the core take a descriptor
from a full queue, ``STATUS.QUEUE_FULL`` reads zero. The first cycle in which it does is the event,
and ``QUEUE_SPACE`` reads one from the cycle after it. Pops from a queue that is not full give no
event.

A core reset alone empties the queue while ``STATUS.CORE_RESET`` reads one, and ``DESC_HI`` answers
ERROR meanwhile. The register block keeps the record that the queue was full for as long as
``STATUS.CORE_RESET`` reads one. The event therefore comes in the first cycle in which
``STATUS.CORE_RESET`` reads zero again, when pushes are taken again, and not while the queue
empties. A ``DESC_HI`` write of a valid descriptor whose wait state falls in that cycle answers OKAY.
A core reset that finds the queue below full gives no event.

A fabric reset clears ``QUEUE_SPACE``, its enable bit and the record, and empties the queue, and no
event follows it. A core reset alone keeps ``QUEUE_SPACE`` and its enable bit, as it keeps every
register.

Cases in one cycle:

* An event and a write of one to ``QUEUE_SPACE`` (W1C): the bit stays set.
* A pop and a push at a full queue: the push is checked against ``STATUS.QUEUE_FULL`` as it reads in
  the push's wait state. If it reads zero there, the push is taken and the cycle is still an event.
  ``QUEUE_SPACE`` is set although the queue is full again from the next cycle. If it still reads
  one, the push answers ERROR and the event comes in the first cycle in which it reads zero.
* An event and a write of ``IRQ_ENABLE``: ``irq`` at the edge that sets ``QUEUE_SPACE`` follows the
  written enable bits. It rises with the bit when the write sets ``IRQ_ENABLE`` bit 3, and the event
  does not raise it when the write clears that bit.

Jobs
----

Software writes ``DESC_LO`` and then ``DESC_HI``. The write to ``DESC_HI`` answers ERROR and pushes
nothing when the RB count is outside 1 to 21, the symbol mask is zero, the queue already holds eight
descriptors, or ``STATUS.CORE_RESET`` reads one. The usual mask is 0x3BF7, every symbol but the pilot
symbols 3 and 10; the pilot symbols may be set too.

With ``CTRL.ENABLE`` set, the core takes descriptors in push order. A job is taken when its
descriptor leaves the queue, and its west words are accepted from then on, subject to these rules:

* Noise for a job goes to the noise bank that the job before it did not use. A job's noise words for
  RB r are accepted only after the job that used the same bank before has taken the sample of the
  third RE of RB r in its last symbol (of its last RB, if it has no RB r): from the third ``clk``
  edge after the edge that took that sample, or from the second for the job's first word.
* The estimate words of a job for subcarrier s are accepted from the fourth ``clk`` edge after the
  edge at which the job before it took the sample of subcarrier s in its last symbol.

So a job's load overlaps the last symbol of the job before it, whatever the two sizes. A job that
starts before its own load has ended (taken by an idle engine, or pushed late in the last symbol of
the job before it) loads while it runs, and the job behind it can then start up to seven RE slots
late, once (Plan, Throughput).
``DONE_COUNT`` counts a job when its last result has left the east port, and ``JOB_DONE`` is set then.

The configuration that the core uses (``CTRL``, ``PART_MASK``, the weights) is copied from the
registers. A write of any of them, whatever its value, reaches the core through a handshake.
``STATUS.CONFIG_PENDING`` reads one from the cycle after the write's data phase until the core has
the write. The last read that shows it ends at most eight ``hclk`` cycles after the write's data
phase starts, or 19 when the write lands while an earlier write's handshake is still under way,
which the write then waits for. It also reads one after a reset of either domain until the core
has the whole configuration again. While jobs taken before a fabric reset still run, the core takes
no write and ``CONFIG_PENDING`` stays high until they have finished. ``ENABLE`` and ``RESTART``
take effect when the core has the write. ``PART_MASK`` and the weights take effect at the next job
boundary, the first cycle in which the core's next job has started no RE, so a running job never
changes weights and a write costs no cycle at a change of job. A job never starts with a
configuration older than the one written before its descriptor was pushed. A write made after the
push also applies to that job when the core has it before the job's first RE. A partition mask of
zero stops dispatch: a job taken under it waits, and starts once a non-zero mask takes effect.

Reset of one domain
-------------------

A core reset alone (``rst_n`` low, ``hresetn`` high):

* From the cycle in which ``rst_n`` falls until the core leaves reset, ``west_est_ready``,
  ``west_smp_ready`` and ``east_valid`` are low.
* Every job taken by the core is dropped, with its results still in flight. The job queue is emptied,
  and ``DONE_COUNT`` and ``LAST_TAG`` restart at zero (see Interrupt coalescing for the cycle). A job
  whose last result has left the east port is counted. The registers keep their values.
* A core reset also ends a halt that a fabric reset left, and jobs are then taken without
  ``CTRL.RESTART``.
* ``STATUS.CORE_RESET`` reads one from at most four ``hclk`` cycles after ``rst_n`` falls until at
  most five ``hclk`` cycles after the core leaves reset. A push in the first four ``hclk`` cycles
  after ``rst_n`` falls can answer OKAY and still be dropped; later pushes answer ERROR.
* When the core leaves reset the register block sends the whole configuration again, and no RE is
  taken before it is acknowledged.
* The west sources must start again at a job boundary, with the first job pushed after the reset.

A fabric reset alone (``hresetn`` low, ``rst_n`` high):

* The registers return to their reset values, the job queue is emptied on both sides and
  ``DONE_COUNT`` restarts. Queued descriptors are dropped.
* Jobs that the core has already taken run to their end, and their results leave the east port, but
  they are not counted in the new ``DONE_COUNT``.
* The core then halts: ``west_est_ready`` and ``west_smp_ready`` stay low until software writes
  ``CTRL.RESTART``. ``STATUS.HALTED`` reads one meanwhile, from at most seven ``hclk`` cycles after
  the last result of those jobs has left the east port, and never before. Software must first
  restart the west sources at a job boundary, since words of dropped jobs may wait on the streams.
* The register block sends the reset configuration to the core, which applies it once the jobs it
  has taken have finished. A descriptor that the core takes in the first four ``clk`` cycles after
  ``hresetn`` falls counts as taken.
* A transfer in the first ``hclk`` cycle after ``hresetn`` rises is taken as usual.

A fabric reset that ``hclk`` samples before ``rst_n`` rises (``hresetn`` low at an ``hclk`` edge
while ``rst_n`` is low) overlaps the core reset and does not halt the core, as at power-up.

BIST
----

Writing one to ``BIST_CTRL.START`` starts the memory test when the core is idle (``STATUS.BUSY``,
``STATUS.BIST_BUSY`` and ``STATUS.CORE_RESET`` low and the queue empty); otherwise the write
answers ERROR. A write of zero answers OKAY and does nothing. A March C- test runs on all 13 SRAMs at
once, with west readys low. ``STATUS.BIST_BUSY`` reads one meanwhile. At the end ``BIST_STATUS``
shows ``DONE``, ``FAIL`` (any fail bit) and the fail bits, and ``IRQ_STATUS.BIST_DONE`` is set. The
test leaves the SRAM contents undefined, which jobs never notice, since every job loads its own noise
and estimates.

A start clears ``BIST_STATUS``. A core reset ends a running test with no result: ``BIST_STATUS``
keeps the zero that the start wrote and ``BIST_DONE`` is not set. A test that ended just before
``rst_n`` fell is reported. A fabric reset lets a running test run on, and the core halts at once,
so ``STATUS.HALTED`` and ``STATUS.BIST_BUSY`` can both read one. Whether the end of such a test sets
``DONE`` and ``BIST_DONE`` is free.

Scan and test
-------------

================ ========= =========================================================================
Port             Direction Meaning
================ ========= =========================================================================
``scan_en``      in        Shift enable. Low in functional operation.
``test_mode``    in        High in every test mode. Low in functional operation.
``scan_in``      in        20 chain inputs: bits 4p to 4p + 3 feed partition p, bits 16 to 18 the
                           top's core-clock chains and bit 19 its fabric-clock chain
``scan_out``     out       20 chain outputs, numbered as the inputs
================ ========= =========================================================================

In shift mode both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high.

Partition interface
-------------------

The partition ``meq_part`` sits behind the top's spine. Its ports, all on ``clk``:

================ ========= =========================================================================
Port             Direction Meaning
================ ========= =========================================================================
``clk``          in        The partition's clock, from its root gate in the top
``rst_n``        in        Synchronous reset, active low
``in_valid``     in        A beat is present
``in_beat``      in        2-bit beat number
``in_data``      in        256-bit beat
``in_exp``       in        6-bit exponent of the beat
``in_last``      in        With beat 3, the RE is the last of its job
``out_valid``    out       One cycle per RE
``out_data``     out       As ``east_data``
``out_exp``      out       As ``east_exp``
``out_last``     out       As ``east_last``
``bist_start``   in        One-cycle pulse that starts the partition's memory test
``bist_done``    out       High from the end of the test until the next start
``bist_fail``    out       Bit 0 the H memory, bit 1 the sample memory, valid while done
``scan_en``      in        Shift enable
``scan_in``      in        Four chain inputs
``scan_out``     out       Four chain outputs
================ ========= =========================================================================

An RE arrives as four beats on four consecutive cycles, beat 0 first, always in the first four
cycles of a dispatch slot:

==== ============================================= ===============
Beat ``in_data``                                   ``in_exp``
==== ============================================= ===============
0    H elements 0 to 7, as in the estimate words   H exponent
1    H elements 8 to 15                            H exponent
2    N elements 0 to 7, in the order of noise      N exponent
     word 0
3    bits 63:0 N23 and N33, bits 191:64 the        sample exponent
     sample word, bits 255:192 zero
==== ============================================= ===============

REs arrive at least ``RE_INTERVAL`` cycles apart, and the result of each comes a fixed number of
cycles after its beat 0, given in the Plan (Latency).

Revision history
----------------

======== =========================================================================================
Revision Change
======== =========================================================================================
1        First release.
2        ``IRQ_COALESCE`` at 0x028 gathers completions into fewer ``JOB_DONE`` events. 0x028 answers
         OKAY where revision 1 answered ERROR, and ``ID`` reads 0x4D455102. With ``IRQ_COALESCE``
         at its reset value the ports behave cycle for cycle as in revision 1 otherwise.
3        ``IRQ_STATUS.QUEUE_SPACE`` (bit 3) reports room in the job queue after it was full, with its
         enable in ``IRQ_ENABLE`` bit 3, and ``ID`` reads revision 3. With ``IRQ_ENABLE`` bit 3
         clear the ports behave cycle for cycle as in revision 2, except that ``ID`` reads the new
         revision and ``IRQ_STATUS`` and ``IRQ_ENABLE`` read back bit 3.
======== =========================================================================================
