Plan
====

The engine equalizes 4x4 uplink MIMO resource elements (REs) for eight 20 MHz carriers. For each RE
it computes the regularized MMSE estimate

.. math::

   x = (H^H H + N)^{-1} H^H y

where H is the channel interpolated from two pilot-symbol estimates, N is the noise covariance of
the RE's resource block (RB) and y holds the four antenna samples. Four placed copies of one
hardened partition (``meq_part``) do the arithmetic, each finishing one RE every 32 core cycles. The
top (``meq_top``) stores the estimates, interpolates H, dispatches REs round-robin, returns the
results in input order, and holds the registers, the job queue and the memory BIST.

This chapter is the plan: what each unit does, the schedule that ties them together, and the sizes
and margins. What the ports and registers show is in the Interface chapter, and every operation of
the arithmetic is in the Arithmetic chapter.

Throughput
----------

The core clock is 983.04 MHz, 32 times the 30.72 Msps sample rate. Four partitions at one RE every
32 cycles give 122.88 M RE/s. Eight carriers need 8 x 1200 subcarriers x 12 data symbols per
millisecond, which is 115.2 M RE/s, so we have 6.25% in hand. A change of job must therefore cost no
cycles, and the next job's estimates load while the current job's last symbol runs.

That holds for every job that loads behind a running job. A job that starts before its own load has
ended (taken by an idle engine, or pushed late in the last symbol of the job before it) loads while
it runs. Its estimate writes share the memory with its reads, so a one-RB job's load ends about 50
cycles into its 96-cycle symbol, and the next job's load starts only then. Such a start costs slots
at one job change, once: at most seven, where the next job's first RE comes 64 cycles after the RE
before it instead of 8, for 1 RB then 21 RBs in one symbol each. 1 then 13 RBs loses two or three
slots, 2 then 21 RBs two or three, and a first job of 3 RBs none. Later changes cost nothing
(``runs/after_1_4.rst``, run ``starts_1``). The sustained rate is kept, since the engine was idle
or waiting before the start.

The inversion is the largest unit. Its 60 complex products per RE (twelve minors of two products,
a six-product determinant and ten three-product cofactors) run on ``INV_MULTS`` complex
multipliers:

========= ===================== ============ ========================================
INV_MULTS issue cycles for 60    RE_INTERVAL  engine rate
========= ===================== ============ ========================================
1         60                     64           61.44 M RE/s, below the 115.2 needed
2         30                     32           122.88 M RE/s
3         20                     32           122.88 M RE/s, with more slack only
========= ===================== ============ ========================================

We use two. One multiplier would halve the engine's rate, and a third buys nothing but slack.

Weight apply needs 32 products per RE on its one multiply-accumulate, so 32 cycles is the floor of
the interval whatever ``INV_MULTS`` is.

Data order and jobs
-------------------

A job covers up to 21 RBs (252 subcarriers) of one carrier in one subframe. Software writes a
two-word descriptor into the job queue. For each job the west estimate stream carries the noise
covariances (two words per RB) and then the estimates (four words per subcarrier, both pilots). The
sample stream carries one word per RE, symbol by symbol, subcarriers ascending. Results leave in
the same order.

The estimate memory is four ``fakeram7_256x256``. SRAM k holds word k of every subcarrier, so one
read at the subcarrier's address gives both pilots' full matrices (1,024 bits). The noise memory is
one ``fakeram_256x64`` with two banks of 21 RBs by six words: four packed words for the ten unique
elements of N, one for the block exponents of N and both pilots, and one spare. The packed words
leave out the imaginary parts of the diagonal, which the partition ignores, so the 256 bits of an
RB's two noise words take four 64-bit writes. A job reads one bank while the next job's noise fills
the other. Each RB's noise and exponent words are read once, at its first RE, so that the noise
reads leave the port to the next job's writes.

The tightest case behind a running job is a one-RB job, then a one-RB job in one symbol, then a job
of 21 RBs. The third job's noise goes to the first job's bank, but it follows the second job's last
estimate words on the stream, and those wait for the first job's last RE. The 96 cycles of the
second job must then hold 84 noise writes, the second job's four noise reads and the exponent word
of the third job's first RB, and the third job's first RE makes its slot with no cycle to spare. A
fifth write per RB missed it by four slots.

A job's load is 2R + 48R words (1,050 for 21 RBs), and its last symbol lasts 12R x 8 cycles (2,016
for 21 RBs), so the load hides behind it. The next job's estimate for subcarrier s is written as
soon as the current job's last symbol has read s, and its noise for RB r as soon as the job that
used the same bank has read RB r in its last symbol, RB by RB. These two rules hold for any mix of
job sizes.

