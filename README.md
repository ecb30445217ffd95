# Namibe-MEQ

Namibe-MEQ is an uplink 4x4 MIMO MMSE equalizer engine for ASAP7 at 983.04 MHz. It takes channel
estimates, noise covariances and antenna samples on two west streams, equalizes one resource element
(RE) every 8 cycles (122.88 M RE/s, enough for eight 20 MHz carriers) and sends the four layer
estimates east in input order, each exactly 137 cycles after its sample. Four placed copies of one
hardened partition (`meq_part`) do the arithmetic in a 12-bit-significand float format of our own,
and the top (`meq_top`) holds the estimate SRAMs, the interpolator, round-robin dispatch, the
AHB-Lite registers with the job queue, and March BIST over all 13 SRAMs.

![The routed top: estimate SRAMs and the west block on the left, four partitions, spine between the rows](runs/meq_top_route.png)

Release 1.2 builds both levels again from `rtl/`, which now holds release 1.1's interrupt
coalescing (`IRQ_COALESCE`), revision 2 of the specification. It is in progress: it recovers power
and area on a new base and adds spare cells for metal-only changes. Until its record run, the
figures below are release 1.1's, made by the ECO flow of tag `v1.1` on the layouts of commit dc43fe8
(`runs/eco_1_1.rst`). Releases 1.0 and 1.1 build from their tags (below).

## Targets and results

