# Namibe-MEQ

Namibe-MEQ is an uplink 4x4 MIMO MMSE equalizer engine for ASAP7 at 983.04 MHz. It takes channel
estimates, noise covariances and antenna samples on two west streams, equalizes one resource element
(RE) every 8 cycles (122.88 M RE/s, enough for eight 20 MHz carriers) and sends the four layer
estimates east in input order, each exactly 137 cycles after its sample. Four placed copies of one
hardened partition (`meq_part`) do the arithmetic in a 12-bit-significand float format of our own,
and the top (`meq_top`) holds the estimate SRAMs, the interpolator, round-robin dispatch, the
AHB-Lite registers with the job queue, and March BIST over all 13 SRAMs.

![The placed top: estimate SRAMs and the west block on the left, four partitions, spine between the rows](runs/meq_top_place.png)

The design is **not signed off**. Both levels are laid out at full size on their designed
floorplans. The partition passed every check of a whole sign-off run at eca8ae5 except coverage and
mutants, which the bench of 66f5dc3 now passes. The top is routed only for an earlier RTL and misses
timing, clocks, electrical and IR drop. The open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`, table in `runs/runs.csv`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, partition | 983.04 MHz, setup at SS with 5% OCV, hold at SS and FF | setup +35.4 ps, hold +6.3 ps (FF) | partition sign-off, commit eca8ae5 |
| Core clock, top | as above | setup -3.1 ps (SS), hold -6.0 ps (FF): open | top timing and layout sign-off, routed top of 085976b |
| Throughput | 8 cycles per RE | 8.000 | bench `workload`, sign-off eca8ae5 |
| Latency | at most 192 cycles, constant | 137, the same for every RE | bench, every run |
| Bit-exact against the model | every result | every result of 12 runs | bench, sign-off eca8ae5 |
| Static IR drop, partition | 0.6% (share of 3% at 1.25 x full load) | 0.59% | partition sign-off, eca8ae5 |
| Static IR drop, top | 1.8% | 4.6% VDD, 3.5% VSS: open | same |
| SLVT share | at most 28% of cells | 10.1% of 213,285 cells | `make checks-layout` on the top route of 085976b |
| Partition utilization | 54% | 54.6% | partition sign-off, eca8ae5 |
| Top channels | at most 12 um | 11.97, 11.95, 11.95 west to east; 12.0, 12.0, 11.91 south to north | top placement |
| Top aspect | roughly 2:1 | 447.552 x 240.030 um, 1.86:1 | top placement |
| Idle standard-cell power | at most 18% of full load | 5.4% (4.85 of 90.06 mW) | `make checks-power`, top route of 085976b |
| One partition busy | at most 40% of full load | 27.8% (25.07 mW) | same |
| Partition cells | about 28,000 (estimate) | 38,930 after synthesis | `runs/sizing.rst` |
| Top cells | about 16,000 (estimate) | 24,009 after synthesis | top synthesis |
| Coverage | 90% of lines and branches | top: lines 100%, branches 99.8%; partition: 100% and 100% | `signoff run --only coverage`, bench of 66f5dc3 |
| Mutants | 26 of 30, and 14 of 20 in control | top 26 of 30 and 17 of 20; partition 26 of 30 and 16 of 20 | `signoff run --only mutants`, bench of 66f5dc3 |

## Status

Closed: the specification and reference model, the full RTL and its self-checking bench (all runs
bit-exact), the partition through routing, GDS and sign-off layout and timing checks, equivalence
of the placed partition with its RTL, both floorplans, scan (4 chains a partition, 20 at the top,
all flushed by `make checks-scan-top`).

Open: the top's routing on the current RTL (its west logic column overflows in global routing),
its timing, clock, electrical and IR-drop closure and its whole sign-off run; flat
timing across the hierarchy (hold on the west inputs when both levels are timed together); the RTL
freeze. The partition exceeds its cell estimate by 39% (see `runs/sizing.rst`).

Figures in this file come from the runs named in the table, all of them on commits up to 66f5dc3.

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
