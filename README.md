# Whitney-SF stash slice

Whitney-SF is one slice of the coherent I/O bridge of a 64-core SoC, in ASAP7
at 1.2 GHz. It takes untargeted stash hints with their 64-byte lines from the
I/O bridge, looks each line up in its share of an inclusive snoop filter, and
issues the stash to the core that last owned the line or to the LLC. Core fill
and evict messages keep the filter current, and a fill into a full set sends a
back-invalidation. The top level `stash_slice` holds the intake, a 128-line
buffer, the race tracker, the mesh interfaces and the AHB-Lite registers, and
four copies of the hardened partition `filter_part`, each with two filter banks
of 256 sets by 10 ways. The die is 376.704 x 442.800 um.

<img src="doc/images/stash_slice_routed.png" width="320" alt="Routed top level: four partitions in the north, the band with the line buffer in the south">

## Targets and results

The next table gives each target of the requirements against the latest
measured figure, with the run that gave it (records in `runs/`) and its
commit.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Mesh clock, SS 0.63 V 100 C | 833 ps | Partition: setup +0.84 ps and hold +1.16 ps in sign-off (worst of SS, FF, TT). Top: setup +9.62 ps and hold +6.77 ps in sign-off, 42 of 42 items at every corner and mode (partition timed on its Liberty views). Flat over both levels: setup +10.64 ps (SS), hold +6.77 ps (FF) | `filter_part_signoff_1`, `stash_slice_signoff_5`, `flat_2` | 8a944c8, 6cd0dc2, 2a4653f |
| Hint throughput | 99 per 100 cycles | 99 (hints), 100 (updates), full filter | testbench run `workload`, in `stash_slice_signoff_5` | 6cd0dc2 |
| Latency, hint to stash | at most 9 cycles | 9 | testbench run `latency`, in `stash_slice_signoff_5` | 6cd0dc2 |
| Testbench, mutants | 26 of 30, 14 of 20 in control logic | 12 runs, all pass. Mutants caught: top 30 of 30 and 20 of 20, partition 30 of 30 and 17 of 20 | `bench_2` | 4033ee4 |
| Coverage | 90% of lines and of branches | 982 of 985 lines, 348 of 349 branches (99.7%) | `bench_2` | 4033ee4 |
| Partition utilization | 62% | 62% at floorplan, 64.9% after repair | `filter_part_clock_2` | 964cf26 |
| Outline | fixed at RTL freeze | 376.704 x 442.800 um (166,805 um2) top, 168.264 x 168.480 um (28,349 um2) partition | `stash_slice_signoff_5`, `filter_part_signoff_1` | 6cd0dc2, 8a944c8 |
| Channels between partitions | at most 12 um | 11.98 um between the columns, 12.00 um between the rows | `stash_slice_route_4` (floorplan of `stash_slice_route_5`) | 1446933 |
| Aspect | at most 1.2 | 1.175 | `stash_slice_route_4` (floorplan of `stash_slice_route_5`) | 1446933 |
| Clock insertion from the corner pin | at most 645 ps | 534.9 to 587.7 ps at SS and 322.0 to 363.4 ps at FF over both levels, every register and SRAM clock pin | `flat_2` | 2a4653f |
| Clock skew over both levels | at most 120 ps | 52.8 ps at SS, 41.4 ps at FF | `flat_2` | 2a4653f |
| SLVT share | at most 32% | 0% (the flow reads RVT and LVT only) | `filter_part_synth_1` | 9b34dcf |
| Static IR drop | 1% partition, 2% top | Partition 0.62% (VDD) and 0.63% (VSS). Top, by the project's drop script: 1.54% (VDD) and 0.73% (VSS); sign-off's check reads 3.86% (VDD) and 3.05% (VSS) with each partition's current lumped at the middle of its pins (open, tool fault; the top's own cells 1.92% and 1.28%) | `filter_part_signoff_1`, `stash_slice_ir_1`, `stash_slice_ir_2`, `stash_slice_signoff_5` | 8a944c8, 1446933, 0c781a6, 6cd0dc2 |
| Power | none | 545.4 mW at TT, workload run (estimate: the SRAMs have typical-only models) | `stash_slice_signoff_5` | 6cd0dc2 |
| Cells | about 62,000 a partition, 32,000 top, 60 SRAMs; corrected from trial synthesis to 26,683, about 51,700 and 76 SRAMs | 26,683 a partition (10 ways) and 51,751 top, synthesized. 38,962 and 91,316 after layout, before fill | `filter_part_synth_1`, `filter_part_clock_2`, `stash_slice_route_5` | 9b34dcf, 964cf26, 2a4653f |
| SRAMs | 60 planned, 76 corrected | 76 (9 a bank at 10 ways, 4 line buffer) | `filter_part_synth_1` | 9b34dcf |

