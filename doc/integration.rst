Integration notes
=================

The engine is handed over as one hard block, ``meq_top``, with the four partitions already placed
inside it. The SoC carries two engines. This chapter is for whoever places them.

Release 1.4
-----------

Release 1.4 is the block laid out again from its RTL, which holds revision 3 and six mends of the
top's dispatch, loading and register block (Plan, section Release 1.4). Every layer of the top
changes, so it takes a full mask set. The partition's layout and views are release 1.2's. ``ID``
reads 0x4D455103, as in release 1.3. Release 1.4 is commit 2d94c4d, tagged ``v1.4``; its release
run rebuilt the same layouts and passed sign-off against the release bars. Figures are from the
record run of 1a37290 and the ``make handoff`` that followed it.

* Outline and pins: the top LEF's 679 pins keep release 1.3's names, directions, layers and shapes,
  and the order along every edge; the outline is the same (``flow/handoff/lef_compare.py`` on the
  two hand-offs).
* Liberty: every arc moves, since the top was laid out again. Against release 1.3's views, at the
  first point of each table (``flow/handoff/liberty_compare.py``, a positive change later):

  ========================================= ===================== =====================
  Ports                                     Change at SS (ps)     Change at FF (ps)
  ========================================= ===================== =====================
  north bus inputs (``ahb_*``, ``hresetn``) -261.3 to +108.9      -92.6 to +47.1
  north bus outputs and ``irq``             -127.9 to +72.8       -47.8 to +37.4
  west inputs                               -99.9 to +86.7        -46.9 to +41.6
  west outputs                              -57.3 to +19.8        -19.6 to +11.3
  east outputs                              -78.3 to +43.9        -46.9 to +36.6
  scan inputs and outputs                   -136.7 to +128.3      -50.8 to +51.6
  ========================================= ===================== =====================

  The ``hclk`` minimum period falls by 315 ps at SS, since ``irq`` no longer passes a spare gate.
  The hand-off's read-back found every port within 5 ps of the netlist's timing at every corner
  (largest gap 4.25 ps at ``ahb_hrdata[17]``, hold at SS).
* Spare cells: 455 at the top in 35 clusters, all free, and the partition's 481.
* Power: 131.89 mW at the workload at TT in sign-off (release 1.3: 132.00 mW). The own power
  check reads 73.17 mW of standard cells at full load, 2.31 mW idle and 19.19 mW with one
  partition busy, with 8.94 mW of SRAMs beside. The static IR drop at the top stays at 0.974%.
* Timing of the block: setup +21.6 ps at SS and hold +1.7 ps at FF in sign-off; flat timing reads
  +16.1 ps of setup at SS and +0.5 ps of hold at FF. The clock slew is 57.8 ps against the limit of
  60 ps, and the port registers lie within 24.7 ps of their clock's mean arrival.

What a driver sees differently from release 1.3 (Interface chapter, Jobs, Registers and Reset of
one domain):

* A write of ``CTRL``, ``PART_MASK`` or a weight during traffic costs no slot. ``CONFIG_PENDING``
  clears within eight ``hclk`` cycles of the write, or 19 when the write lands during an earlier
  write's handshake, and the mask and weights take effect at the next job boundary. A job taken
  while ``PART_MASK`` is zero waits, and runs once a non-zero mask is written.
* ``STATUS.HALTED`` reads one only once the jobs taken before a fabric reset have finished, so a
  driver may restart its west sources as soon as it reads one.
* A job whose last result has left the east port is always counted, however soon a core reset
  follows. ``DONE_COUNT`` and ``LAST_TAG`` restart at the end of the fourth cycle counted from the
  first in which ``STATUS.CORE_RESET`` reads one.
* ``STREAM_ERROR`` is set for every word on which ``west_est_last`` disagrees with the descriptor.
* Any mix of job sizes runs at 8 cycles per RE when each job loads behind a running one. A start
  (an idle engine, or a descriptor pushed late in a job's last symbol) costs up to seven RE slots
  once, for 1 RB then 21 RBs.

Release 1.3
-----------

Release 1.3 is release 1.2's block with the queue-space interrupt of revision 3 (Interface chapter,
Queue space), added in metal and vias alone (Plan, section Release 1.3). Every cell, fill included,
stands where release 1.2 has it, so a chip built on release 1.2's base layers takes release 1.3 by
new metal and via masks. The partition is release 1.2's. ``ID`` reads 0x4D455103.

