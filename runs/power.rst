Power at three loads
====================

We estimate the power of the routed design at full load, idle and with one partition busy. The
final netlists of both levels run under the top's testbench, the net activity of each run is dumped
over a window, and the timer reads it with the parasitics extracted from the routed layouts. The
standard cells and the 13 SRAM macros are given apart. The own check's ratios count the standard
cells only, as before, and the SRAMs are reported beside them.

The layouts are those of commit c463430, rebuilt byte for byte the same at a6bba06:

=============================== ===================== ======================================
File                            Level                 MD5
=============================== ===================== ======================================
``build/toppnr/5_2_route.v``    top, routed           ``ff101a070a791371940a19e4e039dc3f``
``build/toppnr/5_2_route.odb``  top, routed           ``195de8f198e2172f1feb354eeaf14d7d``
``build/part/5_route.v``        partition, routed     ``5facd18c5258f49c796c0bf86af9f202``
``build/part/5_route.odb``      partition, routed     ``38dda95f7d41dab1425c793b5a753979``
=============================== ===================== ======================================

.. code-block:: sh

   make checks-power CHECKS=build/power_dev PART_FINAL_V=<routed partition netlist> \
       PART_FINAL_LAYOUT=<routed partition database> TOP_FINAL_V=<routed top netlist> \
       TOP_FINAL_LAYOUT=<routed top database>

Each load is one testbench run: ``workload`` for full load, ``idle`` (configured and enabled, words
waiting on both streams, no job) and ``one_part`` (one job on partition 0 alone). The idle and
one-partition windows are the ones that these runs print on the RTL. The corner is TT throughout:
the kit's typical libraries of all three threshold flavours (0.7 V, 25 C), the SRAM views as the kit
gives them, and parasitics from the flow's extraction rules. The simulation has no delays.

Results
-------

=============== ================ ========= ========= ================================================ ======
Load            Std cells (mW)   SRAMs     Total     Window                                           Corner
                                 (mW)      (mW)
=============== ================ ========= ========= ================================================ ======
Full load       86.48            36.61     123.08    20,000 to 22,000 ns, 1,967 cycles, 246 results   TT
Idle            4.40             15.46     19.86     81 to 3,132 ns, 3,000 cycles, no results         TT
One partition   23.89            21.29     45.18     55 to 1,773 ns, 1,690 cycles, 48 results         TT
=============== ================ ========= ========= ================================================ ======

The full-load window holds one result every 8.00 cycles, the full rate of four partitions. Idle
standard-cell power is 5.1% of full load (limit 18%) and one partition 27.6% (limit 40%), as in
the own check before this change. The check ends::

   PASS  power (...): standard cells at full load 86.48 mW (SRAMs 36.61 mW beside), idle 4.40 mW = 5.1%
         (limit 18%), one partition 23.89 mW = 27.6% (limit 40%); 1.00 of full rate in the workload window
   PASS  power figures at corner TT: standard cells 86.48, 4.40, 23.89 mW and SRAMs 36.61, 15.46, 21.29 mW
         at full load, idle, one partition; all 13 SRAMs disabled throughout the idle window (ce_in low,
         no edge, from the dump); the SRAM figures are estimates, since the kit's macro views have one corner

The standard cells split by group as follows (mW):

=============== =========== ============== ======
Load            Sequential  Combinational  Clock
=============== =========== ============== ======
Full load       37.71       35.32          13.44
Idle            2.24        0.22           1.95
One partition   10.57       8.67           4.65
=============== =========== ============== ======

And the SRAMs by kind (mW):

=================== ===== ========== ====== ==============
Kind                Count Full load  Idle   One partition
=================== ===== ========== ====== ==============
fakeram7_256x256    4     11.24      11.09  11.13
fakeram_256x64      1     2.78       2.77   2.78
fakeram7_64x256     4     11.47      0.80   3.73
fakeram7_128x64     4     11.11      0.80   3.66
=================== ===== ========== ====== ==============

The timer's figures of the 13 SRAMs add up to its macro group in each run, which the check requires.

SRAMs in the idle run
---------------------

Every SRAM is disabled for the whole idle window. The timer reads the activity of each SRAM's
``ce_in`` from the dump, and in the idle run all 13 show no edge and a duty of zero, so the enable
stays low from the first cycle of the window to the last. The check fails if one does not. The
partitions' SRAM clocks run in that window only while their root gates open (52 edges a microsecond
against 1,966 for a running clock). The five top SRAMs, the four estimate SRAMs and the noise SRAM,
are counted as clocked every cycle in all three runs, and they make 13.9 of the 15.5 mW of idle SRAM
power. The timer gives their clock pins the activity of the clock, two edges a period, rather than
the dump's. A dump of the idle run taken the same way shows that rate on the clock nets of estimate
SRAM 0 and the noise SRAM (6,001 edges in 3,000 cycles). The other three nets, and the other two
runs, were not counted.

What the SRAM figures rest on
-----------------------------

The SRAM figures are estimates. The kit gives each fakeram one Liberty view, at nominal 0.7 V and
25 C, and no other corner. That view charges 1.345 pJ on each clock edge, whether the SRAM is
enabled, reads or writes, 0.013 pJ on each edge of another pin and 128.9 uW of leakage. A clocked
SRAM therefore costs 2.64 mW plus its leakage at 983.04 MHz, and its power follows its clock, not
its accesses. A disabled SRAM with a running clock costs as much as one that reads every cycle, so
the idle figure of the top SRAMs is an upper estimate. No figure here rests on an SRAM view of the
real memory.

