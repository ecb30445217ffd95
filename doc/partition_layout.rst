Partition layout
================

The partition ``meq_part`` is laid out once and placed four times in the top. Its layout follows the
data flow from south to north: beats enter on the south edge, the H memory and the Gram array sit
near it, the inversion takes the middle, and weight apply and the output formatter end at the north
edge, where the results leave. The stages are Tcl scripts in ``flow/part/``, each saving a database
in ``build/part/``, and ``flow/part/settings.tcl`` holds every size and setting named below.

=================== ===================================== =================================================
Stage               Script                                Result
=================== ===================================== =================================================
synthesis           ``tools/synth.tcl``                   ``1_synth.v``
floorplan and grid  ``2_floorplan.tcl``, ``grid.tcl``     ``2_floorplan.odb``
placement           ``3_place.tcl``                       ``3_place.odb``, ``.def``, ``.v``, ``meq_part.lef``
clock tree          ``4_cts.tcl``                         ``4_cts.odb``
routing             ``5_route.tcl``                       ``5_route.odb``, ``.def``, ``.v``
GDS                 ``flow/common/gds.py``                ``6_final.gds``
timing views        ``views.tcl``                         ``meq_part_ss.lib``, ``_tt.lib``, ``_ff.lib``
=================== ===================================== =================================================

Outline
-------

Utilization counts standard cells and SRAMs over the core, and the plan asks for 54%. The plan's
130 x 85 um rested on an estimate of 28,000 cells. The RTL synthesizes to about 40,000, so we sized
the core from the netlist instead:

=============================================== ==============
Item                                            Area (um2)
=============================================== ==============
standard cells after synthesis                  5,450
scan swap, 7,105 flops at +0.073 each           520
``fakeram7_64x256`` and ``fakeram7_128x64``     1,860
total                                           7,830
core at 54%                                     14,500
=============================================== ==============

We kept the planned aspect of about 1.5 and left some 5% for the clock tree and repair, which gives
a die of 155.088 x 102.06 um (2872 sites by 378 rows) with the core 1.08 um inside it on every side.
The first placement fills 52.9% of the core. The outline is fixed at RTL freeze, and the floorplan
check holds the placed design to 54 +- 4%.

Macros, pins and grid
---------------------

Both SRAMs stand flush with the west core edge, the H memory at the south end and the sample memory
above it with a gap of 2.16 um. Their LEF puts every pin on the west side, so they are mirrored
(``MY``) and the pins face the logic. Rows stop 1.08 um short of each macro.

Beats, clock, reset, BIST and scan pins are on the south edge, east of the SRAMs, and the results on
the north edge, all on M5. The grid has M1 and M2 rails, M5 straps every 5.4 um (placed to miss the
SRAM edges) and M6 straps every 5.4 um, which are also the supply pins that the top's M7 straps
reach. Signals route on M2 to M6, so M7 stays free for the top.

Scan
----

After the floorplan every ``DFFHQN`` becomes the ``SDFH`` of the same drive and threshold, with
``SE`` on ``scan_en``. A first placement, driven by wire length alone, gives the flops their places,
and the flops are cut into four vertical strips of equal count, one a chain, in the order of the
``scan_in`` pins. Each strip is walked up its west half and back down its east half, so a chain
starts and ends near the south edge. Within a strip the flops are then gathered by clock gate, as
at the top: the flops of one gate follow each other in the order of that walk, and the gates come
in the order in which the walk first meets them. A shift path then crosses between gated branches
only where one gate's flops end, 60 times in 7,290 links, where the walk alone crossed 1,894
times. No chain ends on a synchronizer's first stage. ``SDFH`` has only ``QN``, so the chains
invert at every flop. Placement then runs again, timing-driven, with the chains in place.

Hold repair buffers every shift path whose capture flop sits on a later gated branch than its
launch flop, and such a buffer hangs on a functional ``QN`` net, so it toggles in normal
operation. ``make part-hold-report`` counts the hold buffers of the tree and routing stages by the
ends that they serve, scan inputs (shift) or any other pin (functional). The partition was built
from RTL twice on the same commit, with the chains stitched by the walk alone and gathered by gate,
and each routed layout had its own ``signoff run --only timing`` (runs ``p4_before_timing`` and
``p4_after_timing``):

=========================================== ======================= =======================
Figure                                      Walk alone              Gathered by gate
=========================================== ======================= =======================
chain links between two clock gates         1,894 of 7,290          60 of 7,290
hold buffers behind the tree, shift         234                     10
hold buffers behind the tree, functional    651                     932
hold buffers in the routed layout, shift    559                     21
hold buffers in the routed layout, func.    883                     1,392
hold at FF, shift and functional modes      +6.5 ps                 +8.8 ps
setup at SS                                 +36.2 ps                +21.5 ps
signal wire length                          216,579 um              209,511 um
=========================================== ======================= =======================

