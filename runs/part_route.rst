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
