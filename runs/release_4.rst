.. ===========================================================================
.. release_4.rst : make signoff and make handoff of release 1.1
.. ===========================================================================

==========================================================================
Run release_4: ``make signoff`` and ``make handoff`` of release 1.1
==========================================================================

Commit c5dcb64 was checked out into a new work tree whose ``build/`` was an
empty folder, and the next commands ran there with an empty HOME and a bare
environment (``env -i`` with only PATH, LANG and the Python path of the
layout viewer set), one after the other::

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=8
    make handoff THREADS=8
    make -j3 signoff-1.0 THREADS=8 SIGNOFF_JOBS=8

``make signoff`` started at 17:41:58 and ended at 19:45:15 with exit status
0 (7,397 s, 2 h 3 min); ``make handoff`` then ended at 19:56:00 with
HANDOFF PASS (645 s). The signoff command was version 1.6d. The run left
``runs/signoff.csv`` and the generated pin order and port budgets under
``doc/`` byte-identical to the committed files (``git status`` clean
after each command). Section 6 gives the third command's result.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS filter_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN stash_slice_eco1 (not signed off): 29 passed; open: ir; not applicable: antenna,
   rebuilt, faults, record
   HANDOFF PASS

The partition is signed off. The ECO'd top is not: its whole run passes
every check but ``ir``, which stays open on the tool row
``stash_slice_eco1:ir`` with the figures of release 1.0's row
``stash_slice:ir`` (3.8629% VDD, 27 mV at u_part2; 3.0523% VSS, 21.4 mV at
u_part3).

2. Time line
============

+----------------------------------+----------+----------+-----------------------------------+
| Step                             | From     | To       | Result                            |
+==================================+==========+==========+===================================+
| Partition flow, synthesis to GDS | 17:41:58 | 17:43:02 | the files of run release_1: the   |
| and views                        |          |          | three Liberty views byte-equal to |
|                                  |          |          | the work tree's build, which      |
|                                  |          |          | matches release_1                 |
+----------------------------------+----------+----------+-----------------------------------+
| Release 1.0 top flow, synthesis  | 17:43:00 | 17:45:33 | final DEF byte-equal to the work  |
| to the finish                    |          |          | tree's build (91,316 cells with   |
|                                  |          |          | taps, setup +7.5 ps, hold +7.7 ps |
|                                  |          |          | at the finish)                    |
+----------------------------------+----------+----------+-----------------------------------+
| ECO 1 stage: patched copy, its   | 17:41:59 | 17:46:23 | 198 cells and 2 repair buffers    |
| synthesis, the ECO on the routed |          |          | added, 366 nets routed again, no  |
| top, proof, GDS                  |          |          | router violation, equivalence     |
|                                  |          |          | proved; final DEF byte-equal to   |
|                                  |          |          | run stash_slice_eco1_1's          |
+----------------------------------+----------+----------+-----------------------------------+
| Partition's whole sign-off run   | 17:42:59 | 17:52:41 | PASS, 28 checks                   |
+----------------------------------+----------+----------+-----------------------------------+
| ECO'd top's whole sign-off run   | 17:52:44 | 19:27:24 | OPEN on ``ir``, 29 checks passed; |
|                                  |          |          | last check at 5,680 s             |
+----------------------------------+----------+----------+-----------------------------------+
| Own checks of the ECO'd layout   | beside   | 19:45:15 | all pass                          |
| (section 4)                      | and      |          |                                   |
|                                  | after    |          |                                   |
+----------------------------------+----------+----------+-----------------------------------+
| ``make handoff``                 | 19:45:15 | 19:56:00 | HANDOFF PASS                      |
+----------------------------------+----------+----------+-----------------------------------+

The view stages of the partition ran one after another (slow 17:42:52,
fast 17:42:57, typical 17:43:02), and the fast view has its 31,752 lines,
so the race that stopped run release_3 did not recur. Beside this run the
machine ran one CI rehearsal of the same commit (niced, from a clean clone
with an empty HOME, 17:45 to 18:11): ``.ci/run`` passed in 1,583 s.

3. Checks of the ECO'd top
==========================

.. code-block:: text

   PASS  lock         1 of 1      PASS  mutants      2 of 2
   PASS  size         2 of 2      PASS  macros      11 of 11
   PASS  structure    7 of 7      PASS  power        4 of 4
   PASS  crossings    7 of 7      PASS  parasitics   3 of 3
   PASS  bench       16 of 16     PASS  electrical  13 of 13
   PASS  design      14 of 14     PASS  slack       42 of 42
   PASS  frozen       5 of 5      PASS  corners     11 of 11
   PASS  coverage     3 of 3      PASS  drc          3 of 3
   PASS  equiv        6 of 6      OPEN  ir           0 of 2
   PASS  rtl          6 of 6      PASS  routing      6 of 6
   PASS  grid         7 of 7      PASS  constrained 19 of 19
   PASS  placement    4 of 4      PASS  clocks      16 of 16
   PASS  gatesim     24 of 24     PASS  exceptions   3 of 3
   PASS  lvs          7 of 7      PASS  sdc         21 of 21
   PASS  levels       1 of 1      PASS  goals       11 of 11

   figures: bench_hint_rate_pct=99 bench_update_rate_pct=100 bench_stash_latency_cycles=9
   synth_cells=51455 power_mw=545.45 period_ns=0.833 setup_slack_ns=0.009617
   hold_slack_ns=0.006772 timed_endpoints=46147 exceptions=15 excepted_endpoints=574

