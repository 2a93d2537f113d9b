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

![Placed top level: four partitions in the north, the band with the line buffer in the south](doc/images/stash_slice_placed.png)

The design is **not signed off**, and RTL freeze is not declared. The
partition is routed and streamed to GDS, and sign-off passes every layout,
logic and timing check on it (run `filter_part_route_5`); its bench, gate
simulation, power and IR checks have not finished a whole run. The top level
is placed with its clock tree and meets setup by placement estimate, but its
global route overflows on 10,413 gcell edges (run `stash_slice_route_1`), so it
has no routed layout, GDS or sign-off run. Clock insertion over both levels
(about 790 ps against 645) and skew (about 250 ps against 120) are open. The
locked planned cell counts are twice the requirements' estimates, which is
listed as `limits_cells`. Every open item stands in `signoff/pending` with its
figure.

## Targets and results

The following table gives each target of the requirements against the latest
measured figure and the run that gave it (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Mesh clock, SS 0.63 V 100 C | 833 ps | Partition, routed: setup +5.1 ps and hold +0.2 ps in sign-off (worst of SS, FF, TT); top: setup +2.4 ps after the clock tree, placement estimate | `filter_part_route_5`, `stash_slice_clock_1` |
| Hint throughput | 99 per 100 cycles | 99 (hints), 100 (updates), full filter | testbench run `workload` |
| Latency, hint to stash | at most 9 cycles | 9 | testbench run `latency` |
| Testbench, mutants | 26 of 30, 14 of 20 in control logic | all 12 runs pass; mutants 29 of 30 and 19 of 20 (survivors: a triple bit error, which the specification leaves undefined, and all 128 line slots in use) | `bench_1`, sign-off `--only lock,design,bench,mutants` |
| Partition utilization | 62% | 61.8% at floorplan, 62.6% placed | `filter_part_place_2` |
| Channels between partitions | at most 12 um | 12 um | `stash_slice_clock_1` |
| Aspect | at most 1.2 | 1.175 (360.4 x 423.4 um) | `stash_slice_clock_1` |
| Clock insertion from the corner pin | at most 645 ps | about 790 ps at the partition SRAMs (open) | `stash_slice_clock_1` |
| Clock skew over both levels | at most 120 ps | about 250 ps (open) | `stash_slice_clock_1` |
| SLVT share | at most 32% | 0% (LVT and RVT only) | `filter_part_synth_1` |
| Static IR drop | 1% partition, 2% top | not run | |
| Cells | about 62,000 a partition, 32,000 top | 26,683 a partition (10 ways), 51,751 top, synthesized | `filter_part_synth_1` |
| SRAMs | 60 planned | 76 (9 a bank at 10 ways, 4 line buffer) | `filter_part_synth_1` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It finished in about 21 minutes on 15 cores from an empty build folder. It
runs the reference model's tests, the sign-off command's lock, design and
bench checks at both levels, the four-state reset check, the partition's flow
at full size through detailed routing with its router and equivalence checks,
the top's flow through the clock tree, the early sign-off of both placed
layouts, and the floorplan checks. `make signoff` runs the whole sign-off of
the partition. `make model` runs the two protocol models, outside CI.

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
- `model/README.rst`: the protocol models and what they found
- `runs/`: the run table and a record of each run that decided something
