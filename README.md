# Whitney-SF stash slice

Whitney-SF is one slice of the coherent I/O bridge of a 64-core SoC, in
ASAP7. It takes untargeted stash hints with their 64-byte lines from the
I/O bridge, looks each line up in its share of an inclusive snoop filter,
and issues the stash to the core that last owned the line or to the LLC.
Core fill and evict messages keep the filter current, and a fill into a
full set sends a back-invalidation. The top level `stash_slice` holds the
intake, a 128-line buffer, the race tracker, the mesh interfaces and the
AHB-Lite registers, and four copies of the hardened partition
`filter_part`, each with two filter banks of 256 sets by 10 ways. The die
is 376.704 x 442.800 um. Releases 1.0 and 1.1 run the mesh clock at
1.2 GHz. Release 1.1 adds functional ECO 1, the register `CLEAR`, which
clears the error flag and the counters without a mesh reset, with the `ID`
version 0x02 ("Whitney-SF stash slice: interface datasheet", section 8.5).
Speed grade 1300 implements release 1.1's function again at 1.3 GHz on the
same outlines and ports; it is built and signed off but not yet released
(see Releases).

<img src="doc/images/stash_slice_1300_routed.png" width="320" alt="Routed top level of speed grade 1300: four partitions in the north, the band with the line buffer in the south">

## Releases

Release 1.1 is the newest declared release. Releases 1.0 and 1.1 keep
their own make targets and their figures, and `doc/release.rst` gives the
verdicts of each release with the commit and the run that gave them, its
views and what was and was not run.

**Speed grade 1300, not declared as release 2.0.** Commit 9c34685 was built
and judged from a clean checkout (run `release_5`): the partition is signed
off (SIGNOFF PASS, 28 checks), the top is not (SIGNOFF OPEN: 28 checks pass
and the static drop check stays open on a tool row), and the project's own
checks of both layouts pass. Its hand-off stopped: the slice's pins are
placed anew by the grade's top floorplan: each edge keeps its set of pins,
but 1,287 of the 1,390 stand up to 29.6 um from release 1.1's places, so
the SoC floorplan cannot take the grade unchanged. The grade is therefore not released. The views read back in a
second step past that table (`doc/release.rst`, section 1). The grade's
floorplan now places the pins at the released places, and the flow closes
on them (run `stash_slice_1300_pins_1`); the whole sign-off runs and the
hand-off have not yet run on that layout.

**Release 1.1** (commit c5dcb64, run `release_4`) and **release 1.0**
(commit 960a397, run `release_1`): the partition SIGNOFF PASS, the top
SIGNOFF OPEN on the same drop check, HANDOFF PASS.

## Targets and results

Every figure of speed grade 1300 comes from run `release_5` on commit 9c34685.
The next table gives each target of the requirements against the measured
figures of release 1.1 and of speed grade 1300 (run records in `runs/`). A 1.1
figure comes from the run and commit in its column's heading unless the cell
names another. Release 1.0 (run `release_1`, commit 960a397) gave the same
figures as 1.1 except where a cell says otherwise.