The configuration (the weights, ``PART_MASK``, ``ENABLE`` and ``RESTART``) reaches the core through
a handshake and waits there in a copy of its own, which is applied at the next job boundary: the
first cycle in which the dispatcher's job has started no RE. A job that has started no RE is not
running, so a write during traffic takes effect between the last RE of one job and the first RE of
the next, and jobs are taken while a write is on its way. A job taken under a partition mask of
zero waits, and starts once a non-zero mask is applied.

Dispatch
--------

The dispatcher works on a free-running slot of eight cycles. A sample word is accepted only at the
start of a slot, and only when the partition whose turn it is has been free for ``RE_INTERVAL``
cycles, the RE's four estimate words have been written, and its RB's noise is complete in its
bank. So at most one RE starts per slot, the 256-bit beat bus is never asked for more than four
beats in eight cycles, and an RE is never built from a previous job's estimates. Each RE goes to
its partition as four beats: H low, H high, N, and the rest of N with y.

Because every RE is taken at a slot start and every path after that has a fixed length, every RE
has the same latency from its sample handshake to ``east_valid``. That constant is the demapper's
fixed offset.

Latency
-------

========================================= ======
stage                                     cycles
========================================= ======
west register, memory read, interpolation 8
spine pipeline                            2
Gram array                                40
inversion                                 64
weight apply                              40
formatter, result channel, east merge     8
total, against 192                        162
========================================= ======

These were the planned budgets. The RTL needs fewer cycles:

============================================= ======
stage                                         cycles
============================================= ======
top: west register to beat 0, and east merge  15
Gram array                                    38
inversion (``INV_LATENCY``)                   41
weight apply                                  38
formatter                                     4
============================================= ======

So ``LATENCY`` is 137: the east receiver samples ``east_valid`` high on the rising edge exactly 137
cycles after the rising edge that took the sample word. The flop that drives ``east_valid`` is
loaded on the edge before, 136 cycles after the handshake (``TOP_LATENCY`` + ``PART_LATENCY`` in the
package). That leaves 55 cycles of the 192 for stages that timing may still ask for.

Partition
---------

The Gram array has two complex multiply-accumulates that form the ten unique entries of
G = H^H H + N, 40 products in about 24 cycles. Its float accumulate loop is a two-stage pipeline with
two accumulations interleaved, since the order of accumulation is fixed, so the loop needs no
multicycle exception.

The inversion pipeline normalizes G, forms the 2x2 minors of rows 0-1 and 2-3, the determinant and
the ten unique cofactors, and the reciprocal of the determinant. Weight apply forms z = H^H y and
then adj(G) z on one complex multiply-accumulate; the next RE's z interleaves with this RE's adj(G) z.
The output formatter scales the four layer estimates by the reciprocal with its own real
multipliers and converts them to 16-bit I/Q with one exponent.

The H memory (``fakeram7_64x256``) holds 32 RE slots of two words. H is written on arrival and read
by the Gram array and again by weight apply. The sample memory (``fakeram7_128x64``) holds 64 slots
of two words. Both SRAMs have one port. Arrivals come only at slot starts, so their writes take the
first four cycles of a slot and reads the last four, and an assertion checks it.

Floorplan
---------

The partition and the top are both laid out along the data flow. The partition takes its beats on
the south edge and gives its results on the north edge, with the H memory and the Gram array near
the inputs, the inversion in the middle, and weight apply and the formatter at the north edge. Its
two SRAMs stand flush with the west edge, mirrored so that their pins face the logic. Partitions
route on M1 to M6, so the top keeps M7 over them.

The top runs from west to east: the west strip with the west pins, the two estimate SRAM columns
with the logic column between them, the spine head, two partition columns and the east merge
channel. The partitions stand in two rows, the south row mirrored, with the 12 um spine between them
carrying the beat bus and the clock trunk. Results leave each partition on its outer edge and run
east in 12 um outer channels. Every channel, that is every gap that borders a partition, is at most
12 um wide.

The plan's partition of about 130 x 85 um rested on 28,000 cells. The RTL synthesizes to about
40,000 (run record Partition sizing), so the partition outline is 155.088 x 102.06 um for 54%
utilization, and the top comes to 447.552 x 240.030 um, 1.86 to 1. The Floorplan and Partition
layout chapters derive every size.

Clocks
------

=========== =========== =================================================================
Clock       Period      Use
=========== =========== =================================================================
``clk``     1.01725 ns  Core: streams, memories, dispatch, partitions
``hclk``    2.0 ns      Fabric: AHB-Lite registers, the fabric side of the job queue, irq
shift       10 ns       Both clocks in scan shift
=========== =========== =================================================================