* Masks: the top's GDS differs from release 1.2's on 13 layers, all of them metal or via: M1 to M7
  and V1 to V6 (``make checks-gds-layers``, own check of the release run). The change routes on M2
  to M4 with its vias, and M1 and V1 change at the cells' pins. M5 to M7 and V4 to V6 change
  because three base nets that lost a pin (the ``irq`` flop's old data input, read data bit 3 ahead
  of its buffers and the chain's feed after ``irq_enable[0]``) were routed again whole, and their
  old wires reached those layers. The partition's masks do not change.
* Spare cells: 18 of the top's 455, in clusters 16, 17, 21, 22 and 27. ``meq_top_spares.csv`` marks
  them ``used`` with their function, and 437 stay free. The partition's 481 are all free.

  ======== ================================================================================
  Cluster  Used spares (function)
  ======== ================================================================================
  16       ``ao22`` (next state of the record that the queue was full)
  17       ``nor2`` (next state of ``IRQ_ENABLE`` bit 3)
  21       ``sdfh1`` (``queue_was_full``), ``ao22``, ``aoi22``, ``nand2``, ``nor2``, ``oai22`` (the
           event, and the next state of ``IRQ_STATUS`` bit 3)
  22       ``sdfh0`` (``IRQ_STATUS`` bit 3), ``sdfh1`` (``IRQ_ENABLE`` bit 3), ``ao22`` (next state
           of ``irq``), ``aoi22``, ``nor2``, ``oai22`` (the enable's multiplexer, the bit-3 read)
  27       ``ao22``, ``inv1``, ``nor2``, ``xor2`` (read data bits 0 and 3)
  ======== ================================================================================

* Nets: 41 routed, of which 18 are new, 14 are base nets that gained a branch (their old wires
  kept), and 9 lost a pin and were routed again whole: the five used clusters' tie nets, the three
  nets above and read data bit 0 ahead of its buffers. The three new flops clock from ``clknet_leaf_7_hclk`` and stand in the
  fabric-clock chain after ``irq_enable[0]``, which grows from 1,422 to 1,425 flops (chain 19, on
  ``scan_in[19]`` and ``scan_out[19]``).
* Pins and abstract: the top LEF's 679 pins keep their names, directions, layers and shapes, and the
  order along every edge is release 1.2's; the outline is the same (``flow/handoff/lef_compare.py``
  on the two hand-offs).
* Liberty: against release 1.2's views, at the first point of each table, the arcs change as below
  (``flow/handoff/liberty_compare.py``, a positive change later):

  ========================================= ===================== =====================
  Ports                                     Change at SS (ps)     Change at FF (ps)
  ========================================= ===================== =====================
  north bus inputs (``ahb_*``, ``hresetn``) -2.3 to +199.4        -3.6 to +89.4
  north bus outputs and ``irq``             -0.9 to +60.3         -0.4 to +30.1
  west inputs                               -0.03 to +0.03        -0.01 to +0.02
  west outputs                              0.00 to +0.18         0.00 to +0.07
  east outputs                              0.00 to +0.01         0.00 to +0.01
  scan inputs and outputs                   -0.11 to +0.63        -0.08 to +0.31
  ========================================= ===================== =====================

  The setup arcs of ``hresetn`` and ``ahb_hwdata[1]`` and ``[2]`` grow by up to 199 ps at SS (346
  to 546 ps for ``hresetn``), and the ``hclk`` minimum period from 1,528 to 1,725 ps at SS against
  the 2 ns clock. ``irq``'s next state now passes through the spare ``AO22`` in cluster 22, some
  35 um from the ``irq`` flop, and those ports reach ``irq`` through the W1C and reset terms. Read
  data bits 0 and 3 gain a gate ahead of their buffers, which gives the outputs' up to 60 ps. Every
  north port stays within its 1 ns budget.
* Power: 132.00 mW at the workload at TT in sign-off (release 1.2: 131.99 mW), the three flops and
  their gates taking about 5 uW. The own power check's standard-cell figures (72.97, 2.24 and
  19.08 mW at full load, idle and one partition) and the SRAM estimates are release 1.2's to the
  hundredth. The supply current and the static IR drop (0.974% at the top) stay as release 1.2
  gives them.
* Timing of the block: ``clk`` moves by at most 0.7 ps in any mode and corner (setup +20.3 ps at SS,
  hold +5.1 ps at FF, as in release 1.2), and flat timing reads +16.1 ps of setup at SS and +2.8 ps
  of hold at FF. ``hclk`` setup at SS falls from +255.2 to +154.0 ps, on the path into ``irq``
  above, and its worst hold, on the north inputs into the weight registers, moves from +1.2 to +1.4
  ps at FF and from +11.2 to +9.8 ps at TT. The ``hclk`` port registers now lie within 50.9 ps of
  their mean clock arrival at SS (release 1.2: 32.4 ps, limit 100 ps), the new flops on
  ``clknet_leaf_7_hclk`` being the earliest; ``clk``'s 22.3 ps and the clock slew of 42.6 ps are
  as before.

* Hand-off read-back: one miss, on the safe side. The top's Liberty gives ``ahb_hrdata[1]`` a hold
  slack 5.12 ps smaller at SS than the netlist does (release 1.2: 5.11 ps), over the read-back's
  5 ps; ``ahb_hrdata[19]`` stays at 4.98 ps. ``ahb_hrdata[0]``, 5.14 ps in release 1.2, now ends
  in the change's ``XOR2`` and agrees to 0.20 ps. The cause is release 1.2's (section Release 1.2),
  and the item stays open.

A driver that keeps more than eight descriptors in flight uses the new bit like this:

#. At start, write ``IRQ_ENABLE`` with bit 3 set beside the bits it already uses. ``ID`` reads
   0x4D455103 from release 1.3 on; a driver that must also run on release 1.2 reads ``ID`` first and
   polls ``STATUS.QUEUE_FULL`` there as before.
#. Push descriptors until ``DESC_HI`` answers ERROR with ``STATUS.QUEUE_FULL`` set, then wait for
   ``irq``.
#. On ``irq`` with ``IRQ_STATUS.QUEUE_SPACE`` set, write one to bit 3 of ``IRQ_STATUS`` to clear it,
   then push again. A pop that comes between the ERROR and the wait has already set the bit, so no
   event is lost.
#. After a reset of the core alone the bit comes once ``STATUS.CORE_RESET`` reads zero, when pushes
   are taken again; after a fabric reset the bit and its enable are clear, and the driver sets the
   enable again.

Release 1.2
-----------

Release 1.2 is release 1.1's block built again from its RTL on a new base, with less power and
spare cells for later metal-only changes (Plan, section Release 1.2). Function, ports, the register
map and ``ID`` (0x4D455102) are release 1.1's. For integration it changes the following, with the
figures of the record run of dc58eeb and the ``make handoff`` that followed it:

* Outline and pins: both outlines are release 1.1's, and both floorplans place every pin where
  release 1.1 has it (Pins by edge). In the top LEF each pin keeps its name, layer, edge and place.
  The 230 M6 pins on the east and west edges are 70 nm long where release 1.1 drew them 69 nm, with
  the outer edge unchanged, because the layout tool draws a pin symmetric about its centre.
* Liberty: every arc moves, since both levels were laid out again. Against release 1.1's
  ``meq_top_ss.lib`` and ``meq_top_ff.lib``, at the first point of each table, the changes over
  each port group's arcs (setup, hold and clock to output alike, a positive change later) are:

  ========================================= ===================== =====================
  Ports                                     Change at SS (ps)     Change at FF (ps)
  ========================================= ===================== =====================
  north bus inputs (``ahb_*``, ``hresetn``) -304.8 to +189.6      -125.4 to +94.5
  north bus outputs and ``irq``             +37.6 to +211.0       +33.2 to +86.8
  west inputs                               -118.9 to +102.8      -57.7 to +50.7
  west ready outputs                        +20.1 to +34.7        +18.4 to +19.3
  east outputs                              -74.5 to +51.9        -58.2 to +23.1
  scan inputs and outputs                   -81.5 to +184.9       -39.5 to +108.6
  ========================================= ===================== =====================

  The largest lie in the north ports, whose budgets are 1.0 ns each way, and sign-off holds every
  port to its budget. Each output's last buffer now stands at its pin, as each input's first
  buffer does, and the cause of each change was not traced port by port.
