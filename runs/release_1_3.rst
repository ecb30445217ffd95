Release 1.3 metal-only change
=============================

Release 1.3 adds the queue-space interrupt of revision 3 to release 1.2's routed top in metal and
vias alone (Plan, section Release 1.3). make rebuilds release 1.2's partition and top byte for byte
(``make checks-eco``: the routed top DEF's digest), and the stages of ``flow/eco`` make the change on
that database. This record covers the tries of those stages and the sign-off runs on them. Every
try below ran on the same base.

The change
----------

``flow/eco/change.toml`` states the change as three flops and fifteen gates on twelve tapped base
nets, and ``flow/eco/map.py`` maps them onto 18 spares:

============= =========================================================================== =====
Spare kind    Function                                                                    Count
============= =========================================================================== =====
``SDFHx1``    ``queue_was_full``, ``irq_status[3]``, ``irq_enable[3]``                    3
``AO22x1``    next states of the record, the bit and ``irq``; read data bit 3             4
``NOR2x1``    the event, the enable's hold and next state, the ``ID`` select              4
``AOI22x1``   the bit's hold, the enable's multiplexer                                    2
``OAI22x1``   the record's term, the bit-3 read select                                    2
``NAND2x1``   queue full or core reset                                                    1
``XOR2x1``    ``ID`` bit 0 into the read data                                             1
``INVx2``     read phase below index 16                                                   1
============= =========================================================================== =====

.. image:: meq_top_eco_1_3_block.png
   :alt: The register block's area of the changed top: cells grey, spare clusters orange, used spares red, routed nets blue

``make eco-picture`` draws the die (``meq_top_eco_1_3_die.png``) and the register block's area
(above) from the routed DEF. The flops stand in clusters 21 and 22, 50 um apart on either side of the register block, and the
gates in clusters 16, 17, 21, 22 and 27. The used list is ``build/ecopnr/used_spares.txt``, which
the hand-off's spare list and the scan and constraint checks take.

Tries of the route
------------------

An incremental route on the whole database also moves neighbours and clock trunks, so the change
routes in a scratch design that holds only its own nets, and every other wire in reach is a
blockage (``flow/eco/wires.py``).

#. A branch of a base net was first routed to the old pin nearest to the new pins. The old via on
   that pin was a blockage to it, and four violations were left at one pin, where the only free
   access point stood next to another net's wire.
#. The branch then joined the net's own wire nearest to the new pins, drawn as a port, with the
   net's other shapes within 0.5 um left out of the blockages. The router closed, but the merged
   layout held three shorts: other new nets had been routed over the net's shapes that were no
   blockage to them (the router's own check on the merged database, and extraction's "touches metal
   of another net").
#. The joint is now the wire with the net's metal on its layer that meets it, exactly as drawn,
   and the rest of the net stays a blockage, to the branch as to every other net. The scratch
   route ends with two or three violations at joints, against the net's own wires beyond the joint,
   which the scratch design shows as foreign. The merged layout is clean by the router's rules
   (``check_routed_rules`` in ``flow/eco/3_final.tcl``, which stops the stage on any violation), and
   sign-off's ``routing`` and ``lvs`` passed on it.

Tries of the function
---------------------

``signoff run --only frozen,structure,equiv,rtl`` on the mapped, unrouted database (run
``eco_mapped``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 59 s
   PASS  frozen       7 of 7 items passed, 145 s
   FAIL  equiv        4 of 6 items passed, 238 s
           fail outputs: 2 of 173 outputs differ from the synthesised netlist: ahb_hrdata[1], ahb_hrdata[3]
           fail registers: 1 of 6192 registers' next states differ from the synthesised netlist: u_regs.irq
   FAIL  rtl          4 of 6 items passed, 387 s

Two causes. The tap for ``!hresetn`` (``net6204``) equalled it on 1,024 random register states, but
it reads 21 nets and differs in states that the design never reaches, where ``equiv`` compares
every state; ``net826`` reads ``hresetn`` alone. ``flow/eco/taps.py`` now enumerates every state of
the nets that a tap reads, up to 20, and fails on a wider tap; ``net6204`` fails either way. And
the reference synthesis settled ``ahb_hrdata[1]`` at indices 30 and 31 otherwise than the base,
as release 1.1's did at bits 1 and 18 (design review Q1). ``eco/q1_base_reads.py`` found the base
reading ``weight[6] | weight[10] | weight[12]`` at 30 and ``weight[7] | weight[11] | weight[13]`` at
31 at all 32 bits, so the patch states the whole word there, not bits 0 and 3 alone. The next run
(``eco_mapped2``) passed ``equiv`` (6 of 6, 42 s) and ``rtl`` (6 of 6, 89 s).

Tries of timing on the routed change
------------------------------------

``signoff run --only`` the timing checks on the routed change:

* ``eco_timing1``, the first mapping: ``electrical`` failed with 15 pins over the slew limit at SS,
  up to 442 ps against 320 ps, on the spare flops' outputs and the tapped ``!queue_full``, and
  ``parasitics`` with 2 nets open to extraction.
* ``eco_timing2``, mapping by wire length: ``electrical`` failed with 4 pins, up to 457 ps, on the
  record's output, whose readers stood in three clusters, ``parasitics`` with 3 nets open, and
  ``clocks`` with 76.9 ps of clock slew at TT at a new flop against 60 ps.
* ``eco_timing5``, with the doubled wires dropped, the flops' nets counted three times and the chain
  in the shortest order: ``electrical``, ``parasitics`` and ``slack`` passed.
* A leaf for each cluster: the shift path out of the new flops missed hold at FF by 7.8 ps in the
  layout timer.
* One leaf with the chain's clock: see the whole runs below.

Extraction read a branch as open where the router had drawn a wire back over the joint it was
given: the doubled wires form a loop. The splice now drops what a branch draws over its own net's
wires on the same layer and line. The first mapping took the nearest free spare of each kind, loads
first, and spread one flop's readers over three clusters. ``map.py`` then moves and swaps cells
between clusters while the wiring shortens, and counts a spare flop's nets three times, since its
output is the weakest driver.

The plan put the three flops on one leaf. With the flops in two clusters 50 um apart and the leaf's
sink at one end, the branches took 130 um of wire, and the far flop's clock slew reached 76.9 ps at
TT. A leaf for each cluster took leaves 40 to 50 ps ahead of the chain's other flops, and the
shift path from the last new flop into ``u_regs.u_queue.entries[2][25]`` missed hold at FF by 7.8 ps
(launch 98.1 ps, capture 150.2 ps). ``flow/eco/leaf.tcl`` now qualifies a leaf only if its mean
clock arrival lies within 25 ps of the chain flop that the new ones follow, beside the margins of
slew and hold and no north-input sink, and each flop takes the qualified leaf with a sink nearest to
it. Of the 23 leaves with a sink within 30 um of the new flops only ``clknet_leaf_7_hclk`` qualifies (one sink, TT slew 14.8 ps,
sink hold 130.2 ps at FF, 21.6 ps early), and its branches reach both clusters in about 25 um each.
The chain's exit then held +21.2 ps at FF in the layout timer, and on the mapped database the leaf
read 34.4 ps of slew at TT on placement estimates, with its sinks' hold at 55.3 ps.

Known limits of the stages
--------------------------

* A base net that loses a pin is routed again whole. Three of them (``_24605_``, the ``irq``
  flop's old data input; ``net6220``, read data bit 3 ahead of its buffers; and ``net6972``, the
  chain's feed after ``irq_enable[0]``) had wires on M5 to M7 in the base, so those masks change
  too, although the change routes on M2 to M4 alone. Trimming the spur to the lost pin instead would
  keep them; it was not written.
* The layout tool's ``check_wiring`` counts three dead ends at joints, where a branch meets its
  net's wire by the wire's end extension and not at a vertex. Extraction (``parasitics``) and the
  trace of the GDS (``lvs``) read those nets as connected.
* The scratch route's own count of violations is not a verdict: it includes the joints' cut-outs.
  The merged layout's check is the stage's verdict.

Whole runs
----------

``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of 456099f (run ``release_1_3_first``)
rebuilt the partition and the base top byte for byte in 13 minutes, made the change and ran both
sign-offs and every own check in 79 minutes. Every check of both levels passed but the top's
``record``, which found no row of ``meq_top_eco`` in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS meq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for meq_top_eco: run once with --record, and commit it
   SIGNOFF FAIL meq_top_eco (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults

The record that the release bars compare with is written by a run of its own. ``signoff run
signoff/meq_top_eco.toml --record`` on that run's layouts (run ``record_1_3``) passed, 29 checks
with ``record`` not applicable, in 36 minutes, and its 21 figures stand in ``runs/signoff.csv``
(e281f99). A release run that also records is refused ("CI and releases compare figures with the
record; write it in a run of your own"), as one try found.

The own checks all passed in ``release_1_3_first``, among them the base's digest, the taps, the scan flush with chain
19 at 1,425 flops, the GDS layers and flat timing (SS setup +16.1 ps, FF hold +2.8 ps). Two earlier
release runs had been stopped: one because a fresh clone held no patched copy when the own checks
and the change's sign-off read it (``make signoff`` now builds ``eco-synth`` with the layouts), and
one because the clock tree's exceptions still named the flops of an earlier mapping.

The top's figures against release 1.2's sign-off, per clock from the path reports:

============================== =================== ===================
Figure                         Release 1.2         Release 1.3
============================== =================== ===================
``clk`` setup SS / TT / FF     +20.3 / +218.2 /    +20.3 / +217.8 /
                               +285.3 ps           +286.0 ps
``clk`` hold SS / TT / FF      +24.5 / +14.1 /     +24.5 / +14.1 /
                               +5.1 ps             +5.1 ps
``hclk`` setup SS / TT / FF    +255.2 / +482.1 /   +154.0 / +400.9 /
                               +598.0 ps           +534.0 ps
``hclk`` hold SS / TT / FF     +19.2 / +11.2 /     +19.4 / +9.8 /
                               +1.2 ps             +1.4 ps
shift mode, ``clk`` hold FF    +5.8 ps             +5.8 ps
power at the workload (TT)     131.99 mW           132.00 mW
port registers, SS (ps)        clk 22.4, hclk 32.4 clk 22.3, hclk 50.9
clock slew                     42.5 ps             42.6 ps
static IR drop, top            0.974%              0.974%
cells changed                  -                   0 added, removed,
                                                   moved or resized
nets rerouted                  -                   41
scan chain 19                  1,422 flops         1,425 flops
============================== =================== ===================

``clk`` moves by at most 0.7 ps in either mode at any corner. ``hclk`` setup falls by 101 ps at SS
on the path into ``irq``, whose next state now passes through the spare ``AO22`` in cluster 22, and
its hold at TT by 1.4 ps, on the north input ``ahb_hwdata[22]`` into ``u_regs.weight[7][22]``,
whose budget counts from the mean ``hclk`` arrival, which the new sinks moved by 0.4 ps. The
``hclk`` port registers spread further because the new flops, which take ``ahb_hwdata[3]``, stand
on a leaf 51 ps ahead of the mean.

``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of e281f99 (run ``release_1_3``) then
rebuilt the same layouts (the changed top's DEF byte for byte as in ``release_1_3_first``) and
passed both levels and every own check in 76 minutes:

.. code-block:: text

   SIGNOFF PASS meq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS meq_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS  gds layers: build/ecopnr/6_final.gds against build/toppnr/6_final.gds under meq_top: 13 layers differ, all metal or via
   PASS  flat timing: SS setup +16.1 ps (sign-off +20.3), SS hold +23.2 ps, FF hold +2.8 ps (sign-off +1.4)

``make handoff`` there built every view from the changed top and read them back in 4 minutes. The
spare list marks the 18 used spares and counts 437 of 455 free, and the top LEF's 679 pins are
release 1.2's in shape and order. One read-back miss is left, on the safe side, and stands in
``signoff/pending`` with its cause:

.. code-block:: text

   MISS  Liberty SS: ahb_hrdata[1] min -5.12 ps from the session
   FAIL  handoff views read back: 1 misses (tolerance 5 ps)
