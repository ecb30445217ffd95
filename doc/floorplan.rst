Top floorplan
=============

The top is laid out along its data flow, from the west pins to the east pins. Estimates and samples
enter on the west edge, are written into the estimate SRAMs, come back out through the interpolator
and the dispatcher, and cross the spine to the four partitions. Results leave each partition on its
outer edge and run east to the merge registers beside the east pins. The floorplan stage derives
every position from the views of the partition and the SRAMs, so the same script serves whatever
outline the partition has at RTL freeze.

Columns and rows
----------------

From west to east the top has these columns. The SRAM columns are exactly as wide as the macro.

====================== ============ ===============================================================
Column                 Width (um)   Contents
====================== ============ ===============================================================
West strip             10           West pins and their input buffers    
SRAM column W          33.25        Estimate SRAMs 0 and 1 (``fakeram7_256x256``), pins east (MY)
Logic column           40           Estimate writer, read registers, interpolator, dispatcher
SRAM column E          33.25        Estimate SRAMs 2 and 3, pins west (R0)
Spine head             12           First spine registers, channel
Partition column 1     partition    ``u_part0`` north (R0), ``u_part2`` south (MX)
Column gap             12           Channel
Partition column 2     partition    ``u_part1`` north (R0), ``u_part3`` south (MX)
East merge             12           Merge registers and east pins, channel
====================== ============ ===============================================================

From south to north there is a 12 um outer channel, the south partition row, the 12 um spine, the
north partition row and another 12 um outer channel. The south row is mirrored, so both rows turn
their inputs, clock and scan pins towards the spine and their results towards the outer channels.

A channel is any gap that borders a partition: between two partitions, between a partition and a
top SRAM, or between a partition and the die edge. Every channel is at most 12 um wide. To keep
that true after rounding, each partition column is placed on a 0.576 um step (the common pitch of
M3, M5 and M7, which keeps the partition's edge pins on the top's tracks) rounded down, and the die
is rounded down to the site width and the row height. The logic column and the strips of the west
block are placement regions, not channels, so they are sized by their logic.

