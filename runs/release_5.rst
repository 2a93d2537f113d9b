.. ===========================================================================
.. release_5.rst : make signoff and make handoff of speed grade 1300
.. ===========================================================================

================================================================================
Run release_5: ``make signoff`` and ``make handoff`` of speed grade 1300
================================================================================

Commit 9c34685 was cloned into a new work tree whose ``build/`` was a link
to an empty folder, and the next commands ran there with an empty HOME,
one after the other::

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=8
    make handoff THREADS=8
    make handoff-selftest-1300 THREADS=8
    make model THREADS=8

At that commit ``make signoff`` is ``make signoff-1300`` and ``make
handoff`` is ``make handoff-1300``. ``make signoff`` started at 00:59:09
and ended at 03:24:16 with exit status 0 (8,707 s, 2 h 25 min). The sign-off
command was version 1.6d. The run was meant to release the grade as 2.0;
its hand-off stopped on the slice's pin order (section 5), so the grade is
not released. Later commits add the generated files that this run wrote
(``runs/signoff.csv``, the grade's port budget table and the routed
pictures, copied from the run's tree), correct the hand-off judge's name
for the grade's port budget table, and point ``make signoff`` and ``make
handoff`` back at release 1.1.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS filter_part_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN stash_slice_1300 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
   rebuilt, faults, record
   HANDOFF stopped: the slice's pin order differs from release 1.1's (section 5)

The grade's partition is signed off. The grade's top is not: its whole run
passes every check but ``ir``, which stays open on the tool row
``stash_slice_1300:ir``: 4.1853% (VDD, 29.3 mV at ``u_part2``) and 3.3069%
(VSS, 23.1 mV at ``u_part3``) against 2%, with each partition's current
lumped at the middle of its supply pins. Release 1.1's top read 3.8629% and
3.0523% on the same grid; the grade's partitions draw 131.6 mW each against
121.4 mW. The project's drop script, with each partition's current spread
along its pins, passes at 1.665% (VDD) and 0.793% (VSS).

2. Time line
============

+----------------------------------+----------+----------+-----------------------------------+
| Step                             | From     | To       | Result                            |
+==================================+==========+==========+===================================+
| Partition flow, synthesis to GDS | 00:59:09 | 01:00:26 | final DEF byte-equal to the work  |
| and views                        |          |          | tree's build                      |
+----------------------------------+----------+----------+-----------------------------------+
| Top flow, synthesis to GDS       | 01:00    | 01:05:03 | final DEF byte-equal to the work  |
|                                  |          |          | tree's build (run                 |
|                                  |          |          | stash_slice_1300_route_1)         |
+----------------------------------+----------+----------+-----------------------------------+
| Partition's whole sign-off run   | 01:00:30 | 01:14:28 | PASS, 28 checks                   |
+----------------------------------+----------+----------+-----------------------------------+
| Top's whole sign-off run         | 01:14    | 03:02:48 | OPEN on ``ir``, 28 checks passed; |
|                                  |          |          | last check at 6,495 s             |
+----------------------------------+----------+----------+-----------------------------------+
| Own checks of the layouts        | beside   | 03:24:16 | all pass                          |
| (section 4)                      | and      |          |                                   |
|                                  | after    |          |                                   |
+----------------------------------+----------+----------+-----------------------------------+
| ``make handoff``                 | 03:24:16 | 03:34:27 | stopped at the pin order check    |
+----------------------------------+----------+----------+-----------------------------------+

Beside this run the machine ran one CI rehearsal of the same commit, niced,
from a clean clone with an empty HOME (00:59 to 01:37): ``.ci/run`` passed
in 2,231 s, with the grade's layout checks in it.

3. Checks of both levels
========================

The partition's whole run passed every check: lock, size, structure,
design, crossings, bench (14 items), coverage (lines and branches 100%),
mutants, rtl, equiv, gatesim, placement, grid, routing, drc, lvs, macros,
parasitics, corners, electrical, slack (36 items), clocks, sdc,
constrained, exceptions, power, ir (0.736%, 5.15 mV, against 1%) and goals.
The top's whole run gave the following.

.. code-block:: text

   PASS  lock         3 of 3      PASS  mutants      2 of 2
   PASS  size         2 of 2      PASS  power        4 of 4
   PASS  structure    7 of 7      PASS  parasitics   3 of 3
   PASS  design      14 of 14     PASS  electrical  13 of 13
   PASS  crossings    7 of 7      PASS  slack       42 of 42
   PASS  bench       16 of 16     PASS  corners     11 of 11
   PASS  placement    4 of 4      PASS  drc          3 of 3
   PASS  coverage     3 of 3      OPEN  ir           0 of 2
   PASS  grid         7 of 7      PASS  routing      6 of 6
   PASS  equiv        6 of 6      PASS  constrained 19 of 19
   PASS  rtl          6 of 6      PASS  clocks      16 of 16
   PASS  gatesim     24 of 24     PASS  exceptions   3 of 3
   PASS  lvs          7 of 7      PASS  sdc         21 of 21
   PASS  macros      11 of 11     PASS  levels       1 of 1
                                  PASS  goals        5 of 5

The following figures come from the two runs' reports.

