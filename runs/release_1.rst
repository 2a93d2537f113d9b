.. ===========================================================================
.. release_1.rst : make signoff and make handoff from a clean checkout
.. ===========================================================================

==========================================================================
Run release_1: ``make signoff`` and ``make handoff`` from a clean checkout
==========================================================================

Commit 960a397 was checked out into a new work tree whose ``build/`` was an
empty folder, and the next two commands ran there with an empty HOME and a
bare environment (``env -i`` with only PATH set), one after the other::

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=8
    make handoff THREADS=8

``make signoff`` started at 03:14:11 and ended at 05:34:37 with exit status
0 (8,426 s, 2 h 20 min); ``make handoff`` then ended at 05:36:26 with HANDOFF
PASS (109 s). The signoff command was version 1.6d. The run left
``runs/signoff.csv`` and the generated pin order and port budgets under
``doc/`` byte-identical to the committed files, and every routed layout
figure equal to those of runs filter_part_clock_2 (the partition's final
layout, after run filter_part_route_5) and stash_slice_route_5. The cell
counts below are placed cells as the specification's section 1 defines
them, with the flow's figure, which adds the tap cells, in parentheses.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS filter_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN stash_slice (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
   rebuilt, faults, record
   HANDOFF PASS

The partition is signed off. The top is not: its whole run passes every
check but ``ir``, which stays open on the tool row ``stash_slice:ir``.

2. Time line
============

+----------------------------------+---------------+----------+-----------------------------------+
| Step                             | From          | To       | Result                            |
+==================================+===============+==========+===================================+
| Partition flow, synthesis to GDS | 03:14:11      | 03:15:24 | 35,400 placed cells (38,962 with  |
| and views                        |               |          | taps), setup +0.1 ps, hold        |
|                                  |               |          | +2.8 ps at the finish, no router  |
|                                  |               |          | violation, equivalence proved     |
+----------------------------------+---------------+----------+-----------------------------------+
| Top flow, synthesis to GDS       | 03:15:24      | 03:18:51 | 79,875 placed cells (91,316 with  |
|                                  |               |          | taps), setup +7.5 ps, hold        |
|                                  |               |          | +7.7 ps at the finish, no router  |
|                                  |               |          | violation, equivalence proved     |
+----------------------------------+---------------+----------+-----------------------------------+
| Partition's whole sign-off run   | 03:15:25      | 03:26:33 | PASS, 28 checks                   |
+----------------------------------+---------------+----------+-----------------------------------+
| Top's whole sign-off run         | 03:26:37      | 05:12:26 | OPEN on ``ir``, 28 checks passed; |
|                                  |               |          | last check at 6,348 s             |
+----------------------------------+---------------+----------+-----------------------------------+
| Floorplan and keep-out checks,   | beside the    | 03:42:40 | all pass                          |
| feed points, four-state reset,   | runs above    |          |                                   |
| SLVT share, scan shift of both   |               |          |                                   |
| levels                           |               |          |                                   |
+----------------------------------+---------------+----------+-----------------------------------+
| Top's drop script, flat timing,  | 05:12:26      | 05:34:37 | all pass                          |
| clock insertion and skew         |               |          |                                   |
+----------------------------------+---------------+----------+-----------------------------------+
| ``make handoff``                 | 05:34:37      | 05:36:26 | HANDOFF PASS                      |
+----------------------------------+---------------+----------+-----------------------------------+

The top's functional-mode constraint audit, the run's slowest step, ran
from 03:50:43 to 05:10:22 (80 minutes, against 195 in run
stash_slice_signoff_5, where a CI rehearsal and other runs shared the
machine). Beside this run, the machine also ran a CI rehearsal of the same
commit (niced, on 8 of the 15 cores, 03:26 to 03:44: ``.ci/run`` passed in
1,099 s), an early flat timing run into a separate folder (04:47 to 05:12)
and a ``--only power,ir`` run of the top into a separate folder (05:13 to
05:31); none of them wrote into the run's build folder.

3. Checks and figures
=====================