* Power: 131.99 mW at the workload at TT in sign-off (release 1.1: 172.02 mW), of which each partition counts with its own run, 23.29 mW (29.85 mW). The standard cells take 72.97, 2.24 and 19.08 mW at full load, idle and one partition (86.17, 4.23 and 23.69 mW), and the SRAM views 9.27, 1.68 and 3.57 mW beside them (36.6 and 15.5 mW at full load and idle), since each SRAM is clocked only in cycles with an access. The SRAM figures are estimates on the kit's typical-only views.
* Timing of the block: sign-off's setup slack is +20.3 ps at SS (release 1.1: +45.1 ps), spent on power by threshold recovery down to a stop that keeps flat timing at +16.1 ps, and its hold slack at FF +1.2 ps (+7.9 ps). The port registers stay within 22.4 ps of the mean arrival for clk and 32.4 ps for hclk, and the clock slew at 42.5 ps.
* Test: the chains keep their ports and lengths (20 chains, the partitions' four of 1,823 or 1,824 flops each, the fabric chain of 1,422), and the spare flops stand on none of
  them. The partitions' chains are gathered by clock gate, so their order inside a partition
  differs from release 1.1's.
* Supply current: with I = P / 0.7 V at TT, the 131.99 mW of the workload draw 188.6 mA in on VDD
  and return it on VSS, 235.7 mA at 1.25 times the workload. That is 8.2 mA a bump on the 23 VDD
  bumps and 8.6 mA on the 22 VSS bumps at the workload (release 1.1: 245.7 mA, 10.7 and 11.2 mA).
  Static IR drop is 0.964% on VDD and 0.974% on VSS at the top and 0.166% and 0.161% in the
  partition, against 1.8% and 0.6% (top and partition sign-off of the record run).
* Hand-off read-back: two misses, both on the safe side. The top's Liberty gives ``ahb_hrdata[0]``
  and ``ahb_hrdata[1]`` hold slacks 5.14 and 5.11 ps smaller at SS than the netlist does, over the
  read-back's 5 ps; at TT and FF the largest gaps are 3.48 and 2.58 ps at ``ahb_hrdata[0]``, and
  release 1.1 stood at 4.42 ps. Sign-off confirms the netlist (274.61 ps of hold slack at
  ``ahb_hrdata[0]`` at SS, against 274.66 ps in the netlist and 269.52 ps from the model). The
  cause is proved (``make handoff-probe``, Release 1.2 whole runs): the layout tool's model writer
  times two inputs of one gate as switching together where one register reaches them in both
  polarities, while the netlist's timing and sign-off time each input on its own.
  ``u_regs.data_index[4]``, the select of the read data multiplexer, reaches the last gate of
  ``ahb_hrdata[0]`` as its complement on one input and as itself on another; with the complement's
  branch opened, model and netlist agree to 0.01 ps at ``ahb_hrdata[0]``, ``[1]`` and ``[19]``. The
  kit has no multiplexer cell, so a select built from gates always meets its complement in one
  gate. Three attempts missed: the outputs' last buffers held at their pins (5.14 ps), the model
  written with each gate's inputs timed one at a time (up to 19.75 ps elsewhere, 39 misses), and
  OpenROAD's own model writer, which writes no early arcs (up to 309 ps). An integrator's hold check
  at ``ahb_hrdata[0]`` reads 5.14 ps less slack at SS than the block has, out of about 270 ps. The item
  stays open.

Spare cells
~~~~~~~~~~~

Release 1.2 leaves spare cells in both levels, so that a late change can be made in metal alone.
Each level's clock tree stage places them after the scan chains and the tree are built, in clusters
of twelve cells and a tie cell: two ``SDFHx1`` flops, two ``INVx2``, two ``BUFx2``, ``NAND2x1``,
``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1`` (a multiplexer with a spare inverter on its
select, since the kit has no MUX2) and ``XOR2x1`` (Partition layout, section Spare cells). One
cluster stands in each square of a grid that holds enough free rows. The figures are those of the
layouts of the trial runs ``spare_trial_part2`` and ``spare_trial_top`` (run record Spare cells):

========== ======== ========== ======= ================= ==========
Level      Grid     Clusters   Cells   Placed cells      Area
========== ======== ========== ======= ================= ==========
meq_part   20 um    37         481     1.1% of 43,923    66.9 um2
meq_top    50 um    35         455     1.3% of 35,648    63.3 um2
========== ======== ========== ======= ================= ==========

Each of the four partitions carries its own 481. Every input of a spare, the flops' clock, scan
enable, scan input and data included, is held low by its cluster's ``TIELOx1`` on the net
``spare_<cluster>_low``, and every output is open. The spares stand on no scan chain and no clock
tree, and they add no port, path or Liberty arc.

The hand-off lists them in ``meq_top_spares.csv`` and ``meq_part_spares.csv``, one row a cell:
instance, cell, cluster, role (``sdfh0``, ``nand2``, ``tie`` and so on), the lower left corner in
um and the orientation. ``flow/handoff/spares.py`` generates both files from each level's routed
DEF on every ``make handoff``, and each file's first line says so. The partition's places are in
the block's own coordinates, so for a copy they follow that copy's place and orientation in the top.
After a change on the top, ``meq_top_spares.csv`` takes the change's list of used spares (below)
and gains two columns: ``state``, which is ``used`` or ``free``, and ``used_as``, the function that
the change gave the cell. A second comment line gives how many are used and how many are still free.

A metal-only ECO keeps the base layers: the same cells in the same places, fill included, with
only wires and vias changed. On the routed database of the level concerned it goes like this:

#. Pick spares near the change from the level's list. Changes inside a partition take the
   partition's spares and give a new partition GDS and views, with the same abstract.
#. Take each input that the change uses off its cluster's tie net and connect it to its new net,
   and connect each output used to its loads. Inputs left unused stay tied.
#. A spare flop's clock goes on the nearest leaf net of the clock gate that the new register
   belongs behind, and its scan enable stays tied low unless the change also stitches it into a
   chain. ``SDFH`` has
   no reset, so a register that needs one takes a ``NAND2`` or ``NOR2`` ahead of its data input.
#. Route only the new nets, the branches that base nets gain and the base nets that lose a pin, in
   a scratch design where every other wire is a blockage, and splice the routes into the DEF
   (``flow/eco/wires.py``, Release 1.3). An incremental route on the whole database also moves
   neighbours and clock trunks.
#. Sign off the level with ``[frozen]`` keeping ``base_layers`` against the signed-off layout. Any
   cell moved, added, removed, resized or swapped to another threshold fails it, since none of those
   is a metal-only change.

The stitcher, the stages' constraint checks, the scan coverage count and the scan flush pass cells
named ``spare_*`` by. A spare that a change puts to use keeps that name, so the change writes the
spares it used to a list, one a line: the instance, its master, its cluster and the function it now
has, with ``#`` starting a comment::

    spare_12_sdfh0 SDFHx1_ASAP7_75t_R 12 u_regs.queue_was_full

A metal-only change sets make's ``USED_SPARES`` to the list that its mapping writes, as release 1.3's
``eco/eco.mk`` does at tag ``v1.3``
(``build/ecopnr/used_spares.txt``). The list reaches the change's layout stages (as the environment
variable ``ECO_USED_SPARES``), the floorplan and scan flush checks of the top and the hand-off's
spare list; the base's own stages never see it. Each of them then treats a used spare as any other cell of its kind: an
unclocked or unconstrained pin of it stops the stage, a used flop must stand on a chain, counts
towards the scan coverage and is flushed with its chain. Each fails on a list that is malformed or
names a spare that the layout does not hold with that master. Without the list they behave as in
the base build. The partition's spares carry the same names as the top's, so make keeps the list
from the partition's stages and checks.