## Sign-off

The partition is signed off: its whole sign-off run ends in SIGNOFF PASS
with 27 checks passed (run `filter_part_signoff_1`, commit 8a944c8).

The top is not signed off. Its whole run on the final layout
(`stash_slice_signoff_5`, commit 6cd0dc2, 4 h 7 min) ends in SIGNOFF OPEN:
28 checks pass, among them slack at every corner and mode, clocks, sdc,
constrained and exceptions, electrical, DRC, LVS, routing, power, levels and
goals, and one check stays open. That check is the static drop (`ir`), listed
in `signoff/pending` as a tool fault. The check lumps each hardened
partition's whole current at the middle of its supply pins, so 78% of it
enters the four M7 straps nearest that column and the drop reads 3.86% (VDD)
and 3.05% (VSS) against the top's 2%. The project's drop script, with each
partition's current spread along its pins, passes at 1.54% and 0.73% on the
same grid (runs `stash_slice_ir_1`, `stash_slice_ir_2`). Only SIGNOFF PASS is
signed off, so the top stays open on that row.

Flat timing over both levels meets setup and hold at SS and FF in both
modes, insertion and skew over both levels are within their limits, and the
scan shift simulation passes on every chain of both routed levels (run
`flat_2`, on the final layouts). RTL freeze stands at commit f5f8cdc, and
both outlines are fixed in the floorplan scripts. `make signoff` has not yet
run from a clean checkout; the figures above come from runs on the
incremental build.

## Hand-off

`make handoff` builds the views that SoC integration takes into
`build/handoff/`: the slice GDS that sign-off judged, LEF abstracts and
Liberty views at SS, TT and FF of both levels, netlists, SPEF, SDC per mode,
the flat timing reports, and the generated pin order
(`doc/stash_slice_pin_order.txt`) and partition port budgets
(`doc/filter_part_port_budgets.txt`). It reads each view back and fails
where one is missing, empty or unreadable. `doc/integration.rst` is the
note that goes with them. Release 1.0 is not declared, because `make
signoff` and `make handoff` have not yet run from a clean checkout.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It runs the reference model's tests, the sign-off command's lock, design and
bench checks at both levels with the top's mutants and coverage, the
four-state reset check, the flows of both levels through the finish with
their router and equivalence checks, the floorplan and SRAM keep-out checks,
the early sign-off of both placed layouts, the feed point check, the
project's drop script on the routed top and its self-test, the self-tests of
the project's own checks, the SLVT share and the partition's scan shift.
It finished in 33 minutes on 15 cores from a clean clone with an empty
build folder and an empty HOME, beside a whole sign-off run of the top
(commit 9c2d6f5; later commits change only documents and run records). `make signoff` runs the whole sign-off of both levels and the
project's own checks of the final layouts (scan shift, flat timing, clock
insertion and skew, SLVT share, the top's drop, the floorplan checks, the
four-state reset check). `make model` runs the two protocol models, outside
CI.

The build needs the installed `signoff` command, the sign-off of this
project, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions and the steps that each runs,
with the ASAP7 platform under `$FLOW_HOME`. Results go to `build/`, which may
be a link to a folder elsewhere.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and the
  derivation of sizes and margins
- `doc/interface.rst`: ports, registers, behaviour and ordering, binding for
  verification
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/integration.rst`: the integration notes for the SoC
- `doc/coverage.rst`: line and branch coverage of the RTL
- `model/README.rst`: the protocol models and what they found
- `runs/`: the run table and a record of each run that decided something
