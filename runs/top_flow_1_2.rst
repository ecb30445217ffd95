Top flow of release 1.2
=======================

Release 1.2 takes the top's hold repair out of the layout and into the design of its paths. Each
west input gets one delay cell, the spine's staging gate stays on its launch gate's branch, and
hold repair sees wires as extraction will price them. The output ports' last buffers stand at their
pins, as the inputs' first buffers already did, and each SRAM's new clock gate is hung on the
register tree one buffer earlier than the SRAM was. Every run below is a build of the top from its
netlist to the routed database with the partition views of the head (7b0a055), judged by ``make
top-hold-report`` and ``make top-hold-report-routed`` and by a partial sign-off run.

.. code-block:: sh

   make top-groute top-hold-report
   make top-route top-gds top-hold-report-routed
   signoff run signoff/meq_top.toml -j 4 --only timing,electrical,placement --out build/signoff/RUN

West inputs
-----------

A west input's minimum delay is 0 ns from the mean clock arrival (10 ps earlier in the stages, for
flat timing). Its register sits at the mean, but the input delay's reference pin and the register's
clock pin share no clock path, so the 5% derates on about 240 ps of latency at FF count in full.
A typical path at the tree stage needed 66 ps between the port and the register's D pin for the
5 ps margin, and the pin's buffer gives 8 ps. Repair filled the rest with three or four hold
buffers an input.

The tree stage now puts one delay cell behind each west input's pin buffer, beside it, and sizes it
down from HB4 to the smallest cell that leaves the margin and 5 ps more. The slowest of them, HB4
at 40 ps (FF), does not cover the 58 ps that most inputs need, so 234 of 317 inputs keep HB4 and
one hold buffer besides. The cells are kept from repair, and the repair takes them for no other
path.

Staging gate
------------

In release 1.1 the staging gate hung on a leaf of another first-level branch than its launch gates
and took 272 hold buffers. In this layout its clock already passes the launch gate's leaf input net
(``clknet_4_0__f_clk``) one level deeper, and its class held 0 buffers at the head. The tree stage
now checks that and would otherwise feed the gate from that net through one or two twins of the
launch leaf, keeping the feed with the least sum of hold shortfalls. A twin tried unconditionally
on an earlier build clocked the staging registers 16 ps early (FF) and moved 197 buffers to the
stage registers that they launch to, so the check decides on the sum, not on the branch alone.

Estimates and hold repair
-------------------------

From the tree on, repair prices wires with the extraction rules, and hold repair aims at the margin
alone, without padding ends that already meet it. Repair on the extracted wires after the detailed
route keeps the same 5 ps margin. Without that last step the first routed top met hold by 2.7 ps in
the layout timer and missed it by 1.2 ps in sign-off (``tf_trial``), on a scan end whose capture
clock comes 58 ps after its launch::

   fail hold/func/FF: -0.001202 ns (at least 0), u_regs.cfg_weight0[90]$_SDFFE_PP0P_/QN to
        u_regs.u_queue.u_sync_write.first_stage[3]$_DFF_P_/SI; 1 of 14570 endpoints miss

A try that kept the platform's estimates for setup repair and used the extraction rules for hold
repair alone, with a hold margin of 8 ps, failed global route: its limit pass put a buffer behind 34 delay cells and 31 register
inputs in the first round and did not converge in three. The committed flow keeps the extraction
rules for every repair from the tree on.

Output buffers at their pins
----------------------------

Placement already moved each input's first buffer to its pin and kept it from repair. Each output's
last buffer now does the same, so that a port sees one buffer and a short stub, and the SoC's
Liberty view of the top no longer depends on where placement put the buffer. The hand-off's
read-back stood at 4.42 ps against its 5 ps limit on an output in release 1.1. Placement reports
472 input and 193 output buffers at their pins. The hand-off views were not built again in this
round, so the new Liberty gap is not known yet.

SRAM clock gates
----------------

From f2435c3 each SRAM wrapper clocks its macro through a gate of its own, ``u_clock_gate``, open in
access cycles. The tree stage used to take the SRAMs' clock pins off the clock before the tree and
hang each on a twin of the nearest ungated leaf buffer after it. It now does that with the gates'
clock pins. Each gate is placed at its SRAM's clock pin with a twin of that leaf behind it, since
the gate (ICGx1) alone took 150 ps to the macro's pin. The gate is then fed from the leaf's input
net, or from one or two buffers further up, whichever brings the SRAM's clock pin nearest the
leaf's own arrival, which is release 1.1's:

====================================== ========== ========== ========== ======
SRAM                                   1 up (ps)  2 up (ps)  3 up (ps)  kept
====================================== ========== ========== ========== ======
``u_est_mem.g_sram[0]``                +39.6      +8.6       -20.2      2 up
``u_est_mem.g_sram[1]``                +54.5      +23.5      -11.2      3 up
``u_est_mem.g_sram[2]``                +59.6      +26.2      -13.7      3 up
``u_est_mem.g_sram[3]``                +36.2      +4.3       -20.8      2 up
``u_noise_mem``                        +56.2      +25.0      -11.5      3 up
====================================== ========== ========== ========== ======