+------------------------+--------------------------------------------------------------+
| Check                  | Figures                                                      |
+========================+==============================================================+
| Partition, slack       | setup +0.84 ps (SS), hold +1.16 ps (FF), worst of SS, TT and |
|                        | FF in both modes                                             |
+------------------------+--------------------------------------------------------------+
| Partition, bench,      | bench 14 of 14; lines 272 of 272, branches 81 of 81;         |
| coverage, mutants      | mutants 30 of 30, control 17 of 20 (survivors 93, 96 and 99, |
|                        | unobservable at the ports by the specification's section     |
|                        | 11.4)                                                        |
+------------------------+--------------------------------------------------------------+
| Partition, ir, power   | 0.619% (VDD) and 0.630% (VSS) against 1%; 121.4 mW at TT     |
+------------------------+--------------------------------------------------------------+
| Top, slack             | 42 of 42 items: setup +9.62 ps (func, SS), hold +6.77 ps     |
|                        | (FF), partitions timed on their Liberty views                |
+------------------------+--------------------------------------------------------------+
| Top, clocks, sdc,      | clocks 16 of 16 (port skew 9.97 ps at SS against 41.65,      |
| constrained,           | clock slew 32.8 ps at TT against 60), sdc 21 of 21,          |
| exceptions             | constrained 19 of 19, exceptions 3 of 3                      |
+------------------------+--------------------------------------------------------------+
| Top, bench, coverage,  | bench 16 of 16, both ``resets`` runs from a random and an    |
| mutants                | all-ones start; lines 982 of 985, branches 348 of 349;       |
|                        | mutants 30 of 30 (23 set aside by the command's rule and     |
|                        | redrawn), control 20 of 20                                   |
+------------------------+--------------------------------------------------------------+
| Top, drc, lvs,         | drc 3 of 3 (342 of the die's 1,710 windows, by the command's |
| routing, electrical    | sampling), lvs 7 of 7, routing 6 of 6 (wire 1,088,509 um),   |
|                        | electrical 13 of 13                                          |
+------------------------+--------------------------------------------------------------+
| Top, power, goals,     | 545.4 mW at TT on the run ``workload`` (estimate: the SRAMs  |
| levels                 | have typical-only models); goals 5 of 5 (hints 99, updates   |
|                        | 100, latency 9, die area 166,805 um2); levels 1 of 1         |
+------------------------+--------------------------------------------------------------+
| Top, ir (open)         | 3.8629% (VDD, 27.04 mV at u_part2) and 3.0523% (VSS) against |
|                        | 2%                                                           |
+------------------------+--------------------------------------------------------------+
| Scan shift             | partition 2 chains of 5,011 flops; top 10 chains of 30,440   |
|                        | flops over both levels: pass                                 |
+------------------------+--------------------------------------------------------------+
| Flat timing            | func: setup +10.64 ps (SS), hold +6.77 ps (FF); scan: hold   |
|                        | +10.24 ps (FF); every group of both modes at SS and FF met   |
+------------------------+--------------------------------------------------------------+
| Clock insertion, skew  | SS 587.68 ps and FF 363.44 ps at the latest pin against 645; |
|                        | skew 52.80 ps (SS) and 41.44 ps (FF) against 120             |
+------------------------+--------------------------------------------------------------+
| Top's drop script      | 1.536% (VDD) and 0.732% (VSS) against 2%, each partition's   |
|                        | current spread along its pins                                |
+------------------------+--------------------------------------------------------------+
| SLVT share             | 0 of 221,475 cells over both levels (RVT and LVT only)       |
+------------------------+--------------------------------------------------------------+
| Hand-off               | LEF 21 of 21 checks, Liberty SS, TT and FF of both levels    |
|                        | read back (396 and 1,390 pins), the slice path on its view   |
|                        | within tolerance of flat timing in all 8 comparisons         |
|                        | (narrowest margin 0.34 ps, SS late fall)                     |
+------------------------+--------------------------------------------------------------+

4. The open row, tried again
============================

The sign-off command of this run (1.6d) is newer than that of the runs
that first listed the row, so ``ir`` was judged afresh: it gives the same
3.8629% and 3.0523% as run stash_slice_signoff_5, in the whole run and in
the separate ``--only power,ir`` run. ``make drop-split`` on this run's drop
files gives the same split as run stash_slice_ir_2: at u_part2's worst node
20.94 of 27.04 mV lies along the two M7 straps beside the partition's pin
middle, 0.14 mV in the V6 array and 5.97 mV in the M6 pin's last 2.7 um,
with nothing between the feed points and M7; the four straps within 10 um
of the middle carry 78% (VDD) and 81% (VSS) of the partition's current,
against 12% if it were spread over the pins. The top's own cells read
1.917% (VDD) and 1.278% (VSS) in the check. The row stays as a tool fault,
with the project's drop script standing in for it.

5. Failed first attempt
=======================

The same command on commit fc93828 ended after 6 s: under ``make -j3`` the
SLVT share check read both final DEFs before any layout stage had run
(``fault: unreadable: build/filter_part/final/final.def: no such file``).
That check reads the final files as they stand, so it now runs after both
finish stages (commit 960a397), and the build folder was emptied before the
run above. The commit before that (fc93828) had already made flat timing,
the clock check and the drop script wait for the top's sign-off, whose
parasitics and recorded power they read.

6. Not covered by this run
==========================

The drc check judges 342 of the top's 1,710 windows by its own sampling.
Power and drop rest on typical-only SRAM models and are estimates. The
partition's bench runs from a random start state only through the top's
``resets`` runs, which hold all four partitions; the partition's own run
list starts from the simulator's default state.

After the run, in the same build, ``make handoff-selftest`` saw every
damaged input fail its read-back, and ``make model model-selftest`` passed
(message model 3,595,330 states in 77 s, pipeline model 2,495,446 states in
42 s, and each of the three faulty variants failed for its own reason), with
the model checker rumur 2025.02.02 installed from the distribution's
package.