The stitcher does not take the list. It runs at placement, before any spare exists, and a change
stitches a used flop into a chain at a chosen place by hand, since restitching would reorder every
chain.

``make checks-gds-layers BASE_GDS=<signed-off top> ECO_GDS=<changed top>`` compares the two top GDS
files layer by layer and names each differing layer by the kit's layer map. It passes only if
every differing layer is one of the metal and via layers that the design routes on (``M1`` to
``M9``, ``V0`` to ``V8``). It matches cells by name under ``meq_top``, and where a cell's
placements differ it counts every layer that the placed cell draws on, so a moved or swapped
standard cell fails on its base layers.

Release 1.1
-----------

Release 1.1 is release 1.0's block with interrupt coalescing added by a functional ECO on the
signed-off top (Plan, section Release 1.1). The partition and its views are unchanged. For
integration it changes the following:

* Registers: ``IRQ_COALESCE`` at 0x028, and ``ID`` reads 0x4D455102 (Interface, Registers and
  Revision history). With ``IRQ_COALESCE`` at its reset value the ports behave cycle for cycle as in
  release 1.0, except that ``ID`` reads the new revision and 0x028 answers OKAY instead of ERROR.
* Pins, outline and abstract: none. The top LEF that ``make handoff`` writes for release 1.1 is the
  same file as release 1.0's, byte for byte (both from ``make handoff``, on the layouts of
  e32784b and of the ECO at dc43fe8).
* Liberty: the north ports' arcs move, since their cones in the register block changed or gained
  loads. The table compares release 1.1's ``meq_top_ss.lib`` and ``meq_top_ff.lib`` with release
  1.0's, at the first point of each table (the smallest input slew and load). Each range is the
  least and the greatest change over the port's arcs, setup, hold and clock to output alike, and a
  positive change is a later or a larger figure.

  ========================== ===================== ===================== ==================================================
  Ports                      Change at SS (ps)     Change at FF (ps)     Cause
  ========================== ===================== ===================== ==================================================
  ``ahb_hwdata[15:0]``       -9.0 to +151.8        -6.4 to +72.7         the new fields' write paths to the new flops
  ``ahb_haddr``, ``hsel``,   -116.8 to +75.5       -52.1 to +32.2        the address decode, copied from the reference
  ``hready``, ``htrans``,
  ``hsize``, ``hwrite``
  ``hresetn``                +56.2 to +290.8       +40.8 to +130.1       the new flops' synchronous reset
  ``ahb_hrdata``, changed    -8.4 to +142.5        -4.5 to +45.3         the new terms; bits 1 and 18 from the reference
  bits
  ``ahb_hrdata``, other bits -6.6 to +48.2         -3.0 to +22.2         more load on ``read_phase`` and ``data_index``
  ``ahb_hwdata[31:16]``,     -6.4 to +6.8          -3.2 to +3.7          none of their logic changed
  ``ahb_hreadyout``,
  ``ahb_hresp``, ``irq``
  ========================== ===================== ===================== ==================================================

  The largest are within the ports' budgets of 1.0 ns each way, which sign-off holds them to. The
  hold constraint of ``ahb_hwdata[11]`` at SS rose from -64.2 to +72.4 ps, and that of ``hresetn``
  from +11.3 to +96.4 ps, both relative to the ``hclk`` pin, with the block's ``hclk`` insertion of
  165 to 198 ps at SS behind it. The minimum period of ``hclk`` in the model rose from 1,336 to
  1,694 ps at SS, against its 2 ns.
* Power: 172.02 mW at the workload at TT in sign-off (171.99 mW in release 1.0), and standard cells
  86.17, 4.23 and 23.69 mW at full load, idle and one partition (86.14, 4.21 and 23.66 mW), from the
  record run of dc43fe8.
* Timing of the block: sign-off's setup slack is +45.1, +216.6 and +287.6 ps at SS, TT and FF
  (release 1.0: +45.1, +214.5 and +286.9 ps), and its hold slack +22.8, +13.3 and +7.9 ps as in
  release 1.0. The port registers stay within 33.2 ps of the mean arrival and the clock slew at
  50.2 ps.
* Hand-off read-back: 0 misses, with the largest Liberty gap 4.42 ps at ``ahb_hrdata[7]`` (hold,
  SS), where release 1.0 had 4.37 ps at ``ahb_hrdata[12]``.

* Test: the fabric-clock chain 19 holds 1,422 flops (1,392 in release 1.0), and the shift
  simulation of the ECO'd top flushed all 20 chains with no wrong bit of 11,391.

The other sections give release 1.0's figures, on the layouts of e32784b, and were not read again
for release 1.1.

Views
-----

