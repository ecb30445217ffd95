ECO of release 1.1
==================

Release 1.1 adds interrupt coalescing to the register block as a functional ECO on the routed top of
release 1.0 (Plan, section Release 1.1). ``make eco-route`` runs ``flow/eco/1_eco.tcl`` on
``build/toppnr/5_2_route.odb`` with the change that ``flow/eco/cones.py`` derives from the reference,
the patched RTL synthesised by the committed script. A layout of the ECO takes about a minute, most
of it in the detailed route of the changed nets, so each try below was judged at the layout timer
and by a partial sign-off run before the next.

Base
----

``make`` rebuilt the frozen top from ``rtl/`` and the layout scripts as they stand. Its routed DEF
has the sha256 that sign-off recorded among the inputs of the record run of e32784b,
a1333372c4c414c9248a98708d284d32d9995ee4ba63e6dada9a4b842ca5d60f, which the own check ``eco base``
compares in every ``make signoff``. The GDS is not compared, since its stream holds the time at which
it was written.

Tries
-----

First layout (313 cells added, 19 removed, 464 nets rerouted). Setup and hold at the layout timer
were those of the base (+40.1 and +8.0 ps). Two things were wrong in it:

* The new flops hung their scan enable on their neighbour's net, a BUFx3 with 17 loads before.
  With 30 more, the layout timer's worst edge moved from 166 ps (``rebuffer2758/A``, as in the
  base) to 304 ps at ``u_regs.coalesce_timer[2]$_SDFF_PP0_/SE``. The new flops now take their
  enable from a copy of that buffer on the same input net, and the worst edge is the base's again.
* The new registers were created under their bare names, with brackets, where the base's names keep
  them escaped. The netlist writers read a bare bracket as a bus bit, and sign-off failed::

     fail FF: 63 of 36155 loaded nets have no or partial parasitics (unrouted or open?): _04131_, eco__05177_, [...]
     error run: the parasitics do not fit the layout (net u_regs.coalesce_timeout\[2\]$_SDFFE_PP0P_ not found)

  New instances are now created with escaped brackets, and new nets have none.

The second layout passed parasitics, power, IR drop, frozen and slack, but ``equiv`` failed::

   fail outputs: 2 of 173 outputs differ from the synthesised netlist: ahb_hrdata[1], ahb_hrdata[18]

``rtl`` passed on the same netlist. A simulation of both cones from random register values showed
the difference only with ``read_phase`` set and ``data_index`` at 30 or 31, where the RTL reads
``weight[14]`` and ``weight[15]``, beyond the fourteen weights. No legal access reaches those
indices (they answer ERROR and never start a read phase), so the values there are free, and the
reference's synthesis settled these two bits otherwise than the base's. With the new field ORed in
ahead of the base's cone, these two outputs could not equal the reference. Bits 1 and 18 now take
the reference's cone ahead of their output buffer, as the endpoint rule does for registers, and the
other 14 changed bits keep the OR. The third layout (362 cells added, 43 removed, 599 nets
rerouted) passed ``equiv``, ``rtl``, ``frozen``, ``slack``, ``clocks``, ``routing``,
``electrical``, ``drc``, ``lvs``, ``grid`` and ``macros`` in partial runs, and went to the record
run.

Record run, dc43fe8
-------------------

``make signoff SIGNOFF_ARGS=--record`` rebuilt the ECO (the layouts came back unchanged), ran the
partition's sign-off beside the own checks, then the ECO'd top's, then flat timing. It took
56 minutes and exited 0::

   SIGNOFF PASS meq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS meq_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  floorplan: 18 items of build/part/3_place.def and 32 of build/ecopnr/1_edit.def
   PASS  scan flush build/ecopnr/2_route.v with build/part/5_route.v: 20 chains of [...] 1583 1584 1584 1422 flops, 0 wrong of 11391 bits
   PASS  reset top build/ecopnr/2_route.v with build/part/5_route.v: every control output known in all 49 cycles after reset
   PASS  layout: [...] top utilization 73.6%, [...] top hclk insertion 165 to 198 ps, skew 33 ps, SLVT 8.3% of 207047 cells (limit 28%)
   PASS  power [...]: standard cells at full load 86.17 mW (SRAMs 36.61 mW beside), idle 4.23 mW = 4.9% (limit 18%), one partition 23.69 mW = 27.5% (limit 40%)
   PASS  eco base: 1 file of the frozen top equals the signed-off layout's (build/toppnr/5_2_route.def)
   PASS  eco placement: all 362 new cells of build/ecopnr/2_route.def are in group north_strip, inside region north_strip
   PASS  flat timing: SS setup +29.0 ps [...], FF hold +7.0 ps [...]

