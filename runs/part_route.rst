Partition clock tree, routing and first sign-off
================================================

The placed partition of ``runs/part_place.rst`` (with the RVT XOR2 and XNOR2 cells barred in
synthesis, see below) taken through the clock tree, routing and the GDS, then through the sign-off
command with both modes at SS and FF.

.. code-block:: sh

   make part-route part-gds part-views
   signoff run signoff/meq_part.toml -j 4

The first try of the clock tree stage stopped at the FF corner::

   [ERROR STA-1122] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XNOR2x2_ASAP7_75t_R A to Y: the linked
   cell has no such group, so it is passed by.

The kit's FF view of the RVT XOR2 and XNOR2 cells lacks timing groups that the SS view has, so paths
through them would go untimed at FF. Synthesis and the layout steps now leave those cells out; the
LVT and SLVT ones serve. The placement met setup by 10.6 ps after the change.

.. image:: meq_part_route.png
   :width: 60%

The routed partition of commit c60066c (``make part-picture``, drawn without the supply grid's
wires): the H memory and the sample memory on the west edge, inputs on the south edge and results on
the north edge.

Results
-------

================================ ============== ============== ===================
Figure                           Clock tree     Routed         Sign-off
================================ ============== ============== ===================
Insertion delay, skew            216-231, 15 ps
Setup, worst at SS               +21.8 ps       +27.7 ps       +37.5 ps
Hold, worst at FF                +6.6 ps        +7.5 ps        +7.3 ps
Hold buffers added               1,098          543
Utilization                      54%            54%
Router violations                               0
Wire                                            211,433 um
================================ ============== ============== ===================

The worst routed path is again a 12 by 12 significand product, now in the Gram array
(``u_gram.u_mac_b.a_q[3]`` to ``u_mul_ir.significand_q[23]``). Hold repair at FF found 376 ends
after the tree, most of them between neighbouring pipeline registers and on the chains, which the
flow times with ``scan_en`` free.

Sign-off passed placement, size, structure, grid, lvs, equiv, rtl, crossings, electrical,
parasitics, slack (36 items, both modes at SS and FF), corners, routing, macros, exceptions,
constrained, clocks, sdc and drc. The deck's markers in the rules that stock blocks break too were
not judged, and the deck ran on 36 of 176 windows. Not run or failed: the bench, coverage, mutants,
gatesim, power and ir, because the trial ran before the design file named the testbench, and
record, since no row was recorded yet. Antenna has no rules on ASAP7.

Rerun on later RTL
------------------

The same flow in continuous integration at commit 2265072 (38,930 cells after synthesis, 7,098
registers): +6.1 ps setup after placement, +27.3 ps after the tree, and +20.4 ps setup at SS with
+7.5 ps hold at FF after routing, with no router violation and 8.2% SLVT cells. Setup after
placement moves by 5 to 10 ps with each RTL change, and the tree and the repair behind it have
recovered it so far.

Whole sign-off run
------------------

A whole run of the sign-off command at commit eca8ae5, with the bench named, took 57 minutes on four
cores and wrote the figures of ``runs/signoff.csv`` (``--record``). It passed 24 checks, among them
bench, gatesim, power (29.8 mW at the workload), ir, drc, lvs, equiv, rtl, slack (+35.4 ps setup,
+6.3 ps hold) and clocks. Two failed, both for the bench: coverage reached 89.54% of the branches
against 90% (the March sequencer's unreached arms), and mutants caught 19 of 30 and 12 of 20 in
control logic. The mutants stand in tb/pending; coverage does not yet.

The same run at commit f1187c9, with the partition rebuilt from that commit's files, took 28
minutes on four cores and ended ``SIGNOFF PASS meq_part: 28 passed``. Its figures equal the recorded
ones (check ``record``): +35.4 ps setup at SS, +6.3 ps hold, 0.59% drop, 54.6% utilization, 29.8 mW.
The bench now reaches 100% of lines and branches, and the mutants check caught 26 of 30 and 16 of 20
in control logic. Not applicable: antenna (no rules on ASAP7), levels (no hardened block inside),
frozen, rebuilt, goals and faults (none configured)::

   SIGNOFF PASS meq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

After the layout stages took the router's own commands through the tool hooks (commit c9b0c32),
the partition was rebuilt and run whole once more. It passed again with the same figures, and
that run is the one the top's check ``levels`` read.

IR drop margin
--------------

The partition read 0.59% of drop on VDD against its 0.6% share, which every copy inherits, so we
read the drop map of that sign-off run (``ir/VDD.voltage.csv``, binned by 5 um). The drop was not
spread over the block. It sat in a few rows beside the two SRAMs::

   4.13 mV  clkbuf_4_0_0_clk       (35.88, 42.39)   east of the H memory
   3.58 mV  u_smem.u_ram           ( 9.44, 60.86)   sample memory's own pin
   3.19 mV  hold3702 and 12 others (19.1 to 21.0, 65.07)   east of the sample memory

The M5 straps ran every 5.4 um. The strap nearest each SRAM's east edge fell in the SRAM's 1 um
halo, where no row starts, so the M1 and M2 rails of the rows beside the SRAMs were fed from one
end only, 4.6 um (H memory) and 4.9 um (sample memory) from their first cell. A clock buffer at the
end of such a stub drew its current through 0.018 um rails. The SRAMs' own M4 bars met a strap
every 5.4 um too.

The fix was the strap pitch on M5, 2.7 um instead of 5.4 (commit bfca93f). No rail then runs more
than 1.9 um from a strap, and each SRAM bar meets twice as many. M5 gives up 9% of its tracks to
the grid instead of 4.4%, and routing stayed clean.

============================== ============== ==============
Figure                         5.4 um pitch   2.7 um pitch
============================== ============== ==============
Drop VDD (limit 0.6%)          0.591%         0.316%
Drop VSS                       0.521%         0.311%
Worst VDD cell                 4.13 mV        2.21 mV (sample memory pin)
Setup, routed (flow's timer)   +28.9 ps       +29.0 ps
Hold, routed (flow's timer)    +6.3 ps        +7.0 ps
Utilization                    54.6%          54.6%
============================== ============== ==============

The 2.7 um figures are from ``signoff run signoff/meq_part.toml --only ir`` on the rebuilt layout,
which met the 0.54% aim (10% margin) at the first try. The top was then rebuilt on the new views.
