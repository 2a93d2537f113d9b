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
is 376.704 x 442.800 um and the mesh clock runs at 1.2 GHz. The register
`CLEAR` clears the error flag and the counters without a mesh reset ("Whitney-SF
stash slice: interface datasheet", section 8.5).

<img src="doc/images/stash_slice_routed.png" width="320" alt="Routed top level of release 1.2: four partitions in the north, the band with the line buffer in the south">

## Releases

Release 1.2 is the newest release. It repairs three defects of the top
level that releases 1.0 and 1.1 carry:

- a mesh reset could take a hint at the first clock edge after its
  assertion and lose it, with a stash valid or credit pulse still high;
- a hint held at the race check while the tracker's waiting places were
  full let its tracker entries go on their acknowledges, and then left with
  its lookup result, uncounted in `RACE_WAIT`;
- the slice took 3 to 4 cycles of each mesh credit loop instead of 2, so a
  mesh stop at the allowed 6-cycle loops got about 80 hints and updates per
  100 cycles.

**Release 1.2** was built and judged from a clean checkout of commit
e8ff264 with an empty build folder and HOME (run `release_6`): the partition
SIGNOFF PASS (28 checks), the top SIGNOFF OPEN (28 checks pass, and the
static drop check stays open on a tool row, as in every release), and the
project's own checks of both layouts pass. The hand-off builds and reads
back every view, but ends in HANDOFF FAIL on one comparison (see Hand-off). The top is laid out anew
on the same outline with every slice pin at its released place, so the SoC
floorplan takes it as it took release 1.1. The partition is release 1.0's
build. Two later commits added testbench checks against surviving mutants
(`doc/release.rst`, section 8.5), and the bench, mutant and coverage checks
of both levels passed again with them on commit 4a14022.

Releases 1.0 and 1.1 keep their figures (`doc/release.rst`) and carry these
defects. They are built at commit b9d837d, with `make signoff-1.0`, `make
signoff-1.1` and `make handoff-1.1`: release 1.1 is release 1.0's top with
functional ECO 1, applied on the routed top by `flow/stash_slice/eco1.tcl`
from the patch `eco/eco1.patch`. The patch, the ECO script, its make file
and its sign-off configuration (`signoff/stash_slice_eco1.toml`) stay in the
tree outside the build and CI, since release 1.2 is laid out anew from
sources that hold ECO 1.

**Speed grade 1300** (the same function at 1.3 GHz) is not released. It
was built and judged on release 1.1's RTL (run `release_5`), and its
hand-off stopped on moved slice pins (`doc/release.rst`, section 1). Its
flows now build both levels from release 1.2's RTL with every slice pin at
its released place, and close at 769 ps: setup +5.5 ps and hold +7.4 ps
after the ECO, and sign-off slack +5.29 ps and +6.29 ps (run
`stash_slice_1300_repair_1`). Its whole sign-off runs and hand-off have not
yet run on that RTL.

## Targets and results

The next table gives each target of the requirements against the measured
figures of release 1.2, all from run `release_6` on commit e8ff264 unless
a cell names another run (run records in `runs/`).

| Target | Limit | Release 1.2 at 833 ps (measured) |
|---|---|---|
| Mesh clock and slack, SS 0.63 V 100 C | 833 ps | Partition setup +0.84 ps and hold +1.16 ps in sign-off, worst of SS, TT and FF. Top setup +11.60 ps and hold +7.64 ps in sign-off, 42 of 42 items at every corner and mode with the partitions on their Liberty views. Flat over both levels +12.86 ps setup at SS and +7.90 ps hold at FF (+10.32 ps in scan mode), all 56 groups met |
| Hint throughput | 99 per 100 cycles | 100 hints and 100 updates per 100 cycles with the filter full and the mesh stop at 6 cycles on all four credit loops, testbench run `workload`. Each loop alone: 1.000 hints, updates and acknowledges a cycle, 0.500 acknowledges and back-invalidations a cycle on 8-cycle loops, the slice's part of each loop 2 cycles (run `credits`) |
| Latency, hint to stash | at most 9 cycles | 9, testbench run `latency` |
| Testbench and mutants | 26 of 30, 14 of 20 in control logic | Top 12 runs pass (16 bench items), with two reset runs from a random and an all-ones start. Mutants with the final bench (commit 4a14022): top 29 of 30 and 20 of 20 in control logic, the survivor (6) only delaying a back-invalidation, which the datasheet allows. Partition, 11 runs pass (14 items) through the top's bench, mutants 30 of 30 and 19 of 20 in control logic; 93 cannot be seen at the ports (specification section 11.4). Run `release_6`, on the bench of commit e8ff264, passed with top 29 of 30 and 19 of 20 and partition 29 of 30 and 19 of 20 |
| Coverage | 90% of lines and of branches | Top 1,017 of 1,020 lines and 369 of 370 branches (99.7%). Partition 100% and 100% |
| Partition utilization | 62% | 62.5% at placement, 64.9% after repair (release 1.0's build, unchanged) |
| Outline | fixed at RTL freeze | Top 376.704 x 442.800 um (166,805 um2), partition 168.264 x 168.480 um (28,349 um2), as released |
| Slice pins, order and places | as released | Every one of the 1,390 slice pins at its released place, from the released pin order table; the hand-off's table equals it |
| Channels between partitions | at most 12 um | 11.98 um between the columns, 12.00 um between the rows |
| Aspect | at most 1.2 | 1.175 |
| Clock insertion from the corner pin | at most 645 ps | At most 574.05 ps at SS and 367.38 ps at FF over both levels at every register and SRAM clock pin |
| Clock skew over both levels | at most 120 ps | 33.60 ps at SS, 51.47 ps at FF |
| SLVT share | at most 32% | 0%, as the flow reads RVT and LVT only |
| Static IR drop | 1% partition, 2% top | Partition 0.63% in sign-off. Top 1.536% (VDD) and 0.731% (VSS) by the project's drop script. Sign-off's check reads 3.8617% and 3.0513% with each partition's current lumped at the middle of its pins (open as a tool fault, row `stash_slice:ir`) |
| Power | none | 544.8 mW at TT in the workload run, an estimate because the SRAMs have typical-only models (121.4 mW a partition) |
| Cells | about 62,000 a partition and 32,000 top, corrected from trial synthesis to 26,683 and about 51,700 | 26,571 a partition and 53,340 top in the synthesized netlists (sign-off's count). Placed without fill and tap cells, 35,400 a partition and 79,892 top |
| SRAMs | 60 planned, 76 corrected | 76, with 9 a bank at 10 ways and 4 in the line buffer |
| Whole sign-off of both levels | SIGNOFF PASS | Partition SIGNOFF PASS (28 checks). Top SIGNOFF OPEN with 28 checks passed and the static drop check open on a tool row |

## Sign-off

Only SIGNOFF PASS is signed off. In every release the partition is signed
off and the top is not. The top's static drop check lumps each hardened
partition's whole current at the middle of its supply pins and reads
3.86% (VDD) and 3.05% (VSS) in release 1.2 against the top's 2%, so it stays open on a tool row in
`signoff/pending`. The project's drop script (`make top-drop`), which
spreads each partition's current along its pins, stands in and passes at
1.536% (VDD) and 0.731% (VSS) on the same grid. `doc/release.rst` gives the checks, the open
rows and the project's own checks of each release.

## Hand-off

`make handoff`, after `make signoff`, builds release 1.2's views that SoC
integration takes into `build/handoff/`: the slice GDS that sign-off
judged, LEF abstracts and Liberty views at SS, TT and FF of both levels,
netlists, SPEF, SDC per mode and corner, the flat timing reports, and the
generated pin order (`doc/stash_slice_pin_order.txt`) and partition port
budgets (`doc/filter_part_port_budgets.txt`). It reads each view back and
fails where one is missing, empty or unreadable, or where the slice's pin
order differs from the released table, which every layout keeps. It also
times one register-to-port path of the slice (to `mesh_stash_llc`) on the
slice's Liberty view and flat, and requires the two to agree within the
view's interpolation error. For release 1.2 every view is present and reads
back and the pin order equals the released table, but that comparison
fails: the view reads up to 1.01 ps later on the late paths and up to 0.63
ps earlier on the early paths than flat timing, against tolerances of 0.08
to 0.48 ps, so `make handoff` ends in HANDOFF FAIL (run `release_6`). The
view already differs from flat by that much at its own table loads, which
the tolerance does not cover. Every difference is on the safe side, later
for setup and earlier for hold, and it is listed as open.
`make handoff-1300`, after `make signoff-1300`, does the same for speed
grade 1300 into `build/handoff_1300/`. `doc/integration.rst` is the note
that goes with the views.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It runs the reference model's tests, the sign-off command's lock, design
and bench checks with mutants and coverage, the four-state reset check, and
the flows of both levels at 1.2 GHz and at 1.3 GHz (`make
check-layout-1300`) through detailed routing with their router checks,
equivalence proofs, floorplan checks and early sign-off. The top's drop
script and the self-tests of the project's own checks run in it too.

CI from a clean clone with an empty HOME passed on commit 4a14022, with
the final testbench, in 2,414 s (40 min), niced beside run `release_6`,
and on commit a67af3d, the last that changes what CI reads, in 2,471 s
(41 min), beside the hand-off of that run. Both rebuilt the final layouts
of both levels at both clocks byte for byte.

The other targets are given in the next table.

| Command | What it does |
|---|---|
| `make signoff` | Release 1.2: both flows to GDS, their whole sign-off runs and the project's own checks of the final layouts |
| `make handoff` | Release 1.2's hand-off views |
| `make signoff-1300` | The same for speed grade 1300, both levels built at 769 ps |
| `make handoff-1300` | Speed grade 1300's hand-off views |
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
- `doc/release.rst`: the release note of releases 1.0, 1.1 and 1.2 and of
  speed grade 1300
- `eco/`: the patch of functional ECO 1, which runs at commit b9d837d
- `doc/coverage.rst`: line and branch coverage of the RTL
- `model/README.rst`: the protocol models and what they found
- `runs/`: the run table and a record of each run that decided something