The BIST lines (clean and six faults) passed as before. From the ECO'd top's report::

   pass frozen: placement: frozen.except allows 43 changes; clock_tree: frozen.except allows 31 changes
   figures: cells_added=362 cells_removed=43 cells_resized=0 cells_moved=0 nets_rerouted=1743
   port_skew/func/SS/hclk: 0.014471 ns (at most 0.1), u_regs.u_queue.entries[1][1]$_DFFE_PP_/CLK at 0.1702, mean 0.1846

The new flops' leaf sits within the port-register window: the worst ``hclk`` port register at SS is
an old one, 14.5 ps from the mean. ``make handoff`` then built the views from the ECO'd top and read
them back with 0 misses; its LEF abstract equals release 1.0's byte for byte.

Before and after
----------------

"Before" is release 1.0's top (record run of e32784b, run ``top_signoff_9``), "after" the ECO'd
top (run ``eco_signoff_1``).

============================================= ========================== ==========================
Figure                                        Release 1.0 top            Release 1.1 top
============================================= ========================== ==========================
Cells added, removed (target)                 \-                         362 (380), 43 (311)
Nets rerouted (sign-off's count)              \-                         1,743
Placed cells                                  32,848                     33,167
Setup SS, TT, FF (ps)                         +45.1, +214.5, +286.9      +45.1, +216.6, +287.6
Hold SS, TT, FF (ps)                          +22.8, +13.3, +7.9         +22.8, +13.3, +7.9
Clock slew at TT (ps), port registers (ps)    50.2, 33.2                 50.2, 33.2
IR drop VDD, VSS                              1.236%, 1.248%             1.236%, 1.248%
Power at the workload (mW)                    171.99                     172.02
Largest Liberty gap at ``ahb_hrdata`` (ps)    4.37 (bit 12, hold, SS)    4.42 (bit 7, hold, SS)
Flat timing: SS setup, FF hold (ps)           +29.0, +7.0                +29.0, +7.0
============================================= ========================== ==========================

Sign-off counts 1,743 nets rerouted against the ECO's own 599 whose pins changed, since the router
also moves the wires of neighbouring nets. The ECO's 599 are also what the incremental global route
took up.

Not done: the ECO's repair found nothing to mend on the routed wires (0 cells added), so the
repair's hold on start cells and untouched nets was not put to a test. Gate-level simulation of the bench
ran in sign-off (``gatesim``) on the ECO'd netlist.

Release run, ca5eac4
--------------------

In a fresh clone of ca5eac4 with an empty ``build/``, ``make signoff SIGNOFF_ARGS=--release`` took
54 minutes and ``make handoff`` two more, and both exited 0. The layouts took 6 minutes, since the
tools keep results by the content of their inputs. The base's routed DEF and the ECO's routed DEF
came out byte for byte as in the record run::

   SIGNOFF PASS meq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS meq_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS  eco base: 1 file of the frozen top equals the signed-off layout's (build/toppnr/5_2_route.def)
   PASS  eco placement: all 362 new cells of build/ecopnr/2_route.def are in group north_strip, inside region north_strip
   Liberty SS: 1288 port sides, largest gap -4.42 ps (ahb_hrdata[7] min); 1 over 2 ps
   PASS  handoff views read back: 0 misses (tolerance 5 ps)

Every other own check passed with the record run's figures. The clone's top LEF equals release
1.0's. ``lock`` is not applicable in a clone outside the project's folder. The commit is tagged
``v1.1``.