Figures come from the runs named in the last column (records in `runs/`, table in `runs/runs.csv`).
"Record run" is the `make signoff SIGNOFF_ARGS=--record` of dc43fe8: the partition's and the ECO'd
top's sign-off runs (so `runs/signoff.csv` holds their figures) and the own checks on the ECO'd top.
The partition's layout and figures are those of bfca93f, unchanged since the clean run of f56963c.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, partition | 983.04 MHz, setup at SS with 5% OCV, hold at SS and FF | setup +36.2 ps (SS), hold +6.5 ps (FF) | record run, partition |
| Core clock, top | as above, partitions by their timing views | setup +45.1 ps (SS), hold +7.9 ps (FF); shift setup +171.0 ps | record run, ECO'd top |
| Core clock, flat | both levels timed together (own check) | setup +29.0 ps (SS), hold +22.2 ps (SS), +7.0 ps (FF) | record run, `make checks-flat-timing` |
| Throughput | 8 cycles per RE | 8.000 | bench `workload`, every sign-off run |
| Latency | at most 192 cycles, constant | 137, the same for every RE | bench, every run |
| Bit-exact against the model | every result | every result of 12 runs | bench, every sign-off run |
| Static IR drop, partition | 0.6% (share of 3% at 1.25 x full load) | 0.316% VDD, 0.311% VSS | record run, partition |
| Static IR drop, top | 1.8% | 1.236% VDD, 1.248% VSS | record run, ECO'd top |
| Port registers, top | within 5% of the period of the mean arrival | 33.2 ps (limit 50.9 ps); clock slew 50.2 ps (limit 60) | record run, ECO'd top |
| Power at the workload | (figure, no limit) | top 172.02 mW at TT, of which the partitions and SRAMs 159.4 mW | record run, ECO'd top |
| SLVT share | at most 28% of cells | 8.3% of 207,047 cells | record run, `make checks-layout` |
| Partition utilization | 54% | 54.6% | record run, partition |
| Top utilization | 72 +- 4% (floorplan's own target) | 73.6% | record run, `make checks-layout` |
| Top channels | at most 12 um | 11.95, 11.95, 11.99 west to east; 12.0, 12.0, 11.91 south to north | top floorplan check |
| Top aspect | roughly 2:1 | 462.564 x 240.030 um, 1.93:1 | top floorplan check |
| Idle standard-cell power | at most 18% of full load | 4.9% (4.23 of 86.17 mW) | record run, `make checks-power` |
| One partition busy | at most 40% of full load | 27.5% (23.69 mW) | same |
| March BIST on the routed netlists | all 13 SRAMs pass, a planted fault shows on its own bit | clean and six fault runs as expected | record run, `make checks-bist` |
| Partition cells | about 28,000 (estimate) | 40,060 after synthesis | `runs/sizing.rst`, partition sign-off |
| Top cells | about 16,000 (estimate) | 24,177 in the ECO's reference, 33,167 placed | record run, ECO'd top |
| Coverage | 90% of lines and branches | top (patched RTL): lines 100%, branches 99.83%, every line and branch of the new code; partition: 100% and 100% | record run, both levels |
| Mutants | 85% of all, 70% in control | top 26 of 30 and 17 of 20 (patched RTL); partition 28 of 30 and 16 of 20 | record run, both levels |
| ECO cells added | at most 380 (from the replaced cones) | 362 | record run, ECO'd top |
| ECO cells removed | at most 311 (the replaced cones' base cells) | 43 | record run, ECO'd top |
| ECO keeps the base | ports, pins, pin order, outline, placement, clock tree | unchanged, but for 43 removed cells, 30 new flops and their leaf; 1,743 nets rerouted | record run, ECO'd top |
| Hand-off Liberty against netlist | within 5 ps | largest gap 4.42 ps (`ahb_hrdata[7]`, hold at SS) | `make handoff` after the record run |

## Status

Closed: the specification and reference model, the full RTL and its self-checking bench (all runs
bit-exact), both levels through routing and GDS with whole sign-off runs that pass from a clean
checkout, equivalence of the placed partition with its RTL, both floorplans, scan (4 chains a
partition, 20 at the top, all flushed by `make checks-scan-top`), flat timing across the hierarchy,
the four-state reset check, the power ratios, the March BIST on the routed netlists, and the
hand-off views (`make handoff`, see Integration notes), whose read-back passes, for releases 1.0
and 1.1. Release 1.2 is open: its head has not yet passed a whole `make signoff`.

Known weaknesses, none of them a failing check:

- The mutants that survive (four of the top's 30, two of the partition's 30, and the control-logic
  survivors) change no port in functional operation. Each has a written reason in
  `runs/mutants.rst`, and none is proved by a formal tool. Two of them (partition 3's root gate
  never closing, the Gram array clocked when idle) are caught by clock-gating checks of the unit
  benches, which CI runs, but the sign-off bench may not look inside the design and still counts
  them as survivors.
- One compare point of the top's `rtl` check (`u_interp.half1[2][16]`) rests on random cycles
  rather than a proof.
- The DRC deck ran on 235 of the top's 1,175 windows, and 378,110 markers in rules that stock
  blocks break too were not judged.
- 2,338 hold buffers stand at the top after global route. 1,715 serve the west inputs' budgets,
  taken 10 ps early for flat timing, 272 the spine's staging registers, whose clock gate hangs on a
  far branch of the tree, and 315 ends that meet hold without any (`runs/meq_top_hold.rst`). Most of
  the 272 answer global-route estimates that the detailed route does not show. Two fixes are named
  there and were not tried.
- Release 1.1 (figures of its ECO'd top): bits 1 and 18 of `ahb_hrdata` take the reference's whole cone rather than an OR
  ahead of the old one, because synthesis settled the RTL's out-of-range weight reads otherwise in
  the reference (`runs/eco_1_1.rst`). The north ports' Liberty arcs moved by up to 152 ps at SS,
  within their 1.0 ns budgets (Integration notes, Release 1.1). The sign-off mutants drew none in
  the new code; ten faults planted there by hand each failed the bench. The bench's monitor of the
  new register allows a 16-cycle window for a completion where a run does not poll `DONE_COUNT`.
- The top's setup slack at SS is +45.1 ps, against +64.2 ps before the inputs' buffers moved to
  their pins; the worst paths are in the interpolator's multipliers.
- The top's Liberty reads `ahb_hrdata[12]` 4.37 ps from its netlist (hold, SS), within the
  read-back's 5 ps and on the safe side. The outputs' buffers are not held at their pins.
- The partition exceeds its cell estimate by 43% and the top by 51% (see `runs/sizing.rst`).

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

The RTL is frozen at commit c429805, the last commit that changed it. Its last changes were asked
for by sign-off reports of the top: the reset bypass built from the kit's AND-OR gates (crossings
found `rst_n` in the core reset logic with `test_mode` low) and the partitions' reset flops with an
asynchronous clear (the gate-level runs from random power-up states clocked a partition out of reset
with its power-up state). From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit. Release 1.1's change to the register block and its bench
cases, made as patches for its ECO, now stand in `rtl/` and `tb/` (revision 2 of the
specification).

The partition outline is a die of 155.088 x 102.06 um with a core of 152.928 x 99.9 um (1.08 um
margins), and the specification's limits now hold it as a goal (die area 15,828 to 15,829 um2).
The routed partition fills 54.6% of that core with its standard cells and its two SRAMs. The
planned 130 x 85 um would not hold its 40,060 cells at that utilization.

## Using the repository

The build needs the ASAP7 kit of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout,
Verilator, Python 3 with NumPy, the sign-off command `signoff`, and the team's synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | The checks of continuous integration (test command; `.ci/run` calls it) |
| `make sim` | Every run of the top-level testbench |
| `make cases` | Regenerates the test vectors from the reference model |
| `make part-route part-gds part-views` | The partition from RTL to GDS and timing views |
| `make top-route top-gds` | The top, with the partition's views |
| `make checks` | The project's own checks on the partition and the top: floorplan and scan targets, scan flush, reset from unknown, flat timing, layout figures, power ratios, March BIST on the routed netlists |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off runs of the partition and the top, and the own checks (about 60 minutes) |
| `make handoff` | The views for chip integration in `build/handoff`, each read back |
| `make top-hold-report` | The top's hold buffers by endpoint group and cause |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Plan, Interface, Arithmetic, Model, Constraints, Floorplan, Partition layout, Integration notes, Design review |
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `part/`, `top/` |
| `macros/` | Simulation models of the SRAM macros |
| `model/` | Bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | The top-level testbench |
| `tests/` | Unit benches and vectors |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout stages of both levels and the hand-off |
| `tools/` | Tool commands and scripts |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, the specification's limits, open items |
| `runs/` | Run records and layout pictures |