+----------------------------------+------------------------+------------------------+
| Figure                           | ``filter_part_1300``   | ``stash_slice_1300``   |
+==================================+========================+========================+
| Period                           | 0.769 ns               | 0.769 ns (fabric 1.666 |
|                                  |                        | ns)                    |
+----------------------------------+------------------------+------------------------+
| Setup slack, worst corner        | +1.19 ps (SS)          | +4.35 ps (SS)          |
+----------------------------------+------------------------+------------------------+
| Hold slack, worst corner         | +0.21 ps (FF)          | +2.66 ps (FF)          |
+----------------------------------+------------------------+------------------------+
| Clock latency, skew, slew        | 212.7 ps, 23.1 ps,     | 531.1 ps, 26.0 ps,     |
|                                  | 34.3 ps                | 30.6 ps                |
+----------------------------------+------------------------+------------------------+
| Hint and update rate, latency    | 99, 100, 9 cycles      | 99, 100, 9 cycles      |
+----------------------------------+------------------------+------------------------+
| Lines and branches covered       | 100%, 100%             | 99.7%, 99.7%           |
+----------------------------------+------------------------+------------------------+
| Mutants caught, all and control  | 100%, 95%              | 100%, 100%             |
+----------------------------------+------------------------+------------------------+
| Cells in the synthesized netlist | 26,396                 | 50,788                 |
+----------------------------------+------------------------+------------------------+
| Placed cells, cell area,         | 34,840, 4,999.3 um2,   | 80,351, 10,649.5 um2,  |
| utilization                      | 64.2%                  | 79.1%                  |
+----------------------------------+------------------------+------------------------+
| Power at TT, workload run at     | 131.6 mW               | 591.2 mW               |
| 769 ps (estimate)                |                        |                        |
+----------------------------------+------------------------+------------------------+
| Static drop                      | 0.736%                 | 4.1853% (open, tool    |
|                                  |                        | row)                   |
+----------------------------------+------------------------+------------------------+

The bench, coverage and mutants ran on the patched copy of release 1.1's
sources, with the released testbench and runs unchanged; both benches ran
the workload for power at 769 ps (``+period_ns=0.769``).

4. Own checks of the layouts
============================

+----------------------------+--------------------------------------------------------------------------+
| Check                      | Result                                                                   |
+============================+==========================================================================+
| Flat timing, both levels   | SS func setup +5.91 ps (u_part1 rsp_valid to gen_result[3] entry[296]),  |
|                            | FF func hold +5.70 ps (br_hint_line[412]), FF scan hold +9.88 ps; 56     |
|                            | groups of corner, mode, check and instance, every one met; inside each   |
|                            | partition setup +10.05 ps and hold +9.99 ps at FF                        |
+----------------------------+--------------------------------------------------------------------------+
| Clock insertion and skew   | insertion at most 586.68 ps (SS) and 364.27 ps (FF), skew 59.39 ps (SS)  |
|                            | and 46.74 ps (FF), over both levels from the corner pin                  |
+----------------------------+--------------------------------------------------------------------------+
| Scan shift                 | top: 10 chains, 30,453 scan flops (13 more than release 1.1, those of    |
|                            | ECO 1), 20,884 shift cycles, no mismatch; partition: 2 chains of 2,505   |
|                            | and 2,506, pass                                                          |
+----------------------------+--------------------------------------------------------------------------+
| Top's drop script          | 1.665% (VDD) and 0.793% (VSS) against 2%, with 131.6 mW a partition      |
+----------------------------+--------------------------------------------------------------------------+
| SLVT share                 | 21.2% of the partition's cells, 16.1% of the top's, 19.3% over both      |
|                            | levels with four partitions                                              |
+----------------------------+--------------------------------------------------------------------------+
| Feed points, floorplan and | pass at both levels: partition 62.3% at placement, channels 11.98 and    |
| keep-out checks            | 12.00 um, aspect 1.175                                                   |
+----------------------------+--------------------------------------------------------------------------+
| Four-state reset check     | pass on the patched copy                                                 |
+----------------------------+--------------------------------------------------------------------------+

5. Hand-off
===========

``make handoff`` wrote and copied the views and stopped at the check that
the slice's pin order table equals release 1.1's committed one: every edge
holds the same pins, but 1,287 of the 1,390 stand elsewhere, up to 29.6 um
from their released places. The grade's top floorplan placed its pins
anew, on its own netlist, rather than at the released places; the outline,
the pins' edges and layers and the partition's pins (each pin's first shape
compared with release 1.1's abstract) are as released. The grade is
therefore not released as 2.0.

The rest of the hand-off then ran in the same tree with that check left
out (``make GRADE=1300 THREADS=8 -o handoff-tables handoff-views``, 146 s):
the LEF read-back, the twelve SDC files read back and the Liberty views
of both levels at SS, TT and FF passed, and the slice's view of
``mesh_stash_valid`` matched flat timing within 0.69 ps at SS and 0.23 ps
at FF. The judge passed 169 items and failed one, the partition's port
budget table, which it sought under release 1.1's name; the judge of
commit b6d4ab4, run on the same folder, passed all 170 (HANDOFF PASS).
``make handoff-selftest-1300`` had failed at first (1 s), since the
read-backs that it damages had not run; after them it passed (18 s), every
damaged view failing its read-back. ``make model`` passed in 121 s.

6. Releases 1.0 and 1.1
=======================

``make signoff-1.1`` and ``make signoff-1.0`` were not run on commit
9c34685. In the work tree at commit 62559c6, whose make files, flow scripts
and hooks are those of 9c34685, ``make THREADS=8 stash_slice_eco1-layout``
into an empty build folder rebuilt the partition, the released top and the
ECO'd top of release 1.1. Their final DEFs, the partition's LEF and its
slow Liberty view came out byte-equal to run release_4's. The grade's
changes to shared files leave every command of the 1.0 and 1.1 targets as
it was (``make -n`` compared before and after), but for the new layout
hook in each layout stage's list of inputs; the hook is called only by the
grade's top ECO.
