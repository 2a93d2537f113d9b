# Whitney-SF stash slice

Whitney-SF is one slice of the coherent I/O bridge of a 64-core SoC, in ASAP7
at 1.2 GHz. It takes untargeted stash hints with their 64-byte lines from the
I/O bridge, looks each line up in its share of an inclusive snoop filter, and
issues the stash to the core that last owned the line or to the LLC. Core fill
and evict messages keep the filter current, and a fill into a full set sends a
back-invalidation. The top level `stash_slice` holds the intake, a 128-line
buffer, the race tracker, the mesh interfaces and the AHB-Lite registers, and
four copies of the hardened partition `filter_part`, each with two filter banks
of 256 sets by 10 ways. The die is 376.704 x 442.800 um. Release 1.1 adds
functional ECO 1: the register `CLEAR`, which clears the error flag and the
counters without a mesh reset, with the `ID` version 0x02 (datasheet
section 8.5). It is made on the released routed top, and the partition
stays as released.

<img src="doc/images/stash_slice_eco1_routed.png" width="320" alt="Routed top level with ECO 1: four partitions in the north, the band with the line buffer in the south">

**Release 1.1.** Every figure of release 1.1 comes from commit c5dcb64, on
which `make signoff` and `make handoff` ran from a clean checkout with an
empty build folder and an empty HOME (run `release_4`, record in
`runs/release_4.rst`; later commits change only documents and run
records). Verdicts: the partition `filter_part` is signed off (SIGNOFF
PASS, 28 checks); the ECO'd top (`signoff/stash_slice_eco1.toml`) is not
(SIGNOFF OPEN: 29 checks pass and the static drop check stays open on a
tool row, with release 1.0's figures); the views passed their read-back
(HANDOFF PASS). `doc/release.rst` lists the views, the open rows and what
was and was not run.

**Release 1.0.** The released top without the ECO still builds from the
unchanged `rtl/`, `tb/` and flow scripts, and `make signoff-1.0` signs it
off. Its figures come from commit 960a397 (run `release_1`, repeated on
e72adc7 as run `release_2`, records in `runs/`): the partition SIGNOFF
PASS, the top SIGNOFF OPEN on the same drop check. `make signoff-1.0` in
run `release_4`'s build gave the same verdicts and figures.

| ECO 1 target | Limit | Measured | Run |
|---|---|---|---|
| Start cells kept | ports, pins, pin order, outline, placement | 0 changes in each (frozen check) | `release_4` |
| Cells added, removed, moved; nets rerouted | 190 to 250, 0, 0; 300 to 500 (specification section 13.3) | 200, 0, 0; 438 | `release_4` |
| Equivalence | proved against the patched RTL, fails against 1.0 | proved; not equivalent against 1.0 | `release_4` (proof); the self-test in CI and in `stash_slice_eco1_probe_1` |
| Slack, worst of SS, TT, FF in both modes | 0 | setup +9.62 ps, hold +6.77 ps (as in 1.0); ECO endpoints setup +41.08 ps, hold +12.74 ps | `release_4`; endpoints `stash_slice_eco1_1` |
| Throughput and latency on the patched RTL | 99 and 99 per 100 cycles, 9 cycles | 99 hints, 100 updates, 9 | `release_4` |
| A clear wins over an event of its cycle | assertion fails on a design that counts on top | fails on each of the three groups' bad designs | `stash_slice_eco1_probe_1` |
| Whole sign-off of the ECO'd top | SIGNOFF PASS | SIGNOFF OPEN on `ir` alone (29 checks passed): the drop check's tool fault of release 1.0, 3.86% and 3.05%, on the row `stash_slice_eco1:ir` | `release_4` |

## Targets and results

The next table gives each target of the requirements against the measured
figure of release 1.1, with the run that gave it (records in `runs/`) and
its commit. Release 1.0 (run `release_1`, commit 960a397) gave the same
figures but where a row says otherwise.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Mesh clock, SS 0.63 V 100 C | 833 ps | Partition: setup +0.84 ps and hold +1.16 ps in sign-off (worst of SS, FF, TT). Top: setup +9.62 ps and hold +6.77 ps in sign-off, 42 of 42 items at every corner and mode (partitions timed on their Liberty views). Flat over both levels: setup +10.64 ps (SS), hold +6.77 ps (FF) | `release_4` | c5dcb64 |
| Hint throughput | 99 per 100 cycles | 99 (hints), 100 (updates), full filter | testbench run `workload` on the patched copy, in `release_4` | c5dcb64 |
| Latency, hint to stash | at most 9 cycles | 9 | testbench run `latency` on the patched copy, in `release_4` | c5dcb64 |
| Testbench, mutants | 26 of 30, 14 of 20 in control logic | Top, on the patched copy: 12 runs pass (16 bench items), among them `clear` and two reset runs from a random and an all-ones start; mutants 30 of 30 and 20 of 20 (release 1.0: the same counts with `mixed` on slice 45 in place of `clear`). Partition: 11 runs pass (14 items) through the top's bench; mutants 30 of 30, and 17 of 20 in control logic by the top's bench alone; the partition's own bench catches 96 and 99, and 93 cannot be seen at the ports (specification section 11.4) | `release_4` | c5dcb64 |
| Coverage | 90% of lines and of branches | Top, patched copy: 994 of 997 lines, 363 of 364 branches (99.7%; release 1.0: 982 of 985 and 348 of 349). Partition: 272 of 272 lines, 81 of 81 branches (`release_1`) | `release_4` | c5dcb64 |
| Partition utilization | 62% | 62.5% at placement, 64.9% after repair | `release_1`, unchanged | 960a397 |
| Outline | fixed at RTL freeze | 376.704 x 442.800 um (166,805 um2) top, 168.264 x 168.480 um (28,349 um2) partition; the ECO changes neither (frozen check) | `release_4` | c5dcb64 |
| Channels between partitions | at most 12 um | 11.98 um between the columns, 12.00 um between the rows | `release_4` | c5dcb64 |
| Aspect | at most 1.2 | 1.175 | `release_4` | c5dcb64 |
| Clock insertion from the corner pin | at most 645 ps | at most 587.93 ps at SS and 363.44 ps at FF over both levels, every register and SRAM clock pin (release 1.0: 587.68 and 363.44) | `release_4` | c5dcb64 |
| Clock skew over both levels | at most 120 ps | 53.05 ps at SS, 41.44 ps at FF (release 1.0: 52.8 and 41.4) | `release_4` | c5dcb64 |
| SLVT share | at most 32% | 0% (the flow reads RVT and LVT only) | `release_4` | c5dcb64 |
| Static IR drop | 1% partition, 2% top | Partition 0.62% (VDD) and 0.63% (VSS) in sign-off. Top, by the project's drop script: 1.54% (VDD) and 0.73% (VSS); sign-off's check reads 3.86% (VDD) and 3.05% (VSS) with each partition's current lumped at the middle of its pins (open, tool fault; the top's own cells 1.92% and 1.28% in `release_1`) | `release_4` | c5dcb64 |
| Power | none | 545.4 mW at TT, workload run (estimate: the SRAMs have typical-only models) | `release_4` | c5dcb64 |
| Cells | about 62,000 a partition, 32,000 top, 60 SRAMs; corrected from trial synthesis to 26,683, about 51,700 and 76 SRAMs | 26,571 a partition in the synthesized netlist (sign-off's count); 35,400 placed cells a partition and 80,075 in the ECO'd top, without fill and tap cells (release 1.0's 79,875 and the ECO's 200; specification section 1 breaks 1.0's down) | `release_4` | c5dcb64 |
| SRAMs | 60 planned, 76 corrected | 76 (9 a bank at 10 ways, 4 line buffer) | `release_4` | c5dcb64 |

## Sign-off

The partition is signed off: its whole sign-off run ends in SIGNOFF PASS
with 28 checks passed (run `release_4`, commit c5dcb64, as in `release_1`).

The ECO'd top is not signed off. Its whole run on the ECO'd layout, in the
same `make signoff` (1 h 35 min), ends in SIGNOFF OPEN: 29 checks pass,
among them frozen (ports, pins, pin order, outline and placement of the
released top kept), slack at every corner and mode, clocks, sdc,
constrained and exceptions, electrical, DRC, LVS, routing, power, levels
and goals, and one check stays open. That check is the static drop (`ir`),
listed in `signoff/pending` as a tool fault for both the released and the
ECO'd top, whose supply grid and partitions are the same. The check lumps
each hardened partition's whole current at the middle of its supply pins,
so 78% of it enters the four M7 straps nearest that column and the drop
reads 3.86% (VDD) and 3.05% (VSS) against the top's 2%. The project's drop
script (`make top-drop`), with each partition's current spread along its
pins, stands in and passes at 1.54% and 0.73% on the same grid. Only
SIGNOFF PASS is signed off, so the top stays open on that row. Release
1.0's top ended the same way (runs `release_1` and `release_2`).

The project's own checks of the ECO'd layout all pass in the same run:
flat timing over both levels at SS and FF in both modes, clock insertion
and skew over both levels, scan shift on every chain of both levels, the
SLVT share, the top's drop script, the floorplan and SRAM keep-out checks,
the feed points and the four-state reset check of the patched copy. The
13 flops that the ECO adds are not on a scan chain (review finding E1-8,
accepted for 1.1). RTL freeze stands at commit f5f8cdc for `rtl/`; ECO 1
changes the RTL only through its patch in `eco/`. Both outlines are fixed
in the floorplan scripts.

## Hand-off

`make handoff`, after `make signoff`, builds the views that SoC
integration takes into `build/handoff/`, of the ECO'd slice and the
released partition: the slice GDS that sign-off judged, LEF abstracts and
Liberty views at SS, TT and FF of both levels, netlists, SPEF, SDC per mode
and corner, the flat timing reports, and the generated pin order
(`doc/stash_slice_pin_order.txt`) and partition port budgets
(`doc/filter_part_port_budgets.txt`). It reads each view back and fails
where one is missing, empty or unreadable; in run `release_4` it ended in
HANDOFF PASS, and the slice's LEF, its pin table, the pin order and the
port budgets came out byte-equal to release 1.0's (run `release_2`). `doc/integration.rst` is the note that goes with the views,
and `doc/release.rst` the release note.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It runs the reference model's tests of the released and the patched
sources, the sign-off command's lock, design and bench checks at both
levels with mutants at both levels and the top's coverage, the same checks
with mutants and coverage on the copy that ECO 1's patch makes, the
four-state reset check of both copies, the flows of both levels through the
finish with their router and equivalence checks, the ECO 1 stage with its
router check, its proof against the patched RTL and the proof's self-test
against the released RTL, the floorplan and SRAM keep-out checks, the early
sign-off of both placed layouts, the feed point check, the project's drop
script on the routed top and its self-test, the self-tests of the project's
own checks, the SLVT share and the partition's scan shift. It finished in
26 minutes (1,583 s) from a clean clone of commit c5dcb64 with an empty
build folder and an empty HOME, niced on 8 of the 15 cores beside run
`release_4`. `make signoff`
runs both flows and the ECO, the whole sign-off of the partition and of the
ECO'd top and the project's own checks of the final layouts (scan shift,
flat timing, clock insertion and skew, SLVT share, the top's drop, the
floorplan checks, the four-state reset check); for release 1.1 it took
2 h 3 min from a clean checkout with `make -j3 signoff THREADS=8
SIGNOFF_JOBS=8` (run `release_4`). `make signoff-1.0` does the same for the released top.
`make handoff` then builds the hand-off views, of the ECO'd slice and the
released partition. `make model` runs the two protocol models, outside CI;
it needs the model checker rumur (the distribution's `rumur` package).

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
- `doc/release.rst`: the release note of releases 1.0 and 1.1
- `eco/`: the patch of functional ECO 1 (RTL, reference model, testbench),
  which make applies to a copy of the sources
- `doc/coverage.rst`: line and branch coverage of the RTL
- `model/README.rst`: the protocol models and what they found
- `runs/`: the run table and a record of each run that decided something