The frozen check found 0 changes to ports, pins, pin order, outline and
placement, with 200 cells added, 0 removed, resized or moved, and 438 nets
rerouted; the goals check holds those against the ECO's goals (190 to
250 added, 0 removed, 0 moved, 300 to 500 rerouted) and the requirements'
99 hints and 99 updates per 100 cycles and latency 9. The bench, coverage
and mutants ran on the patched copy, with the register block's clear
assertions (run stash_slice_eco1_probe_1).

4. Own checks of the ECO'd layout
=================================

+----------------------------+-------------------------------------------------------+
| Check                      | Result                                                |
+============================+=======================================================+
| Flat timing, both levels   | SS func setup +10.64 ps, FF func hold +6.77 ps, FF    |
|                            | scan hold +10.24 ps; no failing endpoint in either    |
|                            | mode at SS or FF                                      |
+----------------------------+-------------------------------------------------------+
| Clock insertion and skew   | insertion at most 587.93 ps (SS) and 363.44 ps (FF)   |
|                            | over 29,993 clock pins, skew 53.05 ps (SS) and        |
|                            | 41.44 ps (FF)                                         |
+----------------------------+-------------------------------------------------------+
| Scan shift                 | top: 10 chains, 30,440 scan flops, 20,856 shift       |
|                            | cycles, no mismatch; partition: pass                  |
+----------------------------+-------------------------------------------------------+
| Top's drop script          | 1.537% (VDD) and 0.732% (VSS) against 2%              |
+----------------------------+-------------------------------------------------------+
| SLVT share                 | 0% at both levels                                     |
+----------------------------+-------------------------------------------------------+
| Feed points, floorplan and | pass                                                  |
| keep-out checks            |                                                       |
+----------------------------+-------------------------------------------------------+
| Four-state reset check     | pass on the patched copy                              |
+----------------------------+-------------------------------------------------------+

Every figure equals that of run stash_slice_eco1_signoff_1.

5. Hand-off
===========

``make handoff`` took the slice from the ECO stage and its sign-off run and
the partition from the release 1.0 stages, wrote the views of the release
note's section 2 and read each back: the Liberty views of both levels at
SS, TT and FF (396 and 1,390 pins, as in the layouts), the twelve SDC
files written back unchanged with no helper sourced, the LEF abstracts,
the GDS with the partition merged (its copy equal to the file that
sign-off judged), and the slice's view of the path to ``mesh_stash_valid``
against flat timing within its tolerance in all eight comparisons (the
largest difference +0.840 ps against 1.178 ps, SS max fall).

Against the views of run release_2 (release 1.0, kept on this machine):
the slice's LEF, its pin table, the pin order and the port budgets are
byte-equal, so the ECO moved no pin and changed no obstruction; every view
of the partition is byte-equal but its SPEF files, which differ only in
their date line; the slice's GDS, netlist, SPEF and Liberty views differ,
as the ECO's cells and the loads they add on the register block's inputs
make them.

6. ``make signoff-1.0``
=======================

``make signoff-1.0`` ran in the same build after the two commands above,
from 20:00:56 to 22:04:55 with exit status 0 (7,439 s). It runs the
partition's whole sign-off again (20:01 to 20:11, SIGNOFF PASS with 28
checks, every figure as before, into the same run folder), the release 1.0
top's whole run (20:11 to 21:47) and the own checks on the release 1.0
layout:

.. code-block:: text

   SIGNOFF PASS filter_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN stash_slice (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
   rebuilt, faults, record

The release 1.0 top gave the figures of run release_1: setup +9.62 ps and
hold +6.77 ps in sign-off, the drop check 3.8629% and 3.0523% on its tool
row ``stash_slice:ir``, 545.4 mW; flat timing SS setup +10.64 ps and FF hold
+6.77 ps; insertion at most 587.68 ps (SS) and 363.44 ps (FF), skew
52.80 ps and 41.44 ps; scan shift, the drop script, the SLVT share and the
four-state reset check pass. ``runs/signoff.csv`` was left unchanged.

7. Not run
==========

- ``make handoff-selftest`` did not run on this build; it last ran on run
  release_1's.
- The model checker's ``make model`` did not run; the ECO changes no
  message of the protocol models.
