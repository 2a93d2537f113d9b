# Whitney-SF stash slice

Whitney-SF is one slice of the coherent I/O bridge of a 64-core SoC, in ASAP7
at 1.2 GHz. It takes untargeted stash hints with their 64-byte lines from the
I/O bridge, looks each line up in its share of an inclusive snoop filter, and
issues the stash to the core that last owned the line or to the LLC. Core fill
and evict messages keep the filter current, and a fill into a full set sends a
back-invalidation. The top level `stash_slice` holds the intake, a 128-line
buffer, the race tracker, the mesh interfaces and the AHB-Lite registers, and
four copies of the hardened partition `filter_part`, each with two filter banks
of 256 sets by 10 ways.

![Routed top level: four partitions in the north, the band with the line buffer in the south](doc/images/stash_slice_routed.png)

## Status

RTL freeze is declared at commit f5f8cdc, the last that changed `rtl/`. A
later change to the RTL needs a reason from a report, a review or a failing
test.

Both levels are routed with no global route overflow and no router
violation, and streamed to GDS, the top with the partition GDS merged. The
die is 376.704 x 442.800 um. The partition meets setup by 0.8 ps and hold by
1.2 ps in sign-off's slack check at the worst of SS, FF and TT (run
`filter_part_clock_2`). The routed top meets setup by 7.5 ps and hold by
7.7 ps in the flow after its timing ECO at the same corners (run
`stash_slice_route_5`), and sign-off's slack check passes at every corner
and mode. The routed netlists of both levels prove equal to
their RTL, the top's with the partitions as black boxes. Trial synthesis
corrected the planned sizes to 26,683 cells a partition, about 51,700 at the
top and 76 SRAMs. Known misses stand in `signoff/pending` with their figures.

### Sign-off

The partition is signed off: its whole sign-off run ends in SIGNOFF PASS
with 27 checks passed, and its figures are recorded in `runs/signoff.csv`
(run `filter_part_signoff_1`). The top is not signed off. Its first
whole run to end (`stash_slice_signoff_3`, on the layout of run
`stash_slice_route_4`) gives SIGNOFF FAIL with 23 checks passed, among them
slack at every corner and mode (setup +9.58 ps, hold +7.13 ps), gate-level
simulation, LVS, DRC, routing and power (545.4 mW); its figures are in
`runs/signoff.csv`. What it left:

- clocks, sdc, constrained and exceptions stopped on a time-out: the
  functional-mode audit at SS, which they share, had not finished after
  180 minutes. The configuration now allows more (patience 8), and the
  four stand in `signoff/pending` until a whole run ends with them. The
  early sign-off of the placed top passes sdc, constrained and exceptions
  in CI.
- One input, `br_hint_header[0]`, met logic without a buffer. The ECO now
  buffers logic on port nets (run `stash_slice_route_5`, the final layout),
  where the electrical check passes 13 of 13 and the routing check 6 of 6.
- Sign-off's drop check ties a hardened partition's current to the middle
  of each of its pins, which is listed as a tool fault (`stash_slice:ir`,
  3.86% and 3.05% against 2%); the project's drop script stands in for the
  partitions' part and gives 1.54% (VDD) and 0.73% (VSS) on the final
  layout (runs `stash_slice_ir_1`, `stash_slice_route_5`).

A whole run on the final layout (`stash_slice_signoff_4`) was ended by the
machine's out-of-memory killer after 71 minutes; the checks it had reported
are in its record. Flat timing over both levels meets setup and hold at SS
and FF in both modes, insertion and skew over both levels are within their
limits, and the scan shift simulation passes on every chain of both routed
levels (run `flat_2`, on the final layout).

## Targets and results