Five buffers of the first build served both kinds of end and are counted as functional. The
functional buffers that came on serve the input side: the capture registers' ``D`` pins, the
AND-OR gates ahead of them and the sample memory's data pins, whose hold budget counts from the
ports at the mean clock arrival. No chain runs there, and the cause of the rise was not traced
further. The setup figure fell in the repair on global routes, which in the second build resized
1,258 cells on paths that had met (768 threshold swaps, 472 smaller sizes) and left +15 ps in the
layout timer. The first build's repair changed nothing there.

Placement
---------

Placement is timed at SS (0.63 V, 100 C) with the functional constraints, 5% OCV and 30 ps of
setup uncertainty, on ideal clocks. Every port gets a buffer, the design is repaired for slew and
capacitance, and the cells are legalized. Each stage stops on a constraint that matches nothing, a
macro outside the core or overlapping another, an unconnected supply pin or an unconstrained
endpoint. The placed netlist is proved equal to the RTL with ``scan_en`` held low.

The first run on the committed RTL (``runs/part_place.rst``) met setup by 13 ps. Its worst paths are
the 12-bit significand products, which take one stage each.

Spare cells
-----------

Spare cells let a later change be made in metal alone. They are placed in the clock tree stage,
once the tree is built and the hold repair has run, so that neither the stitcher nor the tree
builder ever sees them, and the stage's legalization then moves them into free sites. The proc
``place_spare_cells`` (``flow/common/spares.tcl``) serves both levels. It puts one cluster in each
square of a grid over the core, on three rows and clear of every macro with its keep-out and of
every placement blockage, and leaves out a square where no such point lies within 0.4 of the pitch
of its centre. A cluster holds these cells, all named ``spare_<cluster>_<role>``:

============== ========================= =================================================
Role           Cell                      Note
============== ========================= =================================================
``sdfh0``,     ``SDFHx1_ASAP7_75t_R``    the flow's scan flop; no dont_touch, as the tree
``sdfh1``                                builder stops on a dont_touch register
``inv0``,      ``INVx2_ASAP7_75t_R``
``inv1``
``buf0``,      ``BUFx2_ASAP7_75t_R``
``buf1``
``nand2``      ``NAND2x1_ASAP7_75t_R``
``nor2``       ``NOR2x1_ASAP7_75t_R``
``aoi22``      ``AOI22x1_ASAP7_75t_R``
``oai22``      ``OAI22x1_ASAP7_75t_R``
``ao22``       ``AO22x1_ASAP7_75t_R``    the kit has no MUX2; with an inverter on the
                                         select, AO22 is one
``xor2``       ``XOR2x1_ASAP7_75t_L``    the kit's FF view of the RVT XOR2 lacks timing
                                         groups that its SS view has
``tie``        ``TIELOx1_ASAP7_75t_R``   drives net ``spare_<cluster>_low``
============== ========================= =================================================

Every input, the flops' ``CLK``, ``SE``, ``SI`` and ``D`` included, hangs on the cluster's tie net,
and every output is left open. All cells but the flops are dont_touch, and so is the tie net, so
that repair neither sizes nor buffers them. Each level's grid aims at about 1% of its placed cells.
The partition packs 43,000 cells into 13,200 um2 of rows, so its grid has a pitch of 20 um
(``spare_pitch``), where 40 um would give only 0.2%. The top's grid has a pitch of 50 um, since
its rows lie in strips and channels between the macros, and most squares of a finer grid
finds room for a cluster there. The cluster is placed at the free point nearest to its square's
centre, so a cluster still lands in a 12 um channel or among the SRAM stacks. A spare that stands
in a placement region joins its group, since legalization keeps other cells out of a region.

Flows and checks that count flops or chains pass the spares by name, each saying why where it does
so: the stitcher, the stages' constraint checks (a tied clock pin is an unclocked register to the
timer), the scan coverage of the floorplan check, the scan flush and the threshold share of the
layout check. Utilization counts them, since they take their sites. The hand-off lists each spare
with its place (Integration notes, Release 1.2).

Clock tree and routing
----------------------

The tree is built on M5 with ``BUFx4`` to ``BUFx12`` under a skew limit of 40 ps, and the
constraints are read again behind it, so that the port budgets count from the mean clock arrival.
Setup is repaired at SS and hold at SS and FF in one session. ``scan_en`` is left free there, so hold
repair also covers the chains, which sign-off times in shift mode. Routing uses M2 to M6, with repair
on global routes and again on extracted wires after detailed routing, and the rows are then filled.
The timing views are written from the routed database, one corner a session, without the input
drivers, since the top times its own buffers into the partition. The fakeram macros have no drawn
layout, so the GDS leaves them as outlines. The first routed run met setup by 28 ps at SS and hold
by 7.5 ps at FF (``runs/part_route.rst``).