``make handoff`` builds the views that the SoC takes into one folder, ``build/handoff``, from the
routed layouts of both levels, and then reads each of them back (``make handoff-check``). Its
``MANIFEST`` lists every file with its view, the stage that made it, the commit of the repository
when it was made and its sha256. The layout stages record no commit of their own, so for the files
copied from them the sha256 is what ties them to a layout. The hand-off rules start no layout
stage. They need the routed layouts, the top GDS and the partition's views in place, and they
rebuild a hand-off file when one of those changes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is built
   * - Top GDS, with the kit's cells and the partition's GDS merged in
     - ``meq_top.gds``
     - ``make top-gds``, copied
   * - Top LEF abstract
     - ``meq_top.lef``
     - ``write_abstract_lef`` on the routed top (``flow/handoff/layout.tcl``)
   * - Partition LEF abstract
     - ``meq_part.lef``
     - ``make part-place``, copied
   * - Top Liberty, functional mode
     - ``meq_top_ss.lib``, ``meq_top_tt.lib``, ``meq_top_ff.lib``
     - ``write_timing_model`` on the routed top, with the partition's Liberty of the same corner, one
       corner a session (``flow/handoff/model.tcl``)
   * - Partition Liberty, functional mode
     - ``meq_part_ss.lib``, ``meq_part_tt.lib``, ``meq_part_ff.lib``
     - ``make part-views``, copied
   * - Routed netlists for timing, without fill, decap and tap cells
     - ``meq_top.v``, ``meq_part.v``
     - ``write_verilog`` on the routed layouts (``flow/handoff/layout.tcl``)
   * - Routed netlists with fill, decap and tap cells
     - ``meq_top_physical.v``, ``meq_part_physical.v``
     - as above
   * - Parasitics, slow and fast extraction alike
     - ``meq_top.spef``, ``meq_part.spef``
     - the platform's extraction rules on the routed DEF (``flow/handoff/spef.tcl``)
   * - Spare cells with their places
     - ``meq_top_spares.csv``, ``meq_part_spares.csv``
     - ``flow/handoff/spares.py`` on the routed DEF
   * - Constraints by level, mode (``func``, ``shift``) and corner (``ss``, ``tt``, ``ff``)
     - ``meq_top_func_ss.sdc`` and so on, twelve files
     - ``write_sdc`` after the committed SDC on the routed netlist and parasitics
       (``flow/handoff/sdc.tcl``)

The fakeram macros have no layout in the kit. In the GDS they are empty cells, placed by name with
no shapes and not even an outline, so the SoC must put in their layouts. Every figure that rests on
their typical-only views is an estimate.

The top's abstract blocks M1 to M7 over the whole die. VDD and VSS are pins on the M8 and M9 mesh
straps and on 45 bump pads of 16 um on the Pad layer, at a 50 um pitch centred on the die, VDD where
column plus row is even. The pads mark where the package's bumps land. They are not drawn in the
GDS, whose layout ends at M9.

The platform's extraction rules have one corner, so each level has one SPEF, which stands for both
the slow and the fast extraction. It is extracted as sign-off extracts, by the open extractor from
the routed DEF. The layout tool's own extractor, which the flat timing check uses, gave the top
11 ps less setup slack at SS.

Each SDC reads alone. Port budgets count from the mean clock arrival at the registers, which the
committed constraints find as a reference register. In the hand-off SDC that reference is a number,
the register's clock arrival at the file's corner, so there is one file a corner. The number is
taken as sign-off's timer takes a reference pin: the late arrival for ``-max`` and the early one for
``-min``, on inputs and outputs alike, with no credit for the clock path that the port's register
shares with the reference register. A port whose worst path is bounded with
``-ignore_clock_latency`` (in shift mode the outputs that ``rst_n`` reaches through the reset
bypass) keeps its committed delay, as the bound ignores the reference too. As it is written, every
file is timed once more and each port's worst slack is compared with that under the committed SDC.
Inputs agree within 0.001 ps. The layout tool times a reference pin on an output as a capture clock,
early for ``-max`` and with the shared clock path credited, so an output gains slack over that
reading (27 ps on ``east_data`` at TT). The gain is checked to be never negative and never more than
the reference register's spread between early and late arrival (40 ps for ``clk`` at TT).

The top's Liberty is written from its functional SDC without the input drivers, which the SoC gives
instead. Its delays are not derated, so the SoC applies its own on-chip variation, as the hand-off
SDC does with 5%. It leaves out the exceptions that name ports or clocks with ``-to`` (the false path
to the scan outputs and the bounds between ``clk`` and ``hclk``). Its arc from ``rst_n`` is no
bound. The SDC bounds ``rst_n`` to 1,000 ps from the pin whatever the clock's insertion delay, and a
Liberty arc to ``clk`` holds that delay, so the SoC must bound ``rst_n`` itself.

The read-back times each level's hand-off netlist with its SPEF and SDC in a session of its own for
every mode and corner, the top with the partition's Liberty. ``make handoff`` on the signed-off
layouts of e32784b gave these worst slacks (ps), against the sign-off reports of both levels
(runs ``top_signoff_9`` and ``part_signoff_7``):

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - Top, functional
     - 45.04 (sign-off 45.08)
     - 286.91 (286.90)
     - 22.82 (22.81)
     - 7.92 (7.92)
   * - Top, shift
     - 171.09 (170.99)
     - 315.62 (315.64)
     - 22.82 (22.81)
     - 7.92 (7.92)
   * - Partition, functional
     - 35.29 (36.23)
     - 447.44 (447.90)
     - 21.59 (21.56)
     - 6.50 (6.49)

The TT figures agree within 1.1 ps. Before the reference was taken as sign-off takes it, the top's
outputs were timed against the layout tool's reading, and ``east_valid`` set the top's functional
setup slack 10 ps low at TT and 15 ps low at FF.

The top's Liberty is then timed alone in a context with the same SDC, and each port's worst setup
and hold slack is compared with the session on the netlist. Every port but ``rst_n`` agrees within
the check's 5 ps. The largest gaps are on the hold of the bus read data, which the model reads
4.37 ps (``ahb_hrdata[12]``, SS) and 3.06 ps (``ahb_hrdata[7]``, TT) lower than the netlist, on the
safe side. Two port sides differ by more than 2 ps at SS and at TT, none at FF.