In the west block the four estimate SRAMs stand in two stacks of two, each 168.54 um tall, because
the two SRAMs of a stack stand 0.54 um apart (abutted, the upper SRAM's lowest pin is too near the
lower one's obstruction for the M4 spacing). The noise SRAM (``fakeram_256x64``) stands upright at
the south end of SRAM column W with its pins east, and the west stack starts 3.24 um above it. The
east stack starts at the core's south edge. The pins of all five SRAMs open onto the logic column.
The noise SRAM must not lie on its side: its pins would then face north on M4, where the router
finds no way into them. The strip north of the east stack holds the register block, the crossings
and the BIST controller, with the north bus pins and ``hclk`` above it, and reaches down to the
logic column beside the taller west stack. Every SRAM is moved by less than a track so that its
first pin lies on an M4 or M5 track.

Sizes
-----

With the planned partition outline of 130.032 x 85.05 um the sizes come out as follows.

=========================== ==================================================== ============
Figure                      Derivation                                           Value (um)
=========================== ==================================================== ============
Partition column 1          10 + 33.25 + 25 + 33.25 + 12 = 113.5, down to 0.576   113.472
Spine head                  113.472 - 101.5                                      11.972
Partition column 2          113.472 + 130.032 + 12 = 255.504, down to 0.576      255.168
Column gap                  255.168 - 243.504                                    11.664
Die width                   255.168 + 130.032 + 12 = 397.2, down to 0.054        397.170
East channel                397.170 - 385.200                                    11.970
Die height                  3 x 12 + 2 x 85.05 = 206.1, down to 0.27             206.010
South channel and spine     as placed                                            12.000
North channel               206.010 - 194.100                                    11.910
Core                        die less 1.08 on every side                          395.01 x 203.85
=========================== ==================================================== ============

The macros alone take 69.7% of the 80,523 um2 core (four partitions at 11,059 um2, four estimate
SRAMs at 2,793 um2 and the noise SRAM at 702 um2).

The partition has since grown to 155.088 x 102.06 um to hold its netlist at its own utilization
target. With a logic column of 25 um the placer spilled the interpolator into the spine head and the
outer channel under ``u_part2``, and global routing overflowed there (run record Top clock tree and
routing). The logic column is now 40 um wide. The same derivation then gives the die below, which
keeps every channel under 12 um and an aspect of 1.93 to 1.

=========================== ==================================================== ============
Figure                      Derivation                                           Value (um)
=========================== ==================================================== ============
Partition columns           10 + 33.25 + 40 + 33.25 + 12, down to 0.576, and on   128.448, 295.488
Channels west to east       spine head, column gap, east channel                 11.948, 11.952, 11.988
Die                         width and height as above                            462.564 x 240.030
Channels south to north     south, spine, north                                  12.000, 12.000, 11.910
Core                        die less 1.08 on every side                          460.404 x 237.870
=========================== ==================================================== ============

Pins
----

The west stream pins take the whole west edge on M4 and M6. The clock enters on the west edge at the
height of the spine, with ``rst_n`` beside it, so the clock trunk runs straight along the spine. The
east result pins take the east edge. The north bus, ``irq``, ``hclk`` and ``hresetn`` stand on the
north edge above the west block. The scan pins, ``scan_en`` and ``test_mode`` stand on the south edge
below the spine head, from where the partition chains reach the spine.

Placement
---------

Each partition has a root clock gate in the top. Placement finds each gate as the driver of the
partition's ``clk`` pin, fixes it in the spine row nearest that pin, and fixes the flop that retimes
its enable beside it. Two groups of registers are held to their areas by placement regions that
other cells may share: the east merge registers to the east channel, and the register block to the
strip north of the east stack. The rest goes where timing-driven placement puts it. Every port gets
a buffer. An input's buffer is moved to its pin, joins the placement region that the pin lies in,
and is kept from repair with the port's net, so that the SoC's driver sees one buffer and a short
stub, which the top's Liberty can state exactly as the pin's capacitance. The west input registers are not held to the west strip. Their budget
leaves 0.6 ns from the pin, and in the strip the clock tree reached them 50 to 100 ps after the mean
arrival that the west budgets count from, which broke the port skew limit and took some 3,500 hold
buffers. The spine carries the 256-bit beat bus on M4 and M6, with M2 for
local wiring.

Soft placement blockages keep global placement out of the spine under both partition columns and
out of a 3 um band along the partitions' outer edges, in front of the result pins. Without them the
placer drew the interpolator and its logic into the spine and filled the channel below ``u_part2``,
and global routing overflowed there. The spine head and the gap between the columns stay open, and
that is where the spine registers go.

The flops become scan flops in the floorplan stage. After a first placement every scan flop is traced
back through its clock gates to its clock port, and the chains are stitched by location, the core
clock's flops into chains 16 to 18 and the fabric clock's into chain 19, so no chain mixes clocks.
Within a chain the flops of one clock gate follow each other, so that a chain passes between gated
branches, whose clocks arrive at different times, only where a gate's flops end. Timing-driven
placement then starts from there.

Behind the clock tree, repair takes the west inputs' minimum input delay 10 ps earlier than the SDC
gives it. Timed flat, the mean arrival of ``clk`` takes the partitions' registers as well, and lies
8 to 10 ps before the mean of the top's own registers that sign-off counts the west budgets from. The
top's sign-off therefore reads those hold paths about 10 ps better than repair aimed at, and flat
timing keeps its margin.

Supply grid
-----------

The standard-cell rows have M1 and M2 rails. M5 straps (0.12 um) and M6 straps (0.288 um) at a 5.4 um
pitch serve the cells and run over the five SRAMs, whose M4 supply bars meet the M5 straps. M7 straps of
0.544 um, VDD and VSS alternating every 2.7 um, run over the whole die and join the top's M6 straps
and the partitions' M6 supply pins, with V6 cuts at a 0.078 um pitch. At twice that M7 pitch the
partitions' M6 pins and the V6 cuts into them took most of the drop, 1.82% at the partitions of
column 1 against 1.8%.

M8 and M9 form a mesh of 2 um straps under the bumps, the widest the layers allow, with V8 cuts at a
0.114 um pitch. The bumps stand on a 50 um pitch centred on the die, VDD where the column number plus
the row number is even and VSS elsewhere. Each net has an M9 strap every 6.25 um, placed so that a
VDD strap lies 1.5625 um west and a VSS strap 1.5625 um east of every bump column, and the M8 straps
do the same around every bump row. Every bump therefore lands on straps of its own net. With the
planned outline there are 8 x 4 bumps, 16 of each net, and with the present one 9 x 5 (23 VDD and
22 VSS). With half as many straps, 1.6 um wide, the mesh itself took most of the drop, and the
south-west corner, 50 um from the nearest VSS bumps, dropped 2.1% on VSS against 1.8%.

The grid stage writes feed points for the drop analysis to ``build/toppnr/power_sources.toml``.
Each bump is taken as a pad 16 um square, which touches the three M9 straps of its net that run
under it, so each of them gets a point every micron under the pad (51 a bump). Those two lines go into the
``[power]`` table of the top's sign-off configuration whenever the die changes.

Checks
------

``scripts/check_floorplan.py`` holds the placed design and the flow settings of either level to
these targets: outline, utilization, keep-outs around macros, the width of every channel, the
orientation of every macro and the edge its pins face, the edge of every pin group, the signal and
supply layers against the specification's routing limits, and the scan chains. The top's targets
are in ``scripts/check_floorplan_top.toml``. ``scripts/check_floorplan_test.sh`` moves a partition
one micron east and unmirrors the west SRAM stack, and passes only if the check then fails.