The core clock enters on the west edge at the height of the spine and runs as a trunk along it.
Each partition has a root clock gate in the top, placed at its clock pin. The gate's enable is
retimed by a flop beside the gate, rises at least four cycles before the partition's first beat and
falls when the partition's pipeline is empty. It is also held open while the core is in reset, for
the partition's pipeline depth plus eight cycles after it, and while BIST runs, because the
partition's synchronous reset and its BIST need clock edges. The retiming flop resets to open.
Units inside the partitions and the top gate their own clocks, and their enables take the reset in
for the same reason. The top's tree takes each partition's internal insertion delay from its timing
view, so that registers on both sides of the boundary see the clock together.

Crossings and resets
--------------------

All crossings are in the register block: the job queue (Gray pointers, two-flop synchronizers), the
completion count and the stream error count (Gray), the configuration and BIST start (request and
acknowledge, data held stable and qualified on the core side), and status levels back. An event of
the core crosses as a count or as a level that the core holds until the fabric has seen it, never
as a pulse or a toggle, so that two events close together are not lost. The core keeps its counts
through its own reset until the fabric's hold after that reset begins, and the fabric still takes
completions in the first three cycles of a core reset, so that a job whose last result has left the
east port is always counted. Each crossing and the ``rst_n`` input are bounded
by a maximum delay of 1.0 ns.

The core reset goes through a synchronizer of non-scan flops that asserts at once and releases on
``clk``. Its output also masks ``west_est_ready``, ``west_smp_ready`` and ``east_valid`` at the pins.
In test mode ``rst_n`` passes the synchronizer through a bypass built from two AND-OR gates of the
kit, so that no path from ``rst_n`` to the core reset exists while ``test_mode`` is low. Each
partition's reset is a flop beside its root clock gate that asserts with the core reset and
releases one cycle after it, so a partition is never clocked out of reset with its power-up state.
``hresetn`` needs no synchronizer, since AHB-Lite releases it on an ``hclk`` edge, so the register
block leaves reset on the same edge as the bus master. Functional registers use synchronous resets
because the kit's scan flops have none.

The crossing logic is held in reset while either domain is, each side seeing the other's reset
through a synchronizer. What a reset of one domain alone does is specified in the Interface chapter.

Test
----

Full scan with shift at 100 MHz. The top has 20 chains: four in each partition, three in the top's
core domain and one in the fabric domain. No chain mixes clocks, and none ends on a synchronizer's
first stage. Clock gates pass the clock while ``scan_en`` is high. March C- BIST covers all 13
SRAMs: a controller in the top tests the five top SRAMs and starts the engine in each partition.

Power
-----

M8 and M9 carry the top's grid under bumps at a 50 um pitch over the whole block. The requirements
allow a static drop of 3% per rail at 1.25 times full-load power. Drop is linear in current, so at
the full-load workload the limit is 3% / 1.25 = 2.4%. The drops of the two levels add, so we give
the partition 0.6% and the top 1.8%. For the drop analysis each SRAM is enabled every cycle, at 6 mW
(256x256), 4 mW (64x256) and 2 mW (256x64 and 128x64).

Power is taken from the routed netlist with the testbench's activity in three runs: full load, idle
with every SRAM disabled, and one partition busy. Idle standard-cell power must stay at or below 18%
of full load, and one busy partition at or below 40%. Idle relies on the four root gates and the
units' own gates.

Release 1.1
-----------

With eight carriers, software takes one ``JOB_DONE`` interrupt for every job, some 115,000 a
second. Release 1.1 adds interrupt coalescing to the register block (``IRQ_COALESCE``, Interface
chapter, Interrupt coalescing). It is about 30 flops on ``hclk``, the decode of 0x028 and a few
terms of the read data, so it is made as a functional ECO on the signed-off top. Chip integration
keeps the block's pins, outline and abstract, and the partition is not touched.

The frozen design stays as it is. Its RTL and layout scripts are not edited, so make still builds
release 1.0's routed top, and that build must equal the layout signed off for release 1.0. The RTL
change is a patch in ``eco/``, which make applies to a copy. The copy is synthesised by the
committed synthesis script and serves as the reference.

Synthesis names every gate anew whenever the text changes, so the change is made by endpoint. For
each new or changed register (the coalescing fields and timer, ``JOB_DONE``, ``irq`` and the bus
response, whose decode now takes 0x028), its fan-in cone is copied from the reference under names
that begin with ``eco_``, back to the registers, ports and macro pins that the base shares with the
reference. Base cells that are left without a reader are removed and listed. Each changed bit of
``ahb_hrdata`` keeps its output buffer, so that its timing view moves little, and the new field is
ORed in ahead of it (the 1.0 read data is zero at 0x028). Bit 0 also drops the old revision's ``ID``
bit. Bits 1 and 18 take the reference's cone instead, because the RTL reads two weights beyond the
fourteen at indices 30 and 31, which no legal access reaches, and synthesis settled those bits
differently in the reference and in the base.

