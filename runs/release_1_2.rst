Release 1.2 whole runs
======================

Release 1.2 builds both levels from ``rtl/`` with release 1.1's function, the register-bank and SRAM
clock gates, the partition's chains gathered by clock gate, spare cells, the top's hold by design
and threshold recovery after routing. The levers have their own records (Power recovery, Partition
gating, Top gating, Spare cells, Top flow of release 1.2, Threshold recovery). This record covers
the whole ``make signoff`` runs that put them together, and what each run changed.

First whole run (2ace7dc)
-------------------------

The first tree with every lever but the last top gates and the final top flow. The partition's
sign-off passed every check but ``record``, whose figures had moved by design: power 29.85 to
23.44 mW, cell area 6,380.9 to 6,126.6 um2, 40,060 to 36,541 cells after synthesis. The own checks
passed, with the standard cells at full load at 73.92 mW against the 77.5 mW target. The top's run
was stopped in its DRC check to free the cores for the next tree, after every other check but
``goals`` and ``record`` had passed.

Before that run the partition's routed setup had fallen to +13.8 ps in the layout timer. The repair
on global routes had met its margin of 10 ps and then given slack away in its finish, resizing
1,793 cells (1,492 of them to a higher threshold), 28.7 to 13.1 ps. The partition's repair margin
is now 22 ps, so that the slack reaches the recovery stage, whose stop of 24 ps keeps flat timing
at +15 ps.

Record run at e5e2556
---------------------

``make signoff SIGNOFF_ARGS=--record`` with the last top gates and the final top flow:

.. code-block:: text

   SIGNOFF PASS meq_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL meq_top (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
           fail setup_slack_ns: 0.004796 (at least 0.015)
   PASS  flat timing: SS setup +13.9 ps (TNS 0.0, flop to flop +309.3, sign-off +7.5), SS hold +21.6 ps

The top's power was 132.93 mW against the goal of 155.0 mW, and its cell area 4,844.8 um2. Its
worst setup paths at SS ran from the scan inputs through chains of repair buffers into the
partitions' scan inputs, where the recovery stage had read 20.1 ps against its stop of 20 ps, and
sign-off 4.8 ps. The gap of 15.3 ps lies in the port paths, which the recovery times with the
flow's constraints. The top's stop is now 31 ps, the guard of 15 ps plus that gap.

The same run showed that the pins had moved. The pin placer follows the netlist, and against the
routed DEFs of release 1.1 (rebuilt from tag ``v1.1``) 410 of the partition's 419 pins and 657 of
the top's 679 stood elsewhere, already in the baseline of 7b0a055 for the top. Release 1.2 keeps
release 1.1's pins, so both floorplans now place every pin from a file that
``flow/common/frozen_pins.py`` generated from those DEFs. The rebuilt partition's pins equal
release 1.1's. At the top, 230 M6 pins on the east and west edges come out 70 nm long where
release 1.1 drew them 69 nm, with the outer edge, layer and height unchanged, because the layout
tool draws a pin symmetric about its centre.

Record run at dc58eeb
---------------------

The partition is the same layout as at eb0f508, byte for byte, so its record stands from that run.
The top's recovery stage now keeps the thresholds of every cell on a path through a port (7,216
cells) and ends by repairing hold on the parasitics that flat timing reads, which put 2 hold
buffers on the north inputs into the gated weight registers. With the hold repair alone, a slack
run read hold +1.2 ps but setup +11.9 ps at SS, again on a scan input's buffer chain into a
partition, so the layout timer's gap on those wires is about 19 ps whatever the stop. With the port
paths kept as well, the slack run read setup +20.3 ps and hold +1.2 ps. The record run was the top's sign-off with ``--record`` beside
every own check, then flat timing:

.. code-block:: text

   SIGNOFF PASS meq_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS meq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  flat timing: SS setup +16.1 ps (sign-off +20.3), SS hold +23.2 ps, FF hold +2.7 ps (sign-off +1.2)

``lock`` is not applicable in a worktree outside the project's folder; ``signoff lock`` passes in
the project's folder at this commit.

========================================= ===================== =====================
Figure                                    Release 1.1 (dc43fe8) Release 1.2 (dc58eeb)
========================================= ===================== =====================
Top ``power_mw`` at the workload (TT)     172.02 mW             131.99 mW
Partition ``power_mw``                    29.85 mW              23.29 mW
Standard cells at full load, own check    86.17 mW              72.97 mW
SRAMs at full load, own check             36.6 mW               9.27 mW
Top setup at SS, sign-off                 +45.1 ps              +20.3 ps
Partition setup at SS, sign-off           +36.2 ps              +28.2 ps
Flat setup at SS                          +29.0 ps              +16.1 ps
Top hold at FF, sign-off                  +7.9 ps               +1.2 ps
Partition hold at FF, sign-off            +6.5 ps               +8.1 ps
Top cell area                             5,092.84 um2          4,694.1 um2
Partition cell area                       6,380.89 um2          6,084.2 um2
Top hold buffers after routing            2,338 (global route)  324, and 352 delay cells
Top cells after synthesis                 24,177                22,294
Partition cells after synthesis           40,060                36,541
========================================= ===================== =====================

Release run at 55fc401
----------------------

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of 55fc401 rebuilt both levels from
``rtl/`` in 15 minutes and ended after 98 minutes with the release bars held at both levels and
every own check passing (run ``release_1_2``). Both levels' routed DEFs, the partition's LEF and
its timing views are those of the record run, byte for byte, so every figure above stands:

.. code-block:: text

   SIGNOFF PASS meq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS meq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  flat timing: SS setup +16.1 ps (sign-off +20.3), SS hold +23.2 ps, FF hold +2.7 ps (sign-off +1.2)