| Target | Limit | 1.1 at 833 ps (measured, run `release_4`, commit c5dcb64) | Grade 1300 at 769 ps (measured, not released) |
|---|---|---|---|
| Mesh clock and slack, SS 0.63 V 100 C | 833 ps for 1.x, 769 ps for the grade | Partition setup +0.84 ps and hold +1.16 ps in sign-off, worst of SS, TT and FF. Top setup +9.62 ps and hold +6.77 ps in sign-off, 42 of 42 items at every corner and mode with the partitions on their Liberty views. Flat over both levels +10.64 ps setup at SS and +6.77 ps hold at FF | Partition setup +1.19 ps and hold +0.21 ps in sign-off, worst of SS, TT and FF. Top setup +4.35 ps and hold +2.66 ps in sign-off, 42 of 42 items. Flat over both levels +5.91 ps setup at SS and +5.70 ps hold at FF |
| Hint throughput | 99 per 100 cycles | 99 hints and 100 updates with the filter full, testbench run `workload` on the patched copy | 99 hints and 100 updates, run `workload` on the patched copy |
| Latency, hint to stash | at most 9 cycles | 9, testbench run `latency` on the patched copy | 9, run `latency` on the patched copy |
| Testbench and mutants | 26 of 30, 14 of 20 in control logic | Top on the patched copy, 12 runs pass (16 bench items) with `clear` and two reset runs from a random and an all-ones start, mutants 30 of 30 and 20 of 20 (1.0 the same counts with `mixed` on slice 45 in place of `clear`). Partition, 11 runs pass (14 items) through the top's bench, mutants 30 of 30 and 17 of 20 in control logic by the top's bench alone. The partition's own bench catches 96 and 99, and 93 cannot be seen at the ports (specification section 11.4) | Top 16 bench items pass, every mutant caught (100%, and 100% in control logic). Partition 14 items through the top's bench, 100% of mutants and 85% in control logic by the top's bench alone, with 93 the survivor as in 1.1 |
| Coverage | 90% of lines and of branches | Top on the patched copy 994 of 997 lines and 363 of 364 branches, 99.7% (1.0 982 of 985 and 348 of 349). Partition 272 of 272 lines and 81 of 81 branches (run `release_1`) | Top 99.7% of lines and 99.7% of branches. Partition 100% and 100% |
| Partition utilization | 62% | 62.5% at placement, 64.9% after repair (run `release_1`, commit 960a397, unchanged in 1.1) | 62.3% at placement, 64.2% after repair |
| Outline | fixed at RTL freeze | Top 376.704 x 442.800 um (166,805 um2), partition 168.264 x 168.480 um (28,349 um2), neither changed by the ECO (frozen check) | As 1.1: top 376.704 x 442.800 um, partition 168.264 x 168.480 um (die area goals met) |
| Slice pins, order and places | as released (speed grade) | Frozen by the ECO (0 changes) | Missed in run `release_5`: each edge keeps its pins, but 1,287 of 1,390 stand up to 29.6 um from release 1.1's places. Every pin at its released place since run `stash_slice_1300_pins_1`, not yet signed off |
| Channels between partitions | at most 12 um | 11.98 um between the columns, 12.00 um between the rows | 11.98 um between the columns, 12.00 um between the rows |
| Aspect | at most 1.2 | 1.175 | 1.175 |
| Clock insertion from the corner pin | at most 645 ps | At most 587.93 ps at SS and 363.44 ps at FF over both levels at every register and SRAM clock pin (1.0 587.68 and 363.44) | At most 586.68 ps at SS and 364.27 ps at FF over both levels |
| Clock skew over both levels | at most 120 ps | 53.05 ps at SS, 41.44 ps at FF (1.0 52.8 and 41.4) | 59.39 ps at SS, 46.74 ps at FF |
| SLVT share | at most 32% | 0%, as the flow reads RVT and LVT only | 21.2% of the partition's cells and 16.1% of the top's |
| Static IR drop | 1% partition, 2% top | Partition 0.62% (VDD) and 0.63% (VSS) in sign-off. Top 1.54% (VDD) and 0.73% (VSS) by the project's drop script. Sign-off's check reads 3.86% and 3.05% with each partition's current lumped at the middle of its pins (open as a tool fault, the top's own cells 1.92% and 1.28% in run `release_1`) | Partition 0.74% in sign-off. Top 1.665% (VDD) and 0.793% (VSS) by the project's drop script. Sign-off's check reads 4.19% and 3.31% with each partition's current lumped (open, tool row `stash_slice_1300:ir`) |
| Power | none | 545.4 mW at TT in the workload run, an estimate because the SRAMs have typical-only models | 591.2 mW at TT in the workload run at 769 ps (estimate), 131.6 mW a partition |
| Cells | about 62,000 a partition and 32,000 top, corrected from trial synthesis to 26,683 and about 51,700 | 26,571 a partition in the synthesized netlist (sign-off's count). Placed without fill and tap cells, 35,400 a partition and 80,075 in the ECO'd top (release 1.0's 79,875 and the ECO's 200) | 26,396 a partition and 50,788 top in the synthesized netlists. Placed without fill and tap cells, 34,840 a partition and 80,351 top |
| SRAMs | 60 planned, 76 corrected | 76, with 9 a bank at 10 ways and 4 in the line buffer | 76 |
| Whole sign-off of both levels | SIGNOFF PASS | Partition SIGNOFF PASS (28 checks). ECO'd top SIGNOFF OPEN with 29 checks passed and the static drop check open on a tool row | Partition SIGNOFF PASS (28 checks). Top SIGNOFF OPEN with 28 checks passed and the static drop check open on a tool row |

## Sign-off

Only SIGNOFF PASS is signed off. In every release and in speed grade 1300
the partition is signed off and the top is not. The top's static drop check lumps each hardened
partition's whole current at the middle of its supply pins and reads
4.19% (VDD) and 3.31% (VSS) in speed grade 1300 (3.86% and 3.05% in 1.0 and 1.1)
against the top's 2%, so it stays open on a tool row in `signoff/pending`.
The project's drop script (`make top-drop`), which spreads each
partition's current along its pins, stands in and passes at 1.665% and
0.793% (1.54% and 0.73%) on the same grid. `doc/release.rst`
gives the checks, the open rows and the project's own checks of each
release.

## Hand-off

`make handoff`, after `make signoff`, builds release 1.1's views that SoC
integration takes into `build/handoff/`: the slice GDS that sign-off
judged, LEF abstracts and Liberty views at SS, TT and FF of both levels,
netlists, SPEF, SDC per mode and corner, the flat timing reports, and the
generated pin order (`doc/stash_slice_pin_order.txt`) and partition port
budgets (`doc/filter_part_port_budgets.txt`). It reads each view back and
fails where one is missing, empty or unreadable (HANDOFF PASS in run
`release_4`). `make handoff-1300`, after `make signoff-1300`, does the same
for speed grade 1300 into `build/handoff_1300/`, and also fails unless the
slice's pin order equals release 1.1's, which it does not yet.
`doc/integration.rst` is the note that goes with the views.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It runs the reference model's tests, the sign-off command's lock, design
and bench checks with mutants and coverage on the released and the patched
sources, the four-state reset check, and the released flows of both levels
and those of speed grade 1300 through detailed routing with their
router checks, equivalence proofs, floorplan checks and early sign-off
(`make check-layout-1300` for the grade). The ECO 1 stage with its proof,
the top's drop script and the self-tests of the project's own checks run
in it too.

CI from a clean clone with an empty HOME passed on commit 9c34685 in
2,231 s (37 min), niced beside run `release_5`, and on commit 92ff8f2,
the last that changes what CI reads, in 1,913 s (32 min).

The other targets are given in the next table.

| Command | What it does |
|---|---|
| `make signoff` | Release 1.1 (`make signoff-1.1`): both flows, the ECO and the ECO'd top to GDS, their whole sign-off runs and the project's own checks of the final layouts |
| `make handoff` | Release 1.1's hand-off views (`make handoff-1.1`) |
| `make signoff-1300` | The same for speed grade 1300, both levels built anew at 769 ps |
| `make handoff-1300` | Speed grade 1300's hand-off views, which stop while its pin order differs from release 1.1's |
| `make signoff-1.0` | The same for release 1.0's top without the ECO |
| `make model` | The two protocol models, outside CI, with the model checker rumur (the distribution's `rumur` package) |

The build needs the installed `signoff` command, the sign-off of this
project, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions and the steps that each runs,
with the ASAP7 platform under `$FLOW_HOME`. Results go to `build/`, which
may be a link to a folder elsewhere.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and the
  derivation of sizes and margins
- `doc/interface.rst`: ports, registers, behaviour and ordering, binding for
  verification
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/integration.rst`: the integration notes for the SoC
- `doc/release.rst`: the release note of releases 1.0 and 1.1 and of speed
  grade 1300
- `eco/`: the patch of functional ECO 1 (RTL, reference model, testbench),
  which make applies to a copy of the sources
- `doc/coverage.rst`: line and branch coverage of the RTL
- `model/README.rst`: the protocol models and what they found
- `runs/`: the run table and a record of each run that decided something
