Top clock tree and routing
==========================

The placed top taken through its clock tree, global and detailed routing and the GDS. Timing is at
SS (0.63 V, 100 C) for setup and at SS and FF for hold, with the functional constraints read again
behind the tree, 5% OCV derates and the partitions' timing views from their routed layout. Each
stage is a script in ``flow/top/`` and a target in ``flow/top/top.mk``.

.. code-block:: sh

   make part-gds part-views top-gds top-route-picture
   signoff run signoff/meq_part.toml -j 4
   signoff run signoff/meq_top.toml -j 4

The current layout
------------------

The RTL of adda4da and later no longer routed on the floorplan of the first layouts (see below).
Looking at the placed cells showed why: with a 25 um logic column the placer had put the
interpolator and the dispatcher into the spine head and the outer channel under ``u_part2``,
and hold repair had filled the west strip with some 3,500 buffers, because the tree reached the
west input registers held there 50 to 100 ps after the mean arrival that the west budgets count
from. Each fix below went into the next run, and each run was judged at global route first.

======================================== ===================================================
Change                                   What it gained
======================================== ===================================================
Logic column 25 to 40 um wide            Interpolator and dispatcher stay in the west block;
                                         global route without overflow, +28.4 ps setup
West input registers off the west strip  Hold buffers after the tree 3,581 to 1,933
Port buffers at placement                The 41 unbuffered AHB inputs of the first sign-off
Router's limit repair left out           It buffered every net into or over a partition in
                                         42 rounds (setup +44 to +2 ps); sign-off's
                                         electrical check passed without it
Each SRAM on a leaf buffer's twin        24 clock pins over 60 ps at TT beside SRAM 3
Port registers moved up the tree         East merge registers from +88 ps to within 25 ps
                                         of the mean; 135 of 559 port registers had been
                                         outside 5% of the period
Wider, denser M8 and M9 mesh             VSS drop at the south-west corner 2.09% to
                                         1.68%; VDD 1.82% at the partitions
M7 straps every 2.7 um, not 5.4          VDD 1.82% to 1.23%, VSS to 1.25%
Reset bypass of AND-OR gates (RTL)       Crossings: a consensus term had let rst_n reach
                                         the core reset with test_mode low
Partition resets assert at once (RTL)    Gate-level runs from random and all-ones
                                         power-up states (0 of 24 passed before)
test_mode freed for repair               Shift mode's rst_n paths through the bypass
                                         (-206 ps to west_smp_ready) and a 474 ps slew
                                         at the bypass
Buffers at pins over their limits        One scan input 396 um from its driver (398 ps
                                         against 320) and four more pins in top_route_5;
                                         top_route_6 needed none
Input buffers at their pins              The top's Liberty within 4.5 ps of its netlist at
                                         every port, against 5.46 ps at ``ahb_hwdata[20]``
West inputs' hold taken 10 ps early      Flat timing's hold at FF from -0.3 to +7.0 ps
Chains gathered by clock gate            Hold buffers on global routes 3,693 to 2,338,
                                         setup there +26.1 to +39.8 ps
======================================== ===================================================

The tree now reaches the core registers at 350 to 435 ps and the fabric registers at 138 to
164 ps (``make checks-layout``). The SRAMs are taken off the tree before it is built and each gets
a buffer of its own beside its clock pin, a twin of the nearest ungated leaf buffer on the same
input net. Then each leaf buffer of port registers that lies more than 25 ps from its clock's
mean arrival moves up its tree, a buffer at a time, as long as that brings its registers nearer
(first the clock gate that heads a gated branch, then the leaf buffer). In the final run five
such moves brought the east merge registers' gated branch in.

Input buffers at their pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``buffer_ports`` gave every input a buffer, but left it beside the logic that it fed, and repair
then rebuffered many of those nets. The AHB inputs sit on the north edge above the west block while
the register block stands in the north strip east of it, so ``ahb_hwdata[20]`` reached its first
buffer over 75 um of wire (13.6 fF), and the west inputs in front of the SRAM stacks ran up to
88 um. The top's Liberty can only show such a load as a lump on the pin, while on the netlist the
wire's resistance hides part of it from the SoC's driver, and the hand-off read-back found the two
5.04 to 5.46 ps apart (Integration notes, Views).

