# Namibe-MEQ

Namibe-MEQ is an uplink 4x4 MIMO MMSE equalizer engine for ASAP7 at 983.04 MHz. It takes channel
estimates, noise covariances and antenna samples on two west streams, equalizes one resource element
(RE) every 8 cycles (122.88 M RE/s, enough for eight 20 MHz carriers) and sends the four layer
estimates east in input order, each exactly 137 cycles after its sample. Four placed copies of one
hardened partition (`meq_part`) do the arithmetic in a 12-bit-significand float format of our own,
and the top (`meq_top`) holds the estimate SRAMs, the interpolator, round-robin dispatch, the
AHB-Lite registers with the job queue, and March BIST over all 13 SRAMs.

![The routed top of release 1.4: estimate SRAMs and the west block on the left, four partitions, spine between the rows](runs/meq_top_route_1_4.png)

Release 1.4 lays the top out again from `rtl/`, which holds revision 3 of the specification
(release 1.3's queue-space interrupt) and six mends of the top's dispatch, loading and register
block: a configuration write during traffic no longer stops dispatch, a job taken under a zero
partition mask runs once the mask is set, a short job between long ones costs no slot,
`STATUS.HALTED` waits for the jobs taken before a fabric reset, a completion just before a core
reset is counted, and every disagreeing `west_est_last` word sets `STREAM_ERROR`. Each mend has a
bench test that fails without it (`runs/release_1_4.rst`). The partition is release 1.2's, byte for
byte. Release 1.4 is commit 2d94c4d, tagged `v1.4`. From a fresh clone of it, `make signoff
SIGNOFF_ARGS=--release` gave `SIGNOFF PASS meq_part` and `SIGNOFF PASS meq_top` with every own
check passing, and `make handoff` read every view back within its 5 ps tolerance.

Release 1.3 (tag `v1.3`, commit e281f99) made the queue-space interrupt in metal alone on release
1.2's routed top. Its scripts and patches stay in `eco/` and `flow/eco`, outside the build and CI,
and run at that tag. Release 1.2 built both levels from `rtl/` and spent the layout's margin on
power (`runs/power_recovery.rst`). Releases 1.0 to 1.3 build from their tags.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`, table in `runs/runs.csv`).
"Record run" is release 1.4's `make signoff SIGNOFF_ARGS=--record` from a fresh clone of 1a37290
(`runs/release_1_4.rst`, run `record_1_4`), which rebuilt both levels and ran every own check;
"hand-off" is the `make handoff` that followed it. Release 1.3's figures are those of its release
run of e281f99.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, partition | 983.04 MHz, setup at SS with 5% OCV, hold at SS and FF; release 1.2: setup at least +15 ps | setup +28.2 ps (SS), hold +8.1 ps (FF) | record run, partition |
| Core clock, top | as above, partitions by their timing views; setup at least +15 ps | setup +21.6 ps (SS), hold +1.7 ps (FF) (release 1.3: +20.3 and +1.4) | record run, top |
| Core clock, flat | both levels timed together (own check); setup at least +15 ps | setup +16.1 ps (SS), hold +21.0 ps (SS), +0.5 ps (FF) | record run, `make checks-flat-timing` |
| Throughput | 8 cycles per RE, for any mix of job sizes loaded behind a running job and with configuration writes in traffic; a start costs slots at one job change | 8.000; no slot lost at any job change of `short_job` and `config_traffic`; a start loses at most 7 slots (1 then 21 RBs) | bench, every sign-off run; test `starts` (`make sim-extra`, run `starts_1`) |
| Latency | at most 192 cycles, constant | 137, the same for every RE | bench, every run |
| Bit-exact against the model | every result | every result of 12 runs | bench, every sign-off run |
| Top power at the workload | release 1.2: at most 155 mW (TT) | 131.89 mW (release 1.3: 132.00) | record run, top |
| Standard cells at full load | release 1.2: at most 77.5 mW | 73.17 mW (release 1.3: 72.97), SRAMs 8.94 mW beside | record run, `make checks-power` |
| Idle standard-cell power | at most 18% of full load | 3.2% (2.31 of 73.17 mW) | same |
| One partition busy | at most 40% of full load | 26.2% (19.19 mW) | same |
| Top hold buffers after routing | release 1.2: at most 800, every class | 443, and 339 west input delay cells | `make top-hold-report-routed` on the record run's layout |
| Cell area | release 1.2: at most release 1.1's plus the spares | partition 6,084.2 um2 (at most 6,447.8), top 4,904.3 um2 (at most 5,156.2) | record run, both levels |
| Spare cells | about 1% of each level's placed cells | partition 481 in 37 clusters, top 455 in 35 clusters, all free | `runs/spares.rst`, hand-off spare list |
| Static IR drop, partition | 0.6% (share of 3% at 1.25 x full load) | 0.166% VDD, 0.161% VSS | record run, partition |
| Static IR drop, top | 1.8% | 0.974% | record run, top |
| Port registers, top | within 5% of the period of the mean arrival | 13.4 ps for clk and 24.7 ps for hclk (limits 50.9 and 100 ps); clock slew 57.8 ps (limit 60) | record run, top |
| SLVT share | at most 28% of cells | 4.8% of 187,279 cells | record run, `make checks-layout` |
| Partition utilization | 54% | 52.7% | record run, `make checks-layout` |
| Top utilization | 72 +- 4% (floorplan's own target) | 73.4% | record run, `make checks-layout` |
| Top channels | at most 12 um | 11.95, 11.95, 11.99 west to east; 12.0, 12.0, 11.91 south to north | top floorplan check |
| Top aspect | roughly 2:1 | 462.564 x 240.030 um, 1.93:1 | top floorplan check |
| Pins | release 1.3's, with pin order | every one of the 679 pins with release 1.3's name, direction, layer and shapes, and the same order on every edge | `flow/handoff/lef_compare.py` on the two hand-offs |
| March BIST on the routed netlists | all 13 SRAMs pass, a planted fault shows on its own bit | clean and six fault runs as expected | record run, `make checks-bist` |
| Partition cells | about 28,000 (estimate) | 36,541 after synthesis | `runs/sizing.rst`, partition sign-off |
| Top cells | about 16,000 (estimate) | 23,223 after synthesis, 30,702 placed | record run, top |
| Coverage | 90% of lines and branches | top: lines 100%, branches 99.82%; partition: 100% and 100% | record run, both levels |
| Mutants | 85% of all, 70% in control | top 27 of 30 and 16 of 20; partition 29 of 30 and 18 of 20 | record run, both levels |
| Hand-off Liberty against netlist | within 5 ps | every port side within 5 ps at every corner, the largest 4.25 ps at `ahb_hrdata[17]` (hold, SS) | hand-off |

## Status

Closed: the specification and reference model, the full RTL and its self-checking bench (all runs
bit-exact), both levels through routing and GDS with whole sign-off runs, equivalence of the placed
partition with its RTL, both floorplans, scan (4 chains a partition, 20 at the top, all flushed by
`make checks-scan-top`), flat timing across the hierarchy, the four-state reset check, the power
ratios, the March BIST on the routed netlists, and the hand-off views (`make handoff`, see
Integration notes). Release 1.4 is signed off: from a fresh clone of 1a37290, `make signoff
SIGNOFF_ARGS=--record` gave `SIGNOFF PASS` at both levels with every own check passing, and
`make handoff` read every view back within 5 ps; the release run of 2d94c4d (tag `v1.4`) held the
same layouts to the release bars with the same result. `signoff/pending` is empty.

The hand-off read-back, open in releases 1.2 and 1.3 at `ahb_hrdata[0]` and `[1]`, passes on
release 1.4's layout. Its cause stays: the layout tool's model writer times two inputs of a gate as
switching together where one register reaches them in both polarities, as the select of the read
data multiplexer does (run `handoff_probe` at f4c57be, `runs/release_1_2.rst`). On this layout the
largest gap is 4.25 ps at `ahb_hrdata[17]`, within the 5 ps tolerance, and a later layout may miss
it again.

Known weaknesses, none of them a failing check:

- The mutants that survive (three of the top's 30 and four of its 20 in control logic, one of
  the partition's 30 and three of its 20) change no port in functional operation. Each has a
  written reason in `runs/mutants.rst`, and none is proved by a formal tool. Three of them
  (partition 3's root gate never closing, the Gram array clocked when idle, and its noise select
  gate opened too often) are caught by clock-gating checks of the unit benches, which CI runs, but
  the sign-off bench may not look inside the design and still counts them as survivors. The top
  stands at 27 of 30 and 16 of 20, against bars of 26 and 14.
- The rtl check rests compare points on random cycles rather than a proof: 559 of the partition's
  22,360 (`runs/spares.rst`) and 2 of the top's 22,158 (`u_interp.half0[0][36]` and `[40]`).
- The DRC deck ran on part of the top's windows, and markers in rules that stock blocks break too
  were not judged, as in release 1.1.
- The layout timer reads the top's port paths up to 21 ps more optimistic at SS than sign-off, on
  the long wires from the south scan pins into the partitions, and the north inputs' hold at FF up
  to 4.7 ps more optimistic in the route stage's own extraction. The recovery stage therefore keeps
  the port paths' thresholds and repairs hold on the parasitics that flat timing reads
  (`runs/release_1_2.rst`). The cause of the extraction gap was not found.
- The top's hold at FF is +1.7 ps at sign-off and +0.5 ps in flat timing, and the clock slew at TT
  57.8 ps against the limit of 60 ps, on the register strip's new configuration copy
  (`u_regs.next_weight`).
- The partition keeps 744 functional hold buffers a copy (809 in release 1.1), against 49 on its
  shift paths. 531 of them guard the input ports, whose 0 ps minimum budget meets the capture
  registers' late clock, and 204 pad ends that meet the margin without them. In a trial, a repair
  of misses only and a 20 ps minimum input budget left 39 a copy, but the top rebuilt on those
  views missed flat hold at FF by 0.1 ps on a scan input, so neither change is in release 1.2
  (`runs/power_recovery.rst`, sections Functional hold buffers of the partition and Trial of the
  two changes).
- Threshold recovery made threshold steps only. Smaller sizes were not tried, and the recovery
  saved about 1 mW of standard-cell power (`runs/recovery.rst`).
- A start (an idle engine, or a descriptor pushed late in a job's last symbol) loses up to seven RE
  slots at one job change, since its first job loads while it runs (Plan, Throughput). The test
  `starts` bounds the loss outside the sign-off runs, so a sign-off run does not check it.
- The tightest mix of job sizes behind a running job (one RB, then one RB in one symbol, then 21
  RBs) makes its first RE's slot with no cycle to spare. Any further cycle in the loader's
  hand-over or in the noise memory's port brings a one-slot gap back (Plan, Data order and jobs).
- The system bench's monitor of `IRQ_COALESCE` learns the completion crossing delay of each run
  and then checks every `JOB_DONE` to the exact `hclk` cycle. The delay is fixed within a run in
  simulation, which real synchronizers do not promise. Runs that never pin a completion keep the
  16-cycle bound, and a Gray count bit 4 made one stage late is caught by neither this monitor nor
  the unit benches. The queue-space monitor lets a pop come in any cycle once `CTRL.ENABLE` is set,
  so it is exact only where `STATUS` is polled or a `DESC_HI` answer pins the cycle, and the unit
  test `space_tb` runs at one clock phase a run.
- Bench gaps around the mends: `done_before_reset` never sees a completion in the second or third
  cycle of a core reset, since the ports cannot place one there, and its model lets the reset's
  quiet start up to eight `hclk` edges after `rst_n` rises; `config_traffic` never changes a weight
  that a waiting job uses, so a write after the push that reaches the core first is not checked;
  the system bench bounds neither `HALTED`'s rise nor `CONFIG_PENDING`'s fall, which only the
  register unit bench measures, with ideal synchronizers. The `STATUS` bounds that count one more
  cycle for a metastable first stage rest on reasoning.
- The partition exceeds its cell estimate by 31% and the top by 45% (see `runs/sizing.rst`).

## Release 1.4

In a fresh clone of 1a37290, `make signoff SIGNOFF_ARGS=--record` rebuilt the partition byte for
byte and the top from `rtl/`, signed off both levels and ran every own check in 33 minutes
(`runs/release_1_4.rst`, run `record_1_4`), and its figures stand in `runs/signoff.csv`:

```
SIGNOFF PASS meq_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS meq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
PASS  flat timing: SS setup +16.1 ps (sign-off +21.6), SS hold +21.0 ps (sign-off +21.1), FF hold +0.5 ps (sign-off +1.7)
```

`lock` is not applicable in a clone outside the project's folder, and `signoff lock` passes in the
project's folder. `make handoff` there built every view and read them back:

```
Liberty SS: 1288 port sides, largest gap -4.25 ps (ahb_hrdata[17] min); 1 over 2 ps
PASS  handoff views read back: 0 misses (tolerance 5 ps)
```

Release 1.4 is commit 2d94c4d, tagged `v1.4`: the design of 1a37290 with the record run's figures
in `runs/signoff.csv`. In a fresh clone of 2d94c4d, `make signoff SIGNOFF_ARGS=--release` rebuilt
both levels (the same layouts as the record run) and held them to the release bars, with every own
check passing, in 45 minutes (`runs/release_1_4.rst`, run `release_1_4`), and `make handoff` there
read every view back with no miss:

```
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS meq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
PASS  record       23 of 23 items passed, 0 s
SIGNOFF PASS meq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
PASS  handoff views read back: 0 misses (tolerance 5 ps)
```

What changes for integration (masks, pins, Liberty at the ports, power, timing and what a driver
sees) is in the Integration notes, section Release 1.4. Commits after the tag change documents,
run records, the Makefile (a comment, and `make sim-extra`), CI (the check `bench_starts`),
`signoff/pending` (its release 1.3 row removed, since the read-back passes), the register unit
benches (offsets from one shared file, and `test_config_pair`) and the system bench (the test
`starts`, outside the sign-off runs). The documents now give the bound of `CONFIG_PENDING` for a
write that lands during an earlier write's handshake and the cost of a start of the engine, which
the tag's documents leave out (`runs/after_1_4.rst`). The RTL, the sign-off bench runs, the
constraints and the flow scripts are the tag's. To build release 1.4 again, check out the tag
`v1.4` in a fresh clone and run `make signoff SIGNOFF_ARGS=--release` and `make handoff` there.

## Release 1.3

Release 1.3 is commit e281f99, tagged `v1.3`: the design of 456099f with the record of
its top's sign-off figures in `runs/signoff.csv`. In a fresh clone of e281f99, `make signoff
SIGNOFF_ARGS=--release` rebuilt release 1.2's partition and base top byte for byte, made the
metal-only change on it and held both levels to the release bars, with every own check passing,
in 76 minutes (`runs/release_1_3.rst`, run `release_1_3`):

```
SIGNOFF PASS meq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS meq_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
PASS  flat timing: SS setup +16.1 ps (sign-off +20.3), SS hold +23.2 ps, FF hold +2.8 ps (sign-off +1.4)
```

`lock` is not applicable in a clone outside the project's folder, and `signoff lock` passes in the
project's folder. `make handoff` there built every view from the changed top in 4 minutes and read
them back:

```
MISS  Liberty SS: ahb_hrdata[1] min -5.12 ps from the session
FAIL  handoff views read back: 1 misses (tolerance 5 ps)
```

The one miss is on the safe side, since the model's hold slack is the smaller, and it stands in
`signoff/pending` with its cause; `ahb_hrdata[0]`, 5.14 ps in release 1.2, agrees to 0.20 ps now
that it ends in the change's `XOR2`. The hand-off's spare list marks the 18 used spares with their function and counts
437 of 455 free. What changes for integration (masks, spares, nets, pins, Liberty at the ports,
power, timing and how a driver uses the new bit) is in the Integration notes, section Release 1.3.

Commits after the tag up to aacaef5 change documents and run records only. Known limits of the
change, which stay in release 1.3 (`runs/release_1_3.rst`): the base nets that lost a pin were
routed again whole, so M5 to M7 and V4 to V6 change too; the spare mapping shortens wire, not
delay, and `irq`'s next state passes a spare `AO22` 35 um away (about 200 ps of `hclk` setup at
SS); and the layout tool's wiring check counts three dead ends at branch joints, which extraction
and the GDS trace read as connected.

To build release 1.3 again, check out the tag `v1.3` (commit e281f99) in a fresh clone and
run `make signoff SIGNOFF_ARGS=--release` and `make handoff` there. Its Makefile rebuilds release
1.2's layouts from `rtl/`, applies the patches of `eco/` to a copy and the change of `flow/eco` to
the routed top, and signs off `meq_top_eco`.

## Release 1.2

Release 1.2 is commit 55fc401, tagged `v1.2`. In a fresh clone of it,
`make signoff SIGNOFF_ARGS=--release` rebuilt both levels from `rtl/` (the same layouts as the record
run of dc58eeb, byte for byte) and held them to the release bars, with every own check passing, in
98 minutes (`runs/release_1_2.rst`, run `release_1_2`):

```
SIGNOFF PASS meq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS meq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
PASS  flat timing: SS setup +16.1 ps (sign-off +20.3), SS hold +23.2 ps, FF hold +2.7 ps (sign-off +1.2)
```

`lock` is not applicable in a clone outside the project's folder, and `signoff lock` passes in the
project's folder at that commit. `make handoff` there built every view and read them back, in 4
minutes, with the record run's two misses:

```
MISS  Liberty SS: ahb_hrdata[0] min -5.14 ps from the session
MISS  Liberty SS: ahb_hrdata[1] min -5.11 ps from the session
FAIL  handoff views read back: 2 misses (tolerance 5 ps)
```

Both misses are on the safe side, since the model's hold slack is the smaller, and they stand in
`signoff/pending` with their cause. What changes for integration (Liberty, pins, power at each
load, supply current, the spare cells and how a metal-only change uses them) is in the Integration
notes, section Release 1.2. Commits after the tag change tests and documents only, the layout
scripts' shared settings, with which both levels' routed DEFs come out the same byte for byte, and
add the hand-off probe (`make handoff-probe`), which reads the views and writes none of them.

To build release 1.2 again, check out the tag `v1.2` (commit 55fc401) in a fresh clone and run
`make signoff SIGNOFF_ARGS=--release` and `make handoff` there.

## Release 1.1

Release 1.1 is commit ca5eac4, tagged `v1.1`. In a fresh clone of it,
`make signoff SIGNOFF_ARGS=--release` rebuilt the partition, release 1.0's top (equal to the
signed-off DEF) and the ECO, whose routed DEF came out byte for byte as in the record run, and held
both levels to the release bars. `make handoff` then built the views from the ECO'd top and read
them back. Both took 56 minutes together (`runs/eco_1_1.rst`, run `release_3`):

```
SIGNOFF PASS meq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS meq_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
PASS  handoff views read back: 0 misses (tolerance 5 ps)
```

Every own check passed with the figures of the record run. The top LEF is release 1.0's, byte for
byte; the registers, the north ports' Liberty and power change as the Integration notes (section
Release 1.1) say. `lock` is not applicable in a clone outside the project's folder. Nothing stands
in `signoff/pending`.

To build release 1.1 again, check out the tag `v1.1` (commit ca5eac4) in a fresh clone and run
`make signoff SIGNOFF_ARGS=--release` and `make handoff` there: its Makefile rebuilds release
1.0's top, applies the ECO of `flow/eco/` and signs off the ECO'd top. The head no longer holds the
ECO's stages, patches or configuration.

## Release 1.0

Release 1.0 is commit 43a683c, tagged `v1.0`. In a fresh clone of it,
`make signoff SIGNOFF_ARGS=--release` rebuilt both levels (the same layouts as the record run,
byte for byte) and held them to the release bars, and `make handoff` built all 27 views and read
them back, in 52 minutes together (`runs/signoff_clean.rst`, run `release_2`):

```
SIGNOFF PASS meq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS meq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
PASS  handoff views read back: 0 misses (tolerance 5 ps)
```

Every own check passed, with the figures of the record run of 79fa996 (top setup +37.5 ps and hold
+8.1 ps, 172.35 mW; `runs/signoff_clean.rst`). The targets table above gives the later layout. `lock` is not applicable in a
clone outside the project's folder. Nothing stands in `signoff/pending`.

To build release 1.0 again, check out the tag `v1.0` (commit 43a683c) in a fresh clone and run
`make signoff SIGNOFF_ARGS=--release` and `make handoff` there: its Makefile builds and signs off
release 1.0's top.

The tag `v1.0` first marked 814b872. Sign-off passed there too, but the read-back of its hand-off
views failed at two inputs of the top's Liberty, so the release was not complete. That commit is
now tagged `v1.0-rc1`.

## RTL freeze

Release 1.2's RTL is frozen at commit 9b4eb45, which brought in its last change (cde7ec9, the
dispatcher's RE registers gated by their load). Its changes since release 1.1 gate register banks
and SRAM clocks, each with the power record's measurement as its reason (`runs/power_recovery.rst`,
`runs/part_gating.rst`, `runs/top_gating.rst`). From here on an RTL change needs a reason from a
report, a review or a failing test, written in its commit.

Release 1.0's RTL was frozen at commit c429805. Release 1.1's change to the register block and its
bench cases, made as patches for its ECO, stand in `rtl/` and `tb/` since release 1.2 (revision 2
of the specification).

The partition outline is a die of 155.088 x 102.06 um with a core of 152.928 x 99.9 um (1.08 um
margins), and the specification's limits now hold it as a goal (die area 15,828 to 15,829 um2).
In release 1.2 the routed partition fills 52.7% of that core with its standard cells and its two
SRAMs (54.6% in release 1.1). The planned 130 x 85 um would not have held release 1.1's 40,060
cells at that utilization.

## Using the repository

The build needs the ASAP7 kit of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout,
Verilator, Python 3 with NumPy, the sign-off command `signoff`, and the team's synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | The checks of continuous integration (test command; `.ci/run` calls it) |
| `make sim` | Every run of the top-level testbench in the sign-off list |
| `make sim-extra` | The top-level testbench's runs outside that list (test `starts`), with two spoiled runs that must fail |
| `make cases` | Regenerates the test vectors from the reference model |
| `make part-route part-gds part-views` | The partition from RTL to GDS and timing views |
| `make top-route top-gds` | The top, with the partition's views |
| `make checks` | The project's own checks on the partition and the top: floorplan and scan targets, scan flush, reset from unknown, flat timing, layout figures, power ratios, March BIST on the routed netlists |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off runs of the partition and the top, and the own checks (33 minutes in the record run of release 1.4) |
| `make recover-loop` | The threshold recovery of both levels with flat timing inside the loop, to find the stops |
| `make checks-gds-layers BASE_GDS=<file> ECO_GDS=<file>` | The layers on which two GDS files of the top differ, by the kit's layer names; it passes only if every one is a metal or via layer (Integration notes, section Spare cells) |
| `make checks-power-banks` | Standard-cell power by level and group, clock pins of the flops, leakage by threshold and the hold buffers by the pins they delay |
| `make part-hold-report` | The partition's hold buffers by class |
| `make handoff` | The views for chip integration in `build/handoff`, each read back |
| `make handoff-probe` | After `make handoff`: the top's Liberty model against its netlist at three AHB read data outputs, with the routed netlist and with one branch of the read select opened, and OpenROAD's own model writer read back in its place (figures, no verdict) |
| `make top-hold-report` | The top's hold buffers by endpoint group and cause, after global route |
| `make top-hold-report-routed` | The same on the routed top, against the target of 800 |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Plan, Interface, Arithmetic, Model, Constraints, Floorplan, Partition layout, Integration notes, Design review |
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `part/`, `top/` |
| `macros/` | Simulation models of the SRAM macros |
| `model/` | Bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | The top-level testbench |
| `eco/` | Release 1.3's patches of the RTL, bench and unit tests for the patched copy, its make rules and the base's digest; outside the build, run at tag `v1.3` |
| `tests/` | Unit benches and vectors |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout stages of both levels, the hand-off, and release 1.3's metal-only change (`flow/eco`, outside the build, run at tag `v1.3`) |
| `tools/` | Tool commands and scripts |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, the specification's limits, open items |
| `runs/` | Run records and layout pictures |