The figures are the clock pin's late arrival at SS less the leaf's, on placement estimates, from
the stage's log. No SRAM data pin needed a hold buffer in the routed layout, against 37 at the
head. The partitions' eight SRAMs have gates too, and the partition's tree stage does not yet place
them this way. The top was built with the head's partition views, so its partitions are those of
release 1.1's RTL.

Figures
-------

Each column is one build from the netlist through the routed database, hold buffers counted on the
routed database. Setup is at SS and hold at FF. Sign-off is the partial run named in the last row.

=================================== ============= ============= =============
Figure                              head 7b0a055  e4d7d16       525f641
=================================== ============= ============= =============
Hold buffers, routed                1,889         289           430
West input delay cells              0             317           336
Setup, global routes                +37.8 ps      +29.9 ps      +57.4 ps
Hold, global routes                 +7.8 ps       +3.7 ps       +4.2 ps
Setup, routed (layout timer)        +40.0 ps      +32.1 ps      +77.4 ps
Hold, routed (layout timer)         +7.7 ps       +5.1 ps       +5.0 ps
Setup, sign-off                     not run       +41.0 ps      +83.7 ps
Hold, sign-off                      not run       +3.8 ps       +5.1 ps
Clock slew at TT, sign-off          not run       76.8 ps       47.6 ps
Cell area, sign-off                 not run       4,784.0 um2   4,869.3 um2
Sign-off run                        \-            ``tf_trial2`` ``tf_final``
=================================== ============= ============= =============

``tf_final`` passed all nine checks that it ran (placement, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions)::

   figures: cell_area_um2=4869.3 period_ns=1.0172 setup_slack_ns=0.083737 hold_slack_ns=0.005094
   SIGNOFF PARTIAL meq_top (not signed off): 9 passed

``tf_trial2`` failed clocks on one hclk leaf, whose 38 registers in the register block saw 76.8 ps
at TT against 60 ps. The head's routed layout has the same leaf at 77.6 ps in the layout timer, so
this came with the tree, not with these changes, and the tree of 525f641 met the limit by chance of
its placement. Nothing in the flow holds the clock slew yet.

Clock power
-----------

Power from ``make checks-power`` (standard cells at TT on the workload, the partitions by the head's
routed netlists, clock network by the timer's group):

=================================== ============= ============= =============
Figure                              head 7b0a055  67213bf       525f641
=================================== ============= ============= =============
Clock network, all levels           13.41 mW      13.44 mW      13.14 mW
Standard cells at full load         86.19 mW      86.18 mW      86.15 mW
Top SRAMs at full load              14.02 mW      14.02 mW      2.59 mW
=================================== ============= ============= =============

The hold changes did not move the clock power. The 0.27 mW that 525f641 saves lies in the SRAMs'
clock buffers, which now toggle only in access cycles behind their gates. The SRAM figures rest on
the kit's views, which charge every clock edge.

Clock gates among their registers (not kept)
--------------------------------------------

Lever 3 asks for gates placed among their flops. A try on 525f641 moved every gate that
timing-driven placement had left more than 10 um from the centre of its registers there, before
legalization (all 32 of the top's gates and SRAM gates qualified). Routed, it met setup by
+78.5 ps and hold by +6.2 ps in the layout timer and needed only 67 hold buffers, but the clock
network drew more, not less:

=================================== ============= =============
Figure                              525f641       gates moved
=================================== ============= =============
Hold buffers, routed                430           67
Clock network, all levels           13.14 mW      13.35 mW
Combinational, all levels           35.14 mW      35.18 mW
Clock buffers of the top            338           372
=================================== ============= =============

The gated branches grew from 186 to 217 buffers, since the tree builder now reached each gate at
the centre of its registers and balanced a longer way behind it. The try was not kept, and why the
hold buffers fell so far with it was not found out. It had no sign-off run.

Open
----

* Lever 3 gained nothing of its own. The only clock power saved (0.27 mW) comes with the SRAM
  gates. Leaves behind the gates and buffer levels that skew doesn't need were not tried: the
  tree's insertion delay of about 400 ps is set by the partitions' views, and most of its levels
  serve that balance.
* The west inputs keep one hold buffer beside 234 to 254 of their delay cells, because the
  slowest delay cell is 18 ps short (West inputs, above).
* The top was built with the head's partition views. The partition's own SRAM gates need the same
  handling in its tree stage, which is not done yet.
* Not run: flat timing (``make checks-flat-timing``), the hand-off's Liberty read-back for the
  output buffers, and sign-off beyond timing, electrical and placement.
* Nothing holds the clock slew at the registers. One hclk leaf broke the 60 ps limit at TT in
  ``tf_trial2`` and in the head's layout, and met it in ``tf_final`` only because its placement
  differed.