``record`` passed at both levels against ``runs/signoff.csv``. ``lock`` is not applicable in a
clone outside the project's folder, and ``signoff lock`` passes in the project's folder at this
commit. ``make handoff`` in the same clone then built every view in 4 minutes and read them back
with the two misses of the record run, on the safe side:

.. code-block:: text

   MISS  Liberty SS: ahb_hrdata[0] min -5.14 ps from the session
   MISS  Liberty SS: ahb_hrdata[1] min -5.11 ps from the session
   FAIL  handoff views read back: 2 misses (tolerance 5 ps)

The model's early clock-to-output arcs of the paths from ``u_regs.data_index[4]`` and
``u_regs.read_phase`` stand 5.7 to 6.8 ps before the netlist's own arrival, which sign-off confirms
at ``ahb_hrdata[0]`` (hold slack 274.61 ps in sign-off, 274.66 ps in the netlist, 269.52 ps from the
model). Written with each gate's inputs timed one at a time instead of switching together, the
model matched the netlist there but missed it by up to 19.75 ps elsewhere (39 misses), so the
hand-off keeps the model writer's default. With the last gate of ``ahb_hrdata[0]`` left with one
live input, the offset stayed on the paths from those two registers (6.5 to 6.8 ps) and was absent on
the path from ``u_regs.bist_status_done``. It belongs to each register alone: with either one's
clock-to-output arc disabled, the other's paths kept 5.7 ps, and with both disabled the next path
(from ``u_regs.weight[12][0]``) read 0.8 ps. Neither output net has two pins on one gate, and
neither coupling capacitance (read without it, the gap stayed 6.2 ps) nor the input ports' delays
move it. Each of the two registers reaches the last gate of ``ahb_hrdata[0]`` (``OAI22x1``) by two
branches, on its inputs A2 and B2 (one through an inverter), while ``u_regs.bist_status_done``
reaches it by A1 alone and shows no gap. The writer likely times that reconvergence as switching
together where the netlist's timing does not. The next section proves it. The item stays in
``signoff/pending``.

Read-back gap: cause proved, third attempt
------------------------------------------

``make handoff-probe`` (commit f4c57be, run ``handoff_probe``) read the hand-off of the release run
(55fc401) at SS. It writes the model and times the netlist under the model's first table entries
(40 ps clock slew, no load, no derate), on the routed netlist and with one branch of
``u_regs.data_index[4]`` opened at the last gate of ``ahb_hrdata[0]``. That register is the select of
the read data multiplexer: its complement reaches the ``OAI22x1`` ``_24703_`` on A2 (through
``_24686_`` and ``_24687_``) and its true value on B2 (through ``_24702_``). An opened pin is moved
to a net with no driver, so the gate and its tables stay. Early clock-to-output times, model against
netlist (ps):

.. code-block:: text

   routed:            ahb_hrdata[0] fall 506.23 against 511.89 (-5.66), rise 524.02 against 535.10 (-11.08)
                      ahb_hrdata[1] fall -5.62, rise -11.20; ahb_hrdata[19] fall -5.49, rise -9.77
   complement_opened: all six equal to 0.01 ps (ahb_hrdata[0] fall 511.89 against 511.89)
   true_opened:       ahb_hrdata[0] and [1] equal to 0.01 ps; ahb_hrdata[19] fall -5.49, rise -9.81

So the gap arises where one register reaches one gate in both polarities. The layout tool's model
writer times such inputs as switching together, as it marks a signal and its complement as one
(its ``same_signal`` attribute on ``scan_out[18]`` reads ``!east_data[84]``). The netlist's timing
and sign-off time each input on its own. ``ahb_hrdata[19]`` has its own such gate, which the true
branch's cut does not reach. The earlier tests that disabled timing arcs left the offset in
place because a disabled arc leaves the structure, which the writer's grouping follows. The rising
gaps are larger, but the falling edge gives the earliest arrival at each of these outputs, so the
read-back sees only the falling edge's gap. The kit has no multiplexer cell, so every select built from gates meets its
complement in one gate. Nothing in the layout flow can remove that meeting, short of a register
that holds the select's complement, which would change the RTL after its freeze for a model's
sake.

The third attempt put OpenROAD's own model writer in place of the Liberty stage, with the same
netlist, parasitics, partition view and SDC, and read its model back as the hand-off's is read.
That writer gives one table per arc and no early times, and its input pins carry no
``max_transition``. It misses far more widely:

.. code-block:: text

   hand-off model max: 644 port sides, 0 over 5 ps, largest gap -1.36 ps (ahb_hrdata[27])
   hand-off model min: 644 port sides, 2 over 5 ps, largest gap -5.14 ps (ahb_hrdata[0])
   OpenROAD's writer max: 644 port sides, 506 over 5 ps, largest gap +37.57 ps (west_est_valid)
   OpenROAD's writer min: 644 port sides, 644 over 5 ps, largest gap +309.34 ps (ahb_hrdata[19])

Three different attempts have now missed: the outputs' last buffers held at their pins (5.14 ps),
the model written with each gate's inputs timed one at a time (39 misses, up to 19.75 ps), and
OpenROAD's own writer (above). The hand-off keeps the layout tool's model at its default, whose
best figure is 5.14 ps, on the safe side. The miss stays in ``signoff/pending`` with its cause.

The probe's figures come from ``flow/handoff/probe.py``, which ends with an error on anything it
cannot read. It was seen to do so on two bad inputs: OpenROAD's model, whose outputs have no early
group, and an arrival file with an unread line.