The fill is taken out first, and the new cells go into the free sites nearest their connections,
inside the register strip's placement group, with every start cell locked. The new flops get a leaf
of their own, a copy of the nearest leaf buffer of the ungated ``hclk`` tree on the same input net,
so that the existing leaves keep their loads and arrivals. Their scan enable comes the same way from
a copy of the buffer that drives their neighbour's. They join the fabric-clock chain after the
chain's flop nearest to them. Only the nets whose pins changed are routed again, and repair may only
size the new cells and buffer the new and changed nets, at both corners. The fill then goes back.

The ECO has a sign-off configuration of its own with the top's limits. It holds ports, pins, pin
order, outline, placement and clock tree to the base, with the removed cells, the new flops and the
new leaf listed as exceptions, compares the final netlist with the reference, and bounds the cells
added and removed by the cones that the ECO replaces. The next full layout takes the change from the
RTL.

Release 1.3
-----------

Drivers that keep more than eight descriptors in flight poll ``STATUS.QUEUE_FULL`` to learn when
they may push again. Revision 3 of the specification gives them an interrupt instead,
``IRQ_STATUS.QUEUE_SPACE`` with its enable in ``IRQ_ENABLE`` bit 3 (Interface chapter, Queue
space). It takes three flops on ``hclk`` and about fifteen gates, so it is made in metal alone on
release 1.2's routed top, with the spare cells that release 1.2 left for it. A chip built on release
1.2's base layers then needs new metal and via masks only. The partition is not touched.

As for release 1.1, ``rtl/`` and the layout scripts stay as they are, and make rebuilds release
1.2's routed top byte for byte as the base (``eco/base.sha256``). The RTL, bench and unit-test
changes are patches in ``eco/`` that make applies to a copy, and the copy synthesised by the
committed script is the reference. The read data at indices 30 and 31, which answer ERROR and start
no read phase, is free in the RTL and the reference synthesis settles it otherwise than the base,
so the patch states it as the base netlist gives it (``eco/q1_base_reads.py``).

The change itself is a short netlist in ``flow/eco/change.toml``: each new function is a spare
gate or flop, and each input is a net of the change or a base net that already carries what it
needs, such as the write strobe of ``IRQ_ENABLE``, the decoded ``QUEUE_FULL`` or the read select of
``ID``. ``flow/eco/taps.py`` checks each tapped net against its function on every state of the nets
that it reads, since some nets of the base equal a function only in the states that the design
reaches. ``flow/eco/map.py`` maps the gates onto named spares: the flops first, in the clusters
nearest the register block's interrupt flops, then each gate near its loads, and then single moves
and swaps that shorten the wiring, the same on every run. ``SDFH`` has no reset, so each new flop
takes the register block's synchronous reset in the gate ahead of its data input.

The new flops' clock pins join one leaf of the free-running ``hclk`` tree, chosen by its margins:
no sink with a north input, clock slew and sink hold to spare, and a clock that comes with the
chain neighbours' so that the shift paths into and out of the new flops hold. They are stitched
into the fabric-clock chain beside ``irq_enable[0]``, in its free-running run, in the order of the
shortest path.

The nets to route are the new ones, the branches that base nets gain, and the base nets that lose a
pin (the spares' tie nets among them), which are routed again whole. They are routed on M2 to M4 in
a scratch design that holds only them, with every other wire in reach as a blockage, so that the
router can move no other net. A branch joins its net's own wire nearest to its new pins, and the
rest of that net stays a blockage to it. The routed wiring is spliced into the mapped DEF, which is
then checked by the router's rules as a whole.

The change has its own sign-off configuration with the top's limits. ``[frozen]`` keeps ports,
pins, pin order, outline, base layers and the clock tree, with the three used flops under
``except``, and the goals on cells added, removed, moved and resized are 0.

Release 1.4
-----------

Release 1.4 lays the top out anew from ``rtl/``, which holds revision 3 and six mends of the top's
dispatch, loading and register block, each with a run of the testbench that fails without it. The
partition is release 1.2's, unchanged. The mends are in the sections above: the configuration
applied at the job boundary in the core (Data order and jobs), the noise banks freed RB by RB, and
events that cross as counts or held levels (Crossings and resets). ``STATUS.HALTED`` reads one only
once the jobs taken before a fabric reset have finished. The scripts and patches of release 1.3's
metal-only change stay in ``eco/`` and ``flow/eco`` outside the build, and run at tag ``v1.3``.