Each input of the top drives one buffer beside its pin (Floorplan). The buffer's input and a stub of
wire are all that the SoC's driver sees, so the model's pin capacitance is the real load. Before
that, ``buffer_ports`` had left the buffers beside the logic, and ``ahb_hwdata[20]`` reached its
buffer over 75 um of wire. The model lumped those 13.6 fF on the driver, while on the netlist the
wire's resistance hid part of them, and the two differed by up to 5.46 ps, optimistic on hold. The
top LEF and GDS agree on the size, 462.564 x 240.030 um, and the netlists with physical cells hold
as many cells as the GDS places.

Placement in the SoC
--------------------

The block is long from west to east, the direction of its data flow. The west edge abuts the channel
estimator, whose streams reach the pins with 400 ps of the clock period used outside. The east pins
go to the demapper across a channel, with 460 ps outside. The north edge carries the AHB-Lite port,
``hclk``, ``hresetn`` and ``irq``, and the south edge the scan and test pins. The core clock enters
at the west edge at the height of the spine, between the two partition rows.

Signals use M1 to M7 inside the block. M8 and M9 carry the supply grid under bumps at a 50 um pitch,
VDD and VSS alternating. The block expects the package's bumps directly above its M9 grid and no
SoC routing on M8 or M9 over it.

Pins by edge
------------

The floorplan stage gives each port group its region of an edge (Top floorplan, Pins) and fixes
``clk`` and ``rst_n`` on the spine, ``clk`` on its centre line and ``rst_n`` 0.96 um above. Up to
release 1.1 every other position was chosen by the pin placer and moved when the netlist changed.
From release 1.2 both floorplans place every pin where release 1.1 has it, from
``flow/top/pins.tcl`` and ``flow/part/pins.tcl``, which ``flow/common/frozen_pins.py`` generated
from release 1.1's routed DEFs, so the top LEF keeps release 1.1's pins whatever the netlist. The table shows where the groups
lie. It was measured on the pin centres of the placed top of bfca93f (``build/toppnr/3_place.def``),
whose pins the signed-off layout of e32784b keeps exactly, and the last column gives the spans in the top LEF of the earlier
layouts of c463430, to show how far the placer moves them. Spans count
from the die's south-west corner, northwards on the west and east edges and eastwards on the north
and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers (pins)
     - Span, bfca93f (um)
     - Span, c463430 (um)
   * - West
     - ``west_est_data`` (256), ``west_est_exp`` (6), ``west_est_valid``, ``west_est_last``,
       ``west_est_ready``
     - 265
     - M4 (152), M6 (113)
     - 51.564 to 135.084
     - 54.156 to 139.692
   * - West
     - ``west_smp_data`` (128), ``west_smp_exp`` (6), ``west_smp_valid``, ``west_smp_ready``
     - 136
     - M4 (80), M6 (56)
     - 48.204 to 144.588
     - 49.296 to 138.128
   * - West, spine
     - ``clk``, ``rst_n``
     - 2
     - M4
     - 120.060 and 121.020
     - the same
   * - East
     - ``east_data`` (128), ``east_exp`` (6), ``east_valid``, ``east_last``
     - 136
     - M4 (75), M6 (61)
     - 74.512 to 210.636
     - 127.980 to 215.916
   * - North
     - ``ahb_hsel``, ``ahb_haddr`` (12), ``ahb_htrans[1]``, ``ahb_hwrite``, ``ahb_hsize`` (3),
       ``ahb_hwdata`` (32), ``ahb_hready``, ``hclk``, ``hresetn``
     - 53
     - M5
     - 64.140 to 84.876
     - 62.700 to 84.492
   * - North
     - ``ahb_hrdata`` (32), ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - 35
     - M5
     - 65.772 to 84.684
     - 65.676 to 84.780
   * - North
     - ``ahb_hburst`` (3), ``ahb_hprot`` (4), ``ahb_htrans[0]``, which the block does not read
     - 8
     - M5
     - 2.028 to 2.508 and 116.364 to 116.460
     - the same
   * - South
     - ``scan_in`` (20), ``scan_out`` (20), ``scan_en``, ``test_mode``
     - 42
     - M5
     - 116.556 to 127.404
     - the same

That makes 677 signal pins, and VDD and VSS come on top of them. The west edge holds 403 pins between
48.204 and 144.588 um of its 240.030 um. The east edge holds 136, and the north edge 96 within its
first 116.460 um, above the west block. The south edge holds 42, below the spine head. On c463430
every pin is on the same edge as on bfca93f, and the east pins split 80 on M4 and 56 on M6. Every
other group has the same layer counts. The east group is the one that moved most: on bfca93f it
starts 53 um further south.

Port budgets
------------

Each port has a window for the delay outside the block (Constraints, Top ports). The windows are the
specification's, and both the SDC files and the top's sign-off configuration give them. They count from the
mean clock arrival at the block's registers, so a SoC register that is clocked earlier or later than
that mean loses the difference from its window. An input window of 0 to 400 ps asks that the SoC's
launching register and its wire bring the data to the pin no earlier than the clock edge and no later
than 400 ps after it. An output window of 0 to 460 ps asks that the wire from the pin and the setup
of the SoC's capturing register take at most 460 ps, and that the shortest path from the pin cover
that register's hold time.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional (ps)
     - Shift (ps)
     - Load
   * - ``west_est_valid``, ``west_est_data``, ``west_est_exp``, ``west_est_last``,
       ``west_smp_valid``, ``west_smp_data``, ``west_smp_exp``
     - ``clk``
     - in, 0 to 400
     - in, 0 to 400
     -
   * - ``west_est_ready``, ``west_smp_ready``
     - ``clk``
     - out, 0 to 400
     - out, 0 to 400
     - 4 fF (10 fF in shift)
   * - ``east_valid``, ``east_data``, ``east_exp``, ``east_last``
     - ``clk``
     - out, 0 to 460
     - out, 0 to 460
     - 10 fF
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``,
       ``ahb_hprot``, ``ahb_hwdata``, ``ahb_hready``, ``hresetn``
     - ``hclk``
     - in, 0 to 1,000
     - in, 0 to 1,000
     -
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``, ``irq``
     - ``hclk``
     - out, 0 to 1,000
     - out, 0 to 1,000
     - 10 fF
   * - ``scan_in[18:0]``, ``scan_in[19]``
     - ``clk``, ``hclk`` for chain 19
     - in, 0 to 400
     - in, 0 to 4,000
     -
   * - ``scan_out[18:0]``, ``scan_out[19]``
     - ``clk``, ``hclk`` for chain 19
     - out, 0 to 460, false path
     - out, 0 to 4,000
     - 10 fF
   * - ``rst_n``
     - none
     - at most 1,000 from the pin, no hold check
     - the same
     -
   * - ``scan_en``, ``test_mode``
     - none
     - constant 0
     - constant 1
     -