The check fails on a bad input
------------------------------

The new figures step was given three altered copies of the logs. Each failed:

================================================ =========================================================
Input                                            Result
================================================ =========================================================
Idle log with one SRAM enable toggling           ``FAIL ... SRAMs not seen disabled in the idle window:
                                                 u_part2/u_smem.u_ram (2000000.0 0.001 vcd)``
Idle log without the SRAM section                ``FAIL  power: ... lacks the corner, the SRAM views or the
                                                 SRAM section``
One-partition log read at another corner         ``FAIL  power: the three runs were read at corners
                                                 ['FF', 'TT']``
================================================ =========================================================

The checks' self-test still passes, since the ratio step reads the logs as before. It does not yet
feed the figures step a bad input.

Wall time
---------

The target took 3 min 52 s with two threads. The extraction of both levels and the RTL run of the
workload took 21 s together, and each other RTL run about a second.

=============== =========== =======
Load            Netlist run Timer
=============== =========== =======
Full load       94 s        52 s
Idle            6 s         20 s
One partition   17 s        21 s
=============== =========== =======

Not run
-------

Only the TT corner was run. The SRAM views have no other corner, and the standard cells were not
read at SS or FF. The netlists ran without delays, so glitches are not counted. The windows are
short (2 us at full load), and a longer or different workload was not tried. Sign-off's power
figure of the top (172.3 mW, of which its report puts 159.3 mW in macros, which at the top are the
partitions and the SRAMs) rests on its own activity and views, so the two are not compared.

Final layouts
-------------

``make signoff`` in a clean clone of f56963c ran the same check on the layouts built from the
files of bfca93f (partition with M5 straps every 2.7 um, top rebuilt on its views):

=============================== ===================== ======================================
File                            Level                 MD5
=============================== ===================== ======================================
``build/toppnr/5_2_route.v``    top, routed           ``2df1e62576e9b8c33def502217b190cb``
``build/toppnr/5_2_route.odb``  top, routed           ``741db1a35bf09b9a3e2e5a178c12f51d``
``build/part/5_route.v``        partition, routed     ``8dfd107df150af6a7e5d2d4a6b593a67``
``build/part/5_route.odb``      partition, routed     ``289fb23736505176ce67c5c835c5252b``
=============================== ===================== ======================================

=============== ================ ========= ========= ================================================ ======
Load            Std cells (mW)   SRAMs     Total     Window                                           Corner
                                 (mW)      (mW)
=============== ================ ========= ========= ================================================ ======
Full load       86.57            36.61     123.18    20,000 to 22,000 ns, 1,967 cycles, 246 results   TT
Idle            4.44             15.46     19.90     81 to 3,132 ns, 3,000 cycles, no results         TT
One partition   23.93            21.30     45.23     55 to 1,773 ns, 1,690 cycles, 48 results         TT
=============== ================ ========= ========= ================================================ ======

Idle standard-cell power is 5.1% of full load and one partition 27.6%, and every SRAM enable stays
low through the idle window. By group (mW): full load 37.68 sequential, 35.46 combinational and
13.42 clock; idle 2.24, 0.24 and 1.96; one partition 10.57, 8.71 and 4.65. The SRAM figures are
estimates, for the reasons above.

Top with the input buffers at their pins
----------------------------------------

The record run of 79fa996 (``make signoff SIGNOFF_ARGS=--record``) ran the check again on the top
laid out with each input's buffer at its pin (``runs/meq_top_route.rst``) and the partition above:

=============================== ===================== ======================================
File                            Level                 MD5
=============================== ===================== ======================================
``build/toppnr/5_2_route.v``    top, routed           ``874f84098669bcc6ed6364a101108802``
``build/toppnr/5_2_route.odb``  top, routed           ``a9aa2419872667e88e0f753f779555f0``
``build/part/5_route.v``        partition, routed     ``8dfd107df150af6a7e5d2d4a6b593a67``
``build/part/5_route.odb``      partition, routed     ``289fb23736505176ce67c5c835c5252b``
=============================== ===================== ======================================

=============== ================ ========= ========= ================================================ ======
Load            Std cells (mW)   SRAMs     Total     Window                                           Corner
                                 (mW)      (mW)
=============== ================ ========= ========= ================================================ ======
Full load       86.53            36.61     123.14    20,000 to 22,000 ns, 1,967 cycles, 246 results   TT
Idle            4.23             15.46     19.69     81 to 3,132 ns, 3,000 cycles, no results         TT
One partition   23.76            21.30     45.05     55 to 1,773 ns, 1,690 cycles, 48 results         TT
=============== ================ ========= ========= ================================================ ======

Idle standard-cell power is 4.9% of full load and one partition 27.5%, and every SRAM enable stays
low through the idle window. The changes against bfca93f (0.04 mW at full load, 0.21 mW idle) were
not traced to their cells.

The record run of e32784b, with the top's scan chains gathered by clock gate, gave 86.14 mW of
standard cells at full load, 4.21 mW idle (4.9%) and 23.66 mW with one partition busy (27.5%), with
the SRAMs at 36.61, 15.46 and 21.29 mW, over the same windows at TT.