Placement now moves each input's buffer to its pin, makes it a member of the placement region that
the pin falls in (legalization pushed it out of the register block's strip otherwise, 52 um east),
and keeps both the buffer and the port's net from repair. On the final layout (``top_route_9``)
480 of the 482 inputs meet their buffer within 5 um of the pin; ``rst_n`` (8.8 um) and
``test_mode`` (16.9 um, beside the spine head's scan pins) could not be legalized nearer. An input's
load is now one buffer's input and a short stub, and the largest gap between the top's Liberty and
its netlist fell to 4.5 ps, on an output.

West inputs' hold
~~~~~~~~~~~~~~~~~

The first layout with the buffers at the pins passed the top's sign-off with hold at +7.5 ps (FF)
but failed the flat timing check, ``west_smp_data[52]`` at -0.3 ps. The west budgets count from the
mean arrival of ``clk``, and timed flat that mean takes the partitions' 29,296 registers as well
as the top's 4,791. Their arrivals put it 8.3 ps (FF) and 10.0 ps (SS) earlier than the top's own,
and a west input's hold slack drops by the same amount. Repair behind the tree now takes the west
inputs' minimum delay 10 ps early (``read_top_constraints``, ``west_hold_offset``), so the top's own
hold figures keep that much in hand on those paths and flat timing keeps its margin: FF hold +7.0
ps, with +103.6 ps from flop to flop.

============================== ============= ============= ============= =============
Figure                         bfca93f       0e8f363       79fa996       e32784b
============================== ============= ============= ============= =============
Inputs over 5 um from buffer   144           8             2             (not read)
Setup, routed (layout timer)   +58.0 ps      +25.2 ps      +28.8 ps      +40.1 ps
Hold, routed (layout timer)    +6.5 ps       +7.9 ps       +6.5 ps       +8.0 ps
Hold buffers, global route     2,625         3,257         3,693         2,338
Flat timing, hold at FF        +6.5 ps       -0.3 ps       +7.0 ps       +7.0 ps
============================== ============= ============= ============= =============

The last column is the layout with the scan chains gathered by clock gate
(``runs/meq_top_hold.rst``), which is the one signed off now.

The hold buffers rose by about 1,000. The hold report (``make top-hold-report``) charges 1,646 of
them to the west inputs' budgets with the 10 ps taken early (1,135 before that change) and 733 to
scan neighbours under different clock gates (323 on bfca93f). The setup slack of the routed top
fell from +58 to +29 ps; its worst paths are in the interpolator's multipliers, which the new
placement put a little further apart.

.. image:: meq_top_route.png
   :width: 100%

The picture is of the routed layout drawn from its DEF without the supply grid: the estimate SRAM
stacks and the upright noise SRAM in the west block, the four partitions, and the spine between
the rows.

============================== ================================================
Figure (run ``top_route_6``)   Value
============================== ================================================
Setup, worst at SS             +53.2 ps (layout timer, extracted wires)
Hold, worst at SS and FF       +8.3 ps
Global-route overflow          1 edge on the last global route, none left
                               after detailed routing
Router violations              0
Hold buffers                   1,309 after the tree, 2,218 on global routes
Wire                           697,488 um (M7: 83,174 um), 479,060 vias
Core filled                    73.5% (cells, taps and macros)
Clock tree of ``clk``          registers at 350 to 435 ps at SS
Clock tree of ``hclk``         registers at 138 to 164 ps at SS
============================== ================================================


Sign-off
--------

The whole sign-off run of the top at commit c463430 (``signoff run signoff/meq_top.toml -j 6``, in
about 50 minutes beside other runs) ended::

   SIGNOFF PASS meq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It came after a whole run of the partition on the same partition GDS and RTL, which passed too
(``levels``). Both modes were timed at SS, TT and FF with extracted parasitics, the partitions by
their timing views.

============================== ============ ============ ============
Mode and corner                SS           TT           FF
============================== ============ ============ ============
Setup, ``func``                +64.6 ps     +227.3 ps    +299.1 ps
Hold, ``func``                 +19.6 ps     +13.3 ps     +8.3 ps
Setup, ``shift``               +162.2 ps    +255.2 ps    +306.5 ps
Hold, ``shift``                +19.6 ps     +13.3 ps     +8.3 ps
============================== ============ ============ ============

============================== ================================================
Figure                         Value
============================== ================================================
Static drop                    1.23% VDD, 1.25% VSS (limit 1.8%), 8.7 mV
Power at the workload          172.3 mW, of which 159.3 mW in the macros (the
                               four partitions by their own runs, the SRAMs at
                               their specified power)
Clocks                         mean arrival 391 ps (``clk``) and 153 ps
                               (``hclk``) at SS, skew 63 ps, port registers
                               within 24 ps of the mean, clock slew 45 ps at TT
Router violations, DRC         0 and 0; the deck ran on 235 of 1,175 windows,
                               and 371,818 markers in the 16 rules that stock
                               blocks break too were not judged
Coverage                       lines 100%, branches 99.83%
Mutants                        26 of 30, and 17 of 20 in control logic
Cells                          24,129 after synthesis, 34,510 placed; 184,092
                               in all levels
============================== ================================================

Seven mutants survive, and the bench does not yet catch them: the bit 300 of ``u_part1``'s held
noise word inverted, the reset value of ``u_part1``'s sample March sequencer inverted, a reset
constant of the BIST controller's ``part_low_seen``, the condition of a root gate's busy count
decrement inverted, ``u_part3``'s partition reset held high as seen from ``convert_valid``, a
loader exponent address term stuck at 1, and one busy count bit of ``u_part0``'s root gate
inverted. One of 20,869 compare points of ``rtl`` (``u_interp.half1[2][16]``) rests on 20,000
random cycles rather than a proof, as the check notes.

Flat timing of the top with the four partitions' netlists and parasitics (``make
checks-flat-timing``) gave +28.9 ps setup and +17.2 ps hold at SS, +313.5 ps setup and +6.3 ps
hold at FF, against the sign-off's +64.6 ps and +8.3 ps with the partitions by their views. The own
checks on the same layout all pass: scan flush of the 20 chains (0 wrong of 11,421 bits), the
four-state reset on the RTL and on the routed netlists, utilization 73.5% with 8.3% SLVT cells,
and power ratios of 5.1% idle and 27.6% for one partition (86.48 mW of standard cells at full
load, typical corner).

Not checked: antenna rules (ASAP7 has none), and the DRC deck's windows beyond the 235 drawn.


Earlier layouts
---------------

Clock tree
~~~~~~~~~~

The tree is built against the partitions' insertion delay from their views, with the five SRAMs
taken off the tree first and each hung on the nearest ungated leaf of the register tree afterwards.
Clock wires are priced as M5. The first tree met every register path after repair but the reset::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: east_valid (output port clocked by clk)
                        0.0  513.3 ^ input external delay
                             -445.5   slack (VIOLATED)

Behind the tree the reset's input delay had a reference pin, so its arrival started at the mean
clock latency of the top's registers (about 510 ps) inside a bound of 1 ns that ignores clock
latency. Plain OpenROAD showed the same (-529 ps on the same layout). The constraints now count
rst_n from the clock source (commit beea4cf), and the tree then met setup by 14.2 ps and hold by
6.6 ps. The layout timer also lists the eight unused AHB inputs as unconstrained endpoints once the
budgets have a reference pin, which plain OpenROAD does not; the stages check the constraints
themselves and pass exactly those inputs.

The partitions are not balanced against the top's registers. Each root gate sits at its
partition's clock pin and is reached after about 190 ps, and the partition adds about 220 ps, while
the top's registers see the clock at 500 to 620 ps. A top register that feeds a partition therefore
loses some 170 ps at SS, and hold repair added 3,500 to 6,800 buffers on the paths back.

Global routing
~~~~~~~~~~~~~~

Signals route on M2 to M7, with M7 over the partitions only. The first global route overflowed on
66 edges, all in the gcell row in front of ``u_part2``'s result pins, where the placer had put 394
interpolator and 273 spine cells. The table follows the fixes, each on the RTL of 085976b.

===================================================== ================ ========================
Run                                                   Overflow edges   Where
===================================================== ================ ========================
No blockages, M7 over the partitions                  66               below ``u_part2``
Soft blockage over the whole outer channels           2,661            west block, spine
3 um soft bands in front of the result pins           47 (43 on M7)    below ``u_part2``
Same, M7 1.2 um past the partitions' edges            0
Same, M7 everywhere (trial)                           351              spine
===================================================== ================ ========================

The M7 extent was kept at 1.2 um past the partitions' edges, where a short M7 jog to a pin is still
over the edge.

Detailed routing and the noise SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first detailed route stopped at once::

   [ERROR DRT-0073] No access point for u_noise_mem.u_sram.u_ram/rd_out[0] (fakeram_256x64).
   139 pins have none

Lying on its side (R270), the noise SRAM turned its M4 pins to the north, where an M4 wire can't
run and a via would touch the SRAM's obstruction. It now stands upright. Where it stands decided
routing:

===================================================== ================ ===========================
Noise SRAM                                            Overflow edges   Where
===================================================== ================ ===========================
South end of column E, both stacks above it           3,478            logic column, north end
North end of column E, above the east stack           17,186           around the noise SRAM
South end of column W (MY), east stack at the south   1,085            spine under column 1
Same, soft blockages over the spine                   0
===================================================== ================ ===========================

In the third row the placer had drawn 587 interpolator cells and 1,401 unnamed cells into the spine
under partition column 1. A placement region for the interpolator's registers made it far worse
(setup -1.8 ns at placement), because the legalizer then kept other cells out of it. Soft blockages
over the spine under both partition columns cleared it, and the spine registers went to the spine
head and the gap between the columns.

That layout routed: the detailed route left 115 violations after 69 s, and repair on extracted
wires ran five rounds in 25 minutes. It ended with setup met by 0.7 ps at SS and hold by 0.6 ps, 138
pins over their slew or load limits, and two violations of the M4 spacing, both at the lowest pin
of an upper estimate SRAM, next to the lower SRAM's obstruction. The stacks now stand 0.54 um apart.

The RTL of adda4da
~~~~~~~~~~~~~~~~~~

On the RTL of adda4da (new float steps in the partition, a changed reset synchronizer, west input
and east merge) the same floorplan no longer routes. The first global route overflowed on 11 edges
in the logic column at the height of the spine. Slew and load repair on global routes then buffered
33,473 long nets and overflowed 59,863 edges, so it was taken out of that stage. Timing repair alone
left 154 edges, and each further round of repair made it worse (2,873, 2,146, 1,947), so the stage
stopped, as it should.

The routed layout of 085976b
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS of that layout's DEF, merged with the partition's GDS, came to 310 cells; the fakeram
macros have no drawn layout and stay empty. Its picture has since been replaced by the current
layout's.

============================== ================================================
Figure                         Value (run ``top_route_2``)
============================== ================================================
Setup, worst at SS             +0.7 ps (extracted wires)
Hold, worst at SS and FF       +0.6 ps
Global-route overflow          0 edges
Router violations              2 (M4 spacing at the abutted estimate SRAMs)
Pins over slew or load limits  138
Wire                           968,633 um (M7: 154,046 um), 638,940 vias
Core filled                    77% (cells, taps and macros)
Clock tree of ``clk``          sinks at about 220 to 520 ps, the root gates early
Clock tree of ``hclk``         1,392 registers at about 140 to 180 ps
============================== ================================================

Sign-off of the routed layout of 085976b
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/meq_top.toml -j 4 --only timing,layout --out build/signoff/top_layout`` on
that DEF and GDS, with the partition rebuilt from 085976b (its LEF has the same pins as the one the
layout was made with). Timing is flat at the top, the partitions by their views.

============================== ============ ============ ============
Mode and corner                SS           TT           FF
============================== ============ ============ ============
Setup, ``func``                -3.1 ps      +147.5 ps    +227.0 ps
Hold, ``func``                 +6.8 ps      +0.8 ps      -6.0 ps
Setup, ``shift``               -3.3 ps      +147.3 ps    +227.1 ps
Hold, ``shift``                +6.8 ps      +0.8 ps      -6.0 ps
============================== ============ ============ ============

The one setup miss is the reset bound to ``east_valid``, which crosses the die from the reset pin
in the west to the east pins::

   fail output_setup/func/SS: -0.003077 ns (at least 0), rst_n to east_valid; 1 of 173 endpoints miss
   fail hold/func/FF: -0.005955 ns (at least 0), west_smp_data[124] to u_west_in.smp_data[124]$_DFF_P_/D;
        18 of 14517 endpoints miss, by 0.03838 ns in all

The hold misses are west inputs into the west strip's registers at FF, whose budget counts from
the mean clock arrival while those registers are clocked early. The layout's own timing had met
both by under 1 ps; sign-off's extraction differs by that much.

Electrical fails on slew at 115 pins at SS, all behind a few repeaters that repair left on long
wires from the register strip (the worst, ``rebuffer12002``, a ``BUFx3`` at the north edge that
drives four gates 744 ps slow against 320 ps). It also fails ``port_buffers``: 41 inputs of the
north bus meet logic without a buffer, because the top's placement never runs ``buffer_ports``
as the partition's does. Placement, grid, parasitics, corners, macros and power pass, and antenna
has no rules on ASAP7.

Routing fails on the two M4 spacing violations at the abutted estimate SRAMs that the flow's stack
gap now avoids. The static drop fails on both nets::

   fail drop/VDD: 4.6496 % (at most 1.8), 32.5 mV at _35354_ (67.392, 2.43)
   fail drop/VSS: 3.4841 % (at most 1.8), 24.4 mV at u_noise_mem.u_sram.u_ram (18.36, 21.888)

Both worst points lie at the south end of the west block, where the east stack and the noise SRAM
now stand on the core's edge. Their M4 bars meet only the M5 straps, and the nearest bumps sit
20 um in. The SRAMs need their own connection up to M7 there, or the drop analysis must be fed
from the real bump pads, before this passes.

Clocks fail too. 95 of the 558 registers on port paths lie more than 5% of the period from the mean
arrival (the worst, a west input register, 54 ps late), and 147 clock pins see a slew over 60 ps at
TT (the worst 110 ps, in the register strip). sdc, constrained and exceptions pass, and the run
ends ``SIGNOFF FAIL`` with 9 checks passed and power at 56.8 mW::

   fail port_skew/func/SS/clk: 0.054117 ns (at most 0.050863), u_west_in.est_pin_data[194]$_DFF_P_/CLK
        at 0.4848, mean 0.4307; 95 of 558 port registers over
   fail slew/func/TT: 110.48 ps (at most 60), u_regs.core_done_gray[12]$_SDFFE_PP0P_/CLK; 147 of 6149 pins over

========================== =======================================================================
Check class                Result of the run
========================== =======================================================================
Passed                     placement, grid, parasitics, corners, macros, power, sdc, constrained,
                           exceptions
Failed, the layout's       slack (1 setup end at SS, 18 hold ends at FF), electrical (115 pins
                           over slew, 41 unbuffered inputs), routing (2 M4 spacing), ir (4.6% VDD,
                           3.5% VSS against 1.8%), clocks (port skew, clock slew at TT)
Not applicable             antenna (no rules on ASAP7)
Not run                    function, logic, decks and project groups (``--only timing,layout``)
========================== =======================================================================

What these layouts left open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The overflow of the RTL of adda4da, the missing port buffers, the slew misses, the IR drop, the
port skew and the clock slew were taken up by the current layout above. In the first tree built
on the current RTL the partitions' clock pins were reached at 235 to 241 ps at SS, and with about
215 ps inside a partition its registers saw the clock near the top's mean arrival of about 430 ps,
so the 170 ps gap seen on 085976b had gone. That figure was not taken again on the final tree,
whose flat timing with the partitions' registers passes. How much of M7's wire (83 mm now) lies
outside the partitions was not measured.