Every input, ``clk`` and ``hclk`` included, is timed as driven by a ``BUFx2_ASAP7_75t_R``, so the
SoC's driver on each pin must be at least that strong. The specification gives the scan pins a
window in shift alone and the other ports in functional operation alone. Each mode keeps every port
timed, so the functional SDC gives the scan pins the windows of the west and east streams, with a
false path to ``scan_out`` because the chain outputs carry nothing while ``scan_en`` is low. The shift
SDC keeps the functional windows of the other ports.

Three inputs have no window. Every path from ``rst_n`` is bounded to 1,000 ps from the pin, with no
hold check, and the top's Liberty does not carry that bound (Views). ``scan_en`` and ``test_mode`` are held constant by case analysis in both modes, so neither
is timed. The bus inputs that the block does not read (``ahb_hburst``, ``ahb_hprot`` and
``ahb_htrans[0]``) are timed like the others, and the SoC may connect them as the bus gives them.

The top's sign-off of the final layouts (e32784b, run ``top_signoff_9``) found the mean clock
arrival at the registers at 407 ps for ``clk`` and 184 ps for ``hclk`` at SS, 316 and 141 ps at TT,
and 265 and 117 ps at FF, with every port register within 33.2 ps of its clock's mean. The hand-off SDC holds the arrival of its own corner as a number.

Clocks and resets
-----------------

=========== =============================================================================
Signal      What the SoC must provide
=========== =============================================================================
``clk``     983.04 MHz, 32 times the sample rate. The tree inside the block is balanced to
            its own registers, so the block's timing views give the insertion delay.
``hclk``    500 MHz, any phase relation to ``clk``.
``rst_n``   Asynchronous assertion. The block synchronizes the release. Hold it low for at
            least two ``clk`` cycles.
``hresetn`` AHB-Lite reset, released on an ``hclk`` edge, timed like the bus inputs.
=========== =============================================================================

The block is signed off with a clock uncertainty of 30 ps for setup and 8 ps for hold on ``clk``,
and of 60 ps and 8 ps on ``hclk``, and the SoC's jitter must stay within these. Every signal between
the two clocks passes a synchronizer or a synchronized handshake inside the block and is bounded to
1,000 ps, so the SoC needs no relation between them. In shift both clocks run at 100 MHz.

Each domain may be reset alone. The Interface chapter says what the other side then sees, and what
software must do after a fabric reset (restart the west sources at a job boundary, then write
``CTRL.RESTART``).

Latency
-------

Every RE leaves the east port exactly ``LATENCY`` = 137 core cycles after its sample word was taken
(Interface, East result stream). The demapper's fixed offset is this constant.

Supply grid and bumps
---------------------

The SoC feeds the block through its bumps alone. Below them the block's grid runs down to the cell
rails: M1 and M2 rails along the rows, M5 and M6 straps over the cells and the top's SRAMs, and M7
straps that also take the partitions' M6 supply pins (Top floorplan, Supply grid). The mesh under the
bumps is on M8 and M9:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - Straps in the top LEF of c463430
   * - M7
     - vertical
     - 0.544
     - 5.4, VDD and VSS alternating every 2.7
     - over the whole die
   * - M8
     - horizontal
     - 2.0
     - 6.25, VDD and VSS alternating every 3.125
     - 38 VDD, 37 VSS
   * - M9
     - vertical
     - 2.0
     - 6.25, VDD and VSS alternating every 3.125
     - 74 VDD, 73 VSS

The bumps stand in 9 columns and 5 rows at a 50 um pitch, centred on the die. Each is a pad of
16 um square on the Pad layer of the top LEF, not drawn in the GDS. The centres lie at x = 31.282 +
50 i for columns i = 0 to 8, and y = 20.015 + 50 j for rows j = 0 to 4. A bump is VDD where i + j is
even and VSS elsewhere, so there are 23 VDD and 22 VSS bumps, with VDD at the four corners. A VDD
strap runs 1.5625 um west of every bump column and a VSS strap 1.5625 um east of it, and M8 does the
same around the rows, so every pad lies on three M9 straps of its own net.

.. list-table::
   :header-rows: 1

   * - y (um)
     - 31.282
     - 81.282
     - 131.282
     - 181.282
     - 231.282
     - 281.282
     - 331.282
     - 381.282
     - 431.282
   * - 220.015
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 170.015
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 120.015
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 70.015
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 20.015
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The specification allows a static drop of 3% per rail at 1.25 times full-load power, which is 2.4%
at full load. The drops of the two levels add, so the top has 1.8% and the partition 0.6% (Plan,
Power). The drop analysis feeds each pad's three straps with a point every micron under the pad
(1,173 points on VDD and 1,122 on VSS) and holds them at an ideal supply, so the drop in the bumps,
the package and the SoC's grid is not in these figures. It must come out of what the specification
leaves.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - Top
     - 1.8%
     - 1.24% (8.65 mV)
     - 1.25% (8.73 mV)
     - top sign-off, run ``top_signoff_9`` (e32784b)
   * - Partition
     - 0.6%
     - 0.32% (2.21 mV)
     - 0.31% (2.18 mV)
     - partition sign-off, clean clone of f56963c

Together that is 1.56% on both rails, against 2.4%. The partition's figures are from the layout
built from the files of bfca93f, the top's from that of e32784b.

The current that the SoC must deliver follows from the top's power at the workload as its sign-off
reports it: 171.99 mW at TT (0.7 V, 25 C) on the layouts of e32784b. That figure counts each partition
at the 29.85 mW of its own sign-off run and every SRAM at what its Liberty view and the SRAM power of
the drop analysis state (6 mW for a 256x256 SRAM, 4 mW for a 64x256 and 2 mW for a 256x64 or 128x64,
each enabled every cycle, Plan, Power). It is therefore an estimate, and lies above the 122.75 mW of
the power runs below, which take the SRAMs' own views and the testbench's activity. With
I = P / 0.7 V:

