# Namibe-MEQ

Namibe-MEQ is an uplink 4x4 MIMO MMSE equalizer engine for ASAP7 at 983.04 MHz. It takes channel
estimates, noise covariances and antenna samples on two west streams, equalizes one resource element
(RE) every 8 cycles (122.88 M RE/s, enough for eight 20 MHz carriers) and sends the four layer
estimates east in input order, each exactly 137 cycles after its sample. Four placed copies of one
hardened partition (`meq_part`) do the arithmetic in a 12-bit-significand float format of our own,
and the top (`meq_top`) holds the estimate SRAMs, the interpolator, round-robin dispatch, the
AHB-Lite registers with the job queue, and March BIST over all 13 SRAMs.

![The routed top: estimate SRAMs and the west block on the left, four partitions, spine between the rows](runs/meq_top_route.png)

Both levels are signed off on the layouts of commit c463430: the sign-off command ends
`SIGNOFF PASS meq_part: 28 passed` and `SIGNOFF PASS meq_top: 30 passed`, in both modes at SS, TT
and FF. The RTL is frozen (see below). `signoff/pending` lists nothing open.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`, table in `runs/runs.csv`).
The layout runs of both levels and the own checks were made on the files of commit c463430. Later
commits change the records and the documents, and a2d60aa tidies two top stages, whose layouts
were rebuilt and came out byte for byte the same.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, partition | 983.04 MHz, setup at SS with 5% OCV, hold at SS and FF | setup +35.4 ps (SS), hold +6.3 ps (FF) | partition sign-off at c9b0c32 |
| Core clock, top | as above, partitions by their timing views | setup +64.6 ps (SS), hold +8.3 ps (FF); shift setup +162.2 ps | top sign-off at c463430 |
| Core clock, flat | both levels timed together (own check) | setup +28.9 ps (SS), hold +17.2 ps (SS), +6.3 ps (FF) | `make checks-flat-timing` at c463430 |
| Throughput | 8 cycles per RE | 8.000 | bench `workload`, every sign-off run |
| Latency | at most 192 cycles, constant | 137, the same for every RE | bench, every run |
| Bit-exact against the model | every result | every result of 12 runs | bench, every sign-off run |
| Static IR drop, partition | 0.6% (share of 3% at 1.25 x full load) | 0.59% | partition sign-off at c9b0c32 |
| Static IR drop, top | 1.8% | 1.23% VDD, 1.25% VSS | top sign-off at c463430 |
| SLVT share | at most 28% of cells | 8.3% of 208,386 cells | `make checks-layout` at c463430 |
| Partition utilization | 54% | 54.6% | partition sign-off at c9b0c32 |
| Top utilization | 72 +- 4% (floorplan's own target) | 73.5% | `make checks-layout` at c463430 |
| Top channels | at most 12 um | 11.95, 11.95, 11.99 west to east; 12.0, 12.0, 11.91 south to north | top floorplan check |
| Top aspect | roughly 2:1 | 462.564 x 240.030 um, 1.93:1 | top floorplan check |
| Idle standard-cell power | at most 18% of full load | 5.1% (4.40 of 86.48 mW) | `make checks-power` at c463430 |
| One partition busy | at most 40% of full load | 27.6% (23.89 mW) | same |
| Partition cells | about 28,000 (estimate) | 40,060 after synthesis | `runs/sizing.rst`, partition sign-off |
| Top cells | about 16,000 (estimate) | 24,129 after synthesis | top sign-off at c463430 |
| Coverage | 90% of lines and branches | top: lines 100%, branches 99.83%; partition: 100% and 100% | sign-off runs of both levels |
| Mutants | 26 of 30, and 14 of 20 in control | top 26 of 30 and 17 of 20; partition 26 of 30 and 16 of 20 | sign-off runs of both levels |

## Status

Closed: the specification and reference model, the full RTL and its self-checking bench (all runs
bit-exact), both levels through routing and GDS with whole sign-off runs that pass, equivalence
of the placed partition with its RTL, both floorplans, scan (4 chains a partition, 20 at the top,
all flushed by `make checks-scan-top`), flat timing across the hierarchy, the four-state reset
check, and the power ratios.

Known weaknesses, none of them a failing check: seven mutants of the top survive the bench (listed
in the run record Top clock tree and routing, among them two in the root gates' busy counts);
one compare point of the top's `rtl` check rests on random cycles rather than a proof; the DRC deck
ran on 235 of the top's 1,175 windows; the partition exceeds its cell estimate by 43% and the top by
51% (see `runs/sizing.rst`).

## RTL freeze

The RTL is frozen at commit c429805, the last commit that changed it. Its last changes were asked
for by sign-off reports of the top: the reset bypass built from the kit's AND-OR gates (crossings
found `rst_n` in the core reset logic with `test_mode` low) and the partitions' reset flops with an
asynchronous clear (the gate-level runs from random power-up states clocked a partition out of reset
with its power-up state). From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit.

The partition outline for the limits is a die of 155.088 x 102.06 um with a core of
152.928 x 99.9 um (1.08 um margins). The routed partition fills 54.6% of that core with its
standard cells and its two SRAMs (the utilization figure of the partition sign-off at c9b0c32).
The planned 130 x 85 um would not hold its 40,060 cells at that utilization.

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
| `make checks` | The project's own checks: scan flush, reset from unknown, flat timing, layout figures, power ratios |
| `make signoff` | Sign-off of both levels |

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
| `flow/` | Layout stages of both levels |
| `tools/` | Tool commands and scripts |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, the specification's limits, open items |
| `runs/` | Run records and layout pictures |
