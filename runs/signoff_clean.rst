Sign-off from a clean checkout
==============================

``make signoff`` rebuilds every level from a fresh clone with an empty ``build/``: the partition to
GDS, its timing views and picture, the top to GDS and picture, then the sign-off command on both
levels and the project's own checks (floorplan and scan targets, scan flush of both levels, reset
from unknown on RTL and netlists, layout figures, power ratios, March BIST on the routed netlists,
flat timing). It ends with each level's verdict line and each own check's line, and fails on
anything short of ``SIGNOFF PASS``. The layout tools keep results by the content of their inputs,
so stages whose inputs did not change come back within minutes.

First run, 3fcd9a2
------------------

The clone of 3fcd9a2 rebuilt the layouts of c463430 (4 minutes) and then ran both sign-off runs at
once, beside the own checks. It took 84 minutes::

   SIGNOFF PASS meq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL meq_top (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  floorplan: 18 items of build/part/3_place.def and 32 of build/toppnr/4_cts.def
   PASS  scan flush build/part/5_route.v: 4 chains of 1823 1824 1823 1824 flops, 0 wrong of 2054 bits
   PASS  scan flush build/toppnr/5_2_route.v with build/part/5_route.v: 20 chains [...] 0 wrong of 11421 bits
   PASS  reset part RTL / part netlist / top RTL / top netlists (four lines)
   PASS  layout: part utilization 54.6%, [...] top utilization 73.5%, [...] SLVT 8.3% of 208386 cells (limit 28%)
   PASS  power [...]: standard cells at full load 86.48 mW (SRAMs 36.61 mW beside), idle 4.40 mW = 5.1% (limit 18%) [...]
   PASS  flat timing: SS setup +28.9 ps [...], SS hold +17.2 ps [...]

Both top failures came from running the two levels at once. The top's check ``levels`` wants a
passing whole run of the partition on the same GDS, and there was none yet::

   levels  meq_part: no run of its own has judged this GDS

and the top takes each partition's power from that run, so its power came out without the four
partitions and missed the recorded figure::

   record  power_mw: 53.015, recorded as 172.31 (within 3.45)

Fix (3a62fd5): the top's run starts once the partition's has ended. The partition's run goes beside
the own checks at eight jobs, the top's alone at twelve. ``lock`` is not applicable in a clone
outside the project's own folder, as in CI. The March BIST check joined the list after this run.

Second run, f56963c
-------------------

The clone of f56963c holds the partition grid of bfca93f, so the partition and then the top were
laid out anew (5 minutes with the stages' kept results), and both sign-off runs wrote their figures
(``--record``). This run still started both levels at once, so its top run was stopped and started
again by hand once the partition's had passed, as ``make signoff`` does since 3a62fd5. Flat timing
was run again after it, since it reads the top's report. The partition's run took 39 minutes beside
the own checks, the top's 31 minutes alone at twelve jobs::

   SIGNOFF PASS meq_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS meq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  floorplan: 18 items of build/part/3_place.def and 32 of build/toppnr/4_cts.def
   PASS  scan flush [...] 0 wrong of 2054 bits (partition), 0 wrong of 11421 bits (top, 20 chains)
   PASS  reset part RTL / part netlist / top RTL / top netlists (four lines)
   PASS  layout: part utilization 54.6%, [...] top utilization 73.7%, [...] SLVT 8.2% of 209441 cells (limit 28%)
   PASS  power [...]: standard cells at full load 86.57 mW (SRAMs 36.61 mW beside), idle 4.44 mW = 5.1% (limit 18%), one partition 23.93 mW = 27.6% (limit 40%)
   PASS  power figures at corner TT: standard cells 86.57, 4.44, 23.93 mW and SRAMs 36.61, 15.46, 21.30 mW [...]
   PASS  bist clean and six fault runs (seven lines)
   PASS  flat timing: SS setup +29.0 ps [...], SS hold +21.7 ps [...], FF setup +285.8 ps [...], FF hold +6.5 ps [...]

``record`` is not applicable in a run that writes the figures. The figures of both runs:

============================== ======================= =======================
Figure                         Partition               Top
============================== ======================= =======================
Setup, func, SS / TT / FF (ps) +36.2 / +308.6 / +447.9 +64.2 / +238.7 / +296.1
Hold, func, SS / TT / FF (ps)  +21.6 / +12.7 / +6.5    +21.7 / +13.3 / +7.0
Setup, shift, SS (ps)          +4,730.2                +95.2
IR drop VDD / VSS              0.316 / 0.311%          1.236 / 1.248%
Power at the workload (TT)     29.85 mW                172.4 mW
Utilization                    54.6%                   73.7%
Port registers from the mean   9.8 ps                  26.4 ps (limit 50.9)
Clock slew at registers (TT)   (not a figure)          56.8 ps (limit 60)
Lines / branches covered       100 / 100%              100 / 99.83%
Mutants, all / control         28 of 30 / 16 of 20     26 of 30 / 17 of 20
============================== ======================= =======================

Against the layouts of c463430, the top lost 67 ps of shift setup (+162.2 to +95.2 ps) and 1.3 ps
of hold at FF, and its clock slew rose from 45 to 56.8 ps. All three still pass.

Release run, 814b872
--------------------

The clone of 814b872, the commit tagged v1.0, ran ``make signoff SIGNOFF_ARGS=--release`` and then
``make handoff``. The layouts came back in 5 minutes, and with the partition's run beside the own
checks and the top's after it the command took 55 minutes in all and exited 0::

   signoff: commit 814b872
   SIGNOFF PASS meq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS meq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  floorplan: 18 items of build/part/3_place.def and 32 of build/toppnr/4_cts.def
   PASS  scan flush [...] 0 wrong of 2054 bits (partition), 0 wrong of 11421 bits (top, 20 chains)
   PASS  reset part RTL / part netlist / top RTL / top netlists (four lines)
   PASS  layout: part utilization 54.6%, [...] top utilization 73.7%, [...] SLVT 8.2% of 209441 cells (limit 28%)
   PASS  power [...]: standard cells at full load 86.57 mW (SRAMs 36.61 mW beside), idle 4.44 mW = 5.1% (limit 18%), one partition 23.93 mW = 27.6% (limit 40%)
   PASS  power figures at corner TT [...]
   PASS  bist clean and six fault runs (seven lines)
   PASS  flat timing: SS setup +29.0 ps [...], SS hold +21.7 ps [...], FF setup +285.8 ps [...], FF hold +6.5 ps [...]

Under the release bars both levels passed ``record`` against the figures of the second run, and
the top passed ``levels`` on the partition's run. The figures equal those of the second run.
``make handoff`` built all 27 views in 2.5 minutes and its read-back ended::

   FAIL  handoff views read back: 5 misses (tolerance 5 ps)

Every worst slack of both levels agreed with sign-off within 0.9 ps. The five misses are the top's
Liberty at ``ahb_hwdata[20]`` (5.40 and 5.46 ps on hold at SS and TT, 5.04 and 5.14 ps on setup)
and ``ahb_hsize[2]`` (5.04 ps on setup at TT), the open item ``handoff_liberty``.

Record run of the input buffers, 79fa996
----------------------------------------

The top was laid out again with each input's buffer at its pin and the west inputs' hold budget
taken 10 ps early in repair (``runs/meq_top_route.rst``). ``make signoff SIGNOFF_ARGS=--record``
in the working copy at 79fa996 rebuilt nothing but the top's picture, ran the partition's sign-off
beside the own checks and the top's after it, and took 44 minutes::

   signoff: commit 79fa996
   SIGNOFF PASS meq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS meq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  layout: part utilization 54.6%, [...] top utilization 73.6%, [...] SLVT 8.5% of 208540 cells (limit 28%)
   PASS  power [...]: standard cells at full load 86.53 mW (SRAMs 36.61 mW beside), idle 4.23 mW = 4.9% (limit 18%), one partition 23.76 mW = 27.5% (limit 40%)
   PASS  flat timing: SS setup +28.8 ps [...], SS hold +21.2 ps [...], FF setup +264.5 ps [...], FF hold +7.0 ps [...]

The floorplan, scan flush, reset, power figures and BIST lines passed as in the runs above. The
partition's figures are those of the second run. The top's:

============================== ======================= =======================
Top figure                     bfca93f                 79fa996
============================== ======================= =======================
Setup, func, SS / TT / FF (ps) +64.2 / +238.7 / +296.1 +37.5 / +180.3 / +253.1
Hold, func, SS / TT / FF (ps)  +21.7 / +13.3 / +7.0    +19.7 / +13.1 / +8.1
Setup, shift, SS (ps)          +95.2                   +170.2
IR drop VDD / VSS              1.236 / 1.248%          1.235 / 1.248%
Power at the workload (TT)     172.4 mW                172.35 mW
Utilization                    73.7%                   73.6%
Port registers from the mean   26.4 ps (limit 50.9)    30.5 ps (limit 50.9)
Clock slew at registers (TT)   56.8 ps (limit 60)      52.0 ps (limit 60)
Placed cells                   35,561                  34,660
============================== ======================= =======================

Coverage and mutants are unchanged (top 100 / 99.83%, 26 of 30 and 17 of 20). Before it, a whole
top run on the first layout with the buffers at the pins (``top_signoff_7``, 0e8f363) passed
every check but ``levels`` and ``record``: the partition's run on record was of an older partition
layout, and the top's figures had moved. The flat timing of that layout failed, with
``west_smp_data[52]`` at -0.3 ps hold at FF, which the second change cured.

Release run, 43a683c
--------------------

The clone of 43a683c ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``. The
layouts came back in 4 minutes with the same DEFs and netlists as the record run, and the whole
took 52 minutes. Both commands exited 0::

   signoff: commit 43a683c
   SIGNOFF PASS meq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS meq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  floorplan, scan flush (two lines), reset (four lines), layout, power, power figures,
         bist (seven lines), flat timing, with the figures of the record run
   Liberty SS: 1288 port sides, largest gap -4.68 ps (ahb_hrdata[15] min); 4 over 2 ps
   Liberty TT: 1288 port sides, largest gap -3.11 ps (ahb_hrdata[15] min); 3 over 2 ps
   Liberty FF: 1288 port sides, largest gap -2.29 ps (ahb_hrdata[15] min); 1 over 2 ps
   PASS  handoff views read back: 0 misses (tolerance 5 ps)

Under the release bars both levels passed ``record`` against the figures of the record run of
79fa996, and the top passed ``levels`` on the partition's run.

Record run of the chains gathered by clock gate, e32784b
--------------------------------------------------------

The top was laid out again with each scan chain's flops gathered by clock gate
(``runs/meq_top_hold.rst``). ``make signoff SIGNOFF_ARGS=--record`` at e32784b laid out the
partition again with the same DEF and views, rebuilt the top, and took 53 minutes::

   signoff: commit e32784b
   SIGNOFF PASS meq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS meq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  scan flush [...] 0 wrong of 11421 bits (top, 20 chains)
   PASS  layout: part utilization 54.6%, [...] top utilization 73.5%, [...] SLVT 8.3% of 206728 cells (limit 28%)
   PASS  power [...]: standard cells at full load 86.14 mW (SRAMs 36.61 mW beside), idle 4.21 mW = 4.9% (limit 18%), one partition 23.66 mW = 27.5% (limit 40%)
   PASS  flat timing: SS setup +29.0 ps [...], SS hold +22.2 ps [...], FF setup +306.3 ps [...], FF hold +7.0 ps [...]

The floorplan, partition scan flush, reset, power figures and BIST lines passed as before.
``make handoff`` after it read every view back without a miss (largest Liberty gap 4.37 ps, on the
hold of ``ahb_hrdata[12]`` at SS). This layout has not been through a release run from a fresh
clone.

============================== ======================= =======================
Top figure                     79fa996                 e32784b
============================== ======================= =======================
Setup, func, SS / TT / FF (ps) +37.5 / +180.3 / +253.1 +45.1 / +214.5 / +286.9
Hold, func, SS / TT / FF (ps)  +19.7 / +13.1 / +8.1    +22.8 / +13.3 / +7.9
Setup, shift, SS (ps)          +170.2                  +171.0
IR drop VDD / VSS              1.235 / 1.248%          1.236 / 1.248%
Power at the workload (TT)     172.35 mW               171.99 mW
Utilization                    73.6%                   73.5%
Port registers from the mean   30.5 ps (limit 50.9)    33.2 ps (limit 50.9)
Clock slew at registers (TT)   52.0 ps (limit 60)      50.2 ps (limit 60)
Placed cells                   34,660                  32,848
Wire                           696,520 um              665,285 um
============================== ======================= =======================