.. list-table::
   :header-rows: 1

   * - Rail
     - Current at the workload
     - At 1.25 times
     - Bumps
     - Mean per bump
   * - VDD
     - 245.7 mA in
     - 307.1 mA
     - 23
     - 10.7 mA
   * - VSS
     - 245.7 mA returned
     - 307.1 mA
     - 22
     - 11.2 mA

Power
-----

The routed netlists of both levels were run under the testbench at three loads, and the timer read
their activity with the parasitics of the routed layouts (run record Power at three loads). The
figures are from the layouts of e32784b (``make checks-power`` in its record run). The standard cells and the 13 SRAMs
are given apart.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells (mW)
     - SRAMs (mW)
     - Total (mW)
     - Window
     - Corner
   * - Full load (``workload``)
     - 86.14
     - 36.61
     - 122.75
     - 20,000 to 22,000 ns, 1,967 cycles, 246 results
     - TT
   * - Idle (``idle``)
     - 4.21
     - 15.46
     - 19.67
     - 81 to 3,132 ns, 3,000 cycles, no results
     - TT
   * - One partition (``one_part``)
     - 23.66
     - 21.29
     - 44.95
     - 55 to 1,773 ns, 1,690 cycles, 48 results
     - TT

TT is the kit's typical libraries at 0.7 V and 25 C. Idle standard-cell power is 4.9% of full load
(limit 18%) and one partition 27.5% (limit 40%). The SRAM figures are estimates, since the kit gives
each SRAM one typical view and no other corner, and that view charges each clock edge the same
whether the SRAM reads, writes or is disabled.

Two engines in one SoC
----------------------

The SoC carries two engines, each a whole ``meq_top`` with its own ports. Nothing inside one engine
reaches the other. Each has its own west and east streams, AHB-Lite slave and ``irq``, its own
resets, BIST and 20 scan chains. The SoC may drive both engines' ``clk`` and ``hclk`` from the same
sources and put both slaves on one bus, each with its own ``ahb_hsel``. No path runs between the
engines, so each engine's ``clk`` must be balanced to its own channel estimator and demapper, and
not to the other engine. Each engine draws the currents above from its own bumps.

The plan sets no distance or orientation between the two. The bump map is the same when mirrored
about either axis, because its 9 columns and 5 rows are centred on the die and the corners are all
VDD. A mirrored engine therefore keeps its pads on the same bump grid, but mirroring about the
vertical axis puts its west pins on the east edge, away from the channel estimator.

Test
----

``scan_en`` and ``test_mode`` are low in functional operation and high in shift. The block has 20
scan chains (``scan_in[19:0]``, ``scan_out[19:0]``), shifting at 100 MHz: chains 0 to 15 run through
the four partitions, 16 to 18 through the top's core-clock registers and 19 through its fabric-clock
registers. Eight flops are on no chain, because the kit's scan flops have no asynchronous reset: the
four of the core reset synchronizer and the four partition reset flops. The memory test is started
from the registers (``BIST_CTRL``) and covers all 13 SRAMs.

In shift the chain pins have windows of 0 to 4,000 ps, chain 19 on ``hclk`` and the others on
``clk``. ``test_mode`` passes ``rst_n`` straight to the core reset, so the tester must hold ``rst_n``
steady while it shifts. The shift simulation of the routed top of e32784b flushed all 20 chains with
no wrong bit of 11,421.

Known weaknesses
----------------

These are open on the signed-off layouts of e32784b. None of them fails a sign-off check.

* One of the 20,869 compare points of the top's RTL equivalence check (``u_interp.half1[2][16]``)
  rests on random simulation (64 runs of 20,000 cycles without a difference) rather than a proof.
  Equivalence is checked with ``scan_en`` low only, so the scan outputs are not compared. The
  chains are covered by the shift simulation above.
* The DRC deck ran on 235 of the top's 1,175 windows at the last full run, and 378,110 markers in
  the 16 rules that stock blocks break too were not judged. The kit has no antenna rules and no LVS
  deck. Sign-off traced the GDS's metal and vias to the cells' pins without extracting devices, and
  traced the partitions and the SRAMs to their pins only.
* The SRAM power figures rest on the kit's typical-only views. The five SRAMs of the top are clocked
  in every cycle, idle or not, and make 13.9 of the 15.5 mW of idle SRAM power. The dump shows it on
  the clock nets of estimate SRAM 0 and the noise SRAM, and the other three nets were not counted.
  The partitions' SRAM clocks stop when their root gates close. The power runs were read at TT only,
  without cell delays, so glitches are not counted, and over short windows (2 us at full load).
  Sign-off's power figure rests on other activity and views and was not compared with them.
* Paths through the SRAMs are timed on their typical-only views with 10% derates each way.
* The top's Liberty reads the hold of ``ahb_hrdata[12]`` 4.37 ps lower than its netlist at SS,
  within the read-back's 5 ps and on the safe side (Views). The outputs' last buffers stand where
  placement put them, not at the pins as the inputs' do, so an output's gap can grow with a new
  layout.
* The kit's extraction rules have one corner, so one SPEF stands for the slow and the fast
  extraction. The layout tool's own extractor gave the top 11 ps less setup slack at SS.
* Thirteen mutants survive the sign-off benches, seven of the top and six of the partition. Each is
  shown to change no port in functional operation by written reasoning (run record Mutant
  survivors), not by a proof, and sign-off's own proof gave up on each of them. Two of them, which
  cost only power, fail the clock-gating checks of the unit benches.
* The March BIST ran on the routed netlists without delays, with the model's stuck-at-one fault only
  and in the four-state simulator only (run record March BIST on the routed netlists).
* In shift, the path of ``rst_n`` through the reset bypass to the core reset is listed for the
  crossing check with its reason and not verified by it.
* Neither mode times a change of ``scan_en`` or ``test_mode``, since both are constants in each. The
  time that they need to settle across the block was not measured.
* Up to release 1.1 the pin placer moved most pins when the partition's views changed (Pins by
  edge). Release 1.2 fixes them at release 1.1's places, and a later release that must move a pin
  says so in its section here.