The following table gives each target of the requirements against the latest
measured figure and the run that gave it (records in `runs/`). Figures over
both levels come from the sign-off runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Mesh clock, SS 0.63 V 100 C | 833 ps | Partition: setup +0.8 ps and hold +1.2 ps in sign-off's slack check (worst of SS, FF, TT). Top: setup +7.5 ps and hold +7.7 ps in the flow after the ECO (worst of SS, FF, TT); sign-off's slack check passes 42 of 42 (every corner and mode). Flat over both levels: setup +10.64 ps (SS), hold +6.77 ps (FF) | `filter_part_clock_2`, `stash_slice_route_5`, `stash_slice_signoff_4`, `flat_2` |
| Hint throughput | 99 per 100 cycles | 99 (hints), 100 (updates), full filter | testbench run `workload` |
| Latency, hint to stash | at most 9 cycles | 9 | testbench run `latency` |
| Testbench, mutants | 26 of 30, 14 of 20 in control logic | All 12 runs pass. Mutants caught: partition 28 of 30 and 17 of 20, top 28 of 30 and 19 of 20 | `bench_1`, sign-off mutants check |
| Coverage | 90% of lines and of branches | 982 of 985 lines, 348 of 349 branches (99.7%) | sign-off coverage check |
| Partition utilization | 62% | 62% at floorplan, 64.9% after repair | `filter_part_clock_2` |
| Channels between partitions | at most 12 um | 11.98 um between the columns, 12.00 um between the rows | `stash_slice_route_4` (floorplan of `stash_slice_route_5`) |
| Aspect | at most 1.2 | 1.175 (376.7 x 442.8 um) | `stash_slice_route_4` (floorplan of `stash_slice_route_5`) |
| Clock insertion from the corner pin | at most 645 ps | 534.9 to 587.7 ps at SS and 322.0 to 363.4 ps at FF over both levels, every register and SRAM clock pin (partition's own tree 212 to 240 ps at SS) | `flat_2` |
| Clock skew over both levels | at most 120 ps | 52.8 ps at SS, 41.4 ps at FF | `flat_2` |
| SLVT share | at most 32% | 0% (the flow reads RVT and LVT only) | `filter_part_synth_1` |
| Static IR drop | 1% partition, 2% top | Partition 0.62% (VDD) and 0.63% (VSS) at its pins. Top, partitions' part by the project's drop script: 1.54% (VDD) and 0.73% (VSS) on the final layout; sign-off's check reads 3.86% (VDD) and 3.05% (VSS), with each partition's current tied to the middle of its pins (open, tool fault) | `filter_part_signoff_1`, `stash_slice_ir_1`, `stash_slice_route_5`, `stash_slice_signoff_4` |
| Cells | about 62,000 a partition, 32,000 top, 60 SRAMs; corrected from trial synthesis to 26,683, about 51,700 and 76 SRAMs | 26,683 a partition (10 ways) and 51,751 top, synthesized. 38,962 and 91,316 after layout, before fill | `filter_part_synth_1`, `filter_part_clock_2`, `stash_slice_route_5` |
| SRAMs | 60 planned | 76 (9 a bank at 10 ways, 4 line buffer) | `filter_part_synth_1` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It runs the reference model's tests, the sign-off command's lock, design and
bench checks at both levels with the top's mutants and coverage, the
four-state reset check, the flows of both levels through the finish with
their router and equivalence checks, the floorplan checks, the early
sign-off of both placed layouts, the feed point check, the project's drop
script on the routed top and its self-test, the self-tests of the
project's own checks, the SLVT share and the partition's scan shift. It
finished in 34 minutes on 15 cores, beside a sign-off run of 7 cores,
from an empty build folder with an empty HOME (commit 18a4360). `make signoff` runs the whole sign-off of both levels and
the project's own checks of the final layouts (scan shift, flat timing,
clock insertion and skew, SLVT share, the top's drop). `make model` runs the two protocol
models, outside CI.

The build needs the installed `signoff` command, the sign-off of this project,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with the ASAP7 platform under `$FLOW_HOME`. Results go to
`build/`, which may be a link to a folder elsewhere.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and the
  derivation of sizes and margins
- `doc/interface.rst`: ports, registers, behaviour and ordering, binding for
  verification
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/integration.rst`: what the SoC integration must provide and receive
- `doc/coverage.rst`: line and branch coverage of the RTL
- `model/README.rst`: the protocol models and what they found
- `runs/`: the run table and a record of each run that decided something
