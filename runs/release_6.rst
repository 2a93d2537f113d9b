.. ===========================================================================
.. release_6.rst : make signoff and make handoff of release 1.2
.. ===========================================================================

===================================================================
Run release_6: make signoff and make handoff of release 1.2
===================================================================

1. Summary
==========

A clean checkout of commit e8ff264, the repaired RTL and its testbench with
the top laid out anew, was built and judged in ``/work/rel6`` with an empty
build folder and an empty HOME, by ``make -j3 signoff THREADS=8
SIGNOFF_JOBS=8``, then ``make handoff THREADS=8`` and ``make model``. The
sign-off target started at 15:52:26 and ended at 18:32 with exit status 0
(2 h 40 min), beside two testbench runs of other work and, from 18:00, a CI
rehearsal.

.. code-block:: text

   SIGNOFF PASS filter_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN stash_slice (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS
   CLOCK CHECK PASS

The partition is signed off. The top passes every check but ``ir``, which
stays open on the tool row ``stash_slice:ir``:

.. code-block:: text

   fail drop/VDD: 3.8617 % (at most 2), 27 mV at u_part2 (98.244, 356.217)
   fail drop/VSS: 3.0513 % (at most 2), 21.4 mV at u_part3 (278.484, 355.833)

The project's drop script, with each partition's current spread along its
pins, passes at 1.536% (VDD) and 0.731% (VSS).

2. Time line
============

+----------------------------------+----------+----------+-----------------------------------+
| Step                             | From     | To       | Result                            |
+==================================+==========+==========+===================================+
| Partition flow, synthesis to GDS | 15:52:26 | 15:54:51 | final DEF byte-equal to the work  |
| and views                        |          |          | tree's build                      |
+----------------------------------+----------+----------+-----------------------------------+
| Top flow, synthesis to GDS       | 15:54    | 16:03:14 | final DEF byte-equal to the work  |
|                                  |          |          | tree's build (run                 |
|                                  |          |          | stash_slice_repair_1)             |
+----------------------------------+----------+----------+-----------------------------------+
| Partition's whole sign-off run   | after    | 16:20:37 | PASS, 28 checks                   |
|                                  | its flow |          |                                   |
+----------------------------------+----------+----------+-----------------------------------+
| Top's whole sign-off run         | after    | 18:04:52 | OPEN on ``ir``, 28 checks passed  |
|                                  | its flow |          |                                   |
+----------------------------------+----------+----------+-----------------------------------+
| Own checks of the layouts        | beside   | 18:32    | all pass                          |
| (section 4)                      | and      |          |                                   |
|                                  | after    |          |                                   |
+----------------------------------+----------+----------+-----------------------------------+
| ``make handoff``                 | 18:32    | 18:50:03 | failed: the chosen port has two   |
|                                  |          |          | start points                      |
+----------------------------------+----------+----------+-----------------------------------+
| ``make handoff`` at commit       | 18:51:27 | 19:10:07 | HANDOFF FAIL, 8 of 214 items      |
| a67af3d                          |          |          | (view against flat)               |
+----------------------------------+----------+----------+-----------------------------------+
| ``make model``                   | 19:10    | 19:13    | both models pass                  |
+----------------------------------+----------+----------+-----------------------------------+

3. Checks of both levels
========================

The partition's whole run passed every check, with setup +0.84 ps and hold
+1.16 ps at the worst of SS, TT and FF in both modes, its drop at 0.63%,
coverage 100% of lines and branches, and mutants 29 of 30 and 19 of 20 in
control logic through the top's bench (survivors 18 and 93).

The top's whole run passed 28 checks: slack 42 of 42 items (setup +11.60 ps,
hold +7.64 ps), clocks, sdc, constrained, exceptions, electrical 13 of 13,
drc, lvs, routing, power (544.8 mW at TT in the workload run), gatesim 24
of 24, equiv, rtl, crossings, structure, size (53,015 cells, buffers and
ties aside), placement, macros, grid, corners, parasitics, levels, goals,
lock, design, bench 16 of 16 (hint and update rates 100, latency 9),
coverage (1,017 of 1,020 lines, 369 of 370 branches) and mutants 29 of 30
and 19 of 20 in control logic (survivors 6 and 105).

4. Own checks
=============

+----------------------------+--------------------------------------------------------------------+
| Check                      | Result                                                             |
+============================+====================================================================+
| Flat timing, both levels   | SS func setup +12.86 ps (u_part0 rsp_valid to gen_result[0]        |
|                            | entry[439]), FF func hold +7.90 ps, FF scan hold +10.32 ps, all 56 |
|                            | groups met                                                         |
+----------------------------+--------------------------------------------------------------------+
| Clock check                | Insertion at most 574.05 ps (SS) and 367.38 ps (FF), skew 33.60 ps |
|                            | and 51.47 ps over both levels                                      |
+----------------------------+--------------------------------------------------------------------+
| Scan shift                 | Both levels pass, every chain                                      |
+----------------------------+--------------------------------------------------------------------+
| Top's drop script          | 1.536% (VDD), 0.731% (VSS)                                         |
+----------------------------+--------------------------------------------------------------------+
| SLVT share                 | 0% at both levels                                                  |
+----------------------------+--------------------------------------------------------------------+
| Feed points, floorplan,    | pass                                                               |
| keep-out, four-state reset |                                                                    |
+----------------------------+--------------------------------------------------------------------+

5. Hand-off
===========

The first ``make handoff`` built every view, read the LEFs, SDC files and
Liberty views back, and found the slice's pin order equal to the released
table, but failed on the path that it times on the slice's Liberty view and
flat: ``mesh_stash_valid`` is now the stash valid register ANDed with the
synchronized mesh reset, so flat timing found two start points, and the
reset synchronizer's path read 0.839 ps later on the view than flat at SS
against a tolerance of 0.470 ps. Commit 0bc9ccb times ``mesh_stash_llc``, a
plain register output, instead. The checkout was moved to commit a67af3d,
whose flows and sign-off inputs are those of e8ff264 but for the testbench,
the pending list's text and that port, and ``make handoff`` ran again
(1,120 s): 206 of 214 items passed and the 8 comparisons of the view with
flat timing failed.

.. code-block:: text

   FAIL SS max fall view against flat: view 791.116 ps, flat 790.102 ps, difference +1.014 ps, tolerance 0.161 ps
   ok   SS max fall view at its table loads: +1.081 ps and +1.086 ps against flat at 2.8471 and 11.52 fF
   FAIL SS min rise view against flat: view 702.029 ps, flat 702.660 ps, difference -0.632 ps, tolerance 0.429 ps
   HANDOFF FAIL

Every difference lies on the safe side, later for setup and earlier for
hold. The view differs from flat timing by as much at its own table loads,
which the tolerance, derived from interpolation alone, does not cover. It
is left open (release note, section 8.4). ``make model`` then passed both
protocol models; the model checker rumur was missing on this machine and
came from the distribution's package.

6. What came after
==================

Two commits after e8ff264 added testbench checks against surviving
mutants: an owner's evict of an OWNED line in every way of every bank
(partition mutant 18) and back-invalidations against older stashes at
every egress queue position (top mutant 105). On commit 4a14022 the CI
rehearsal's lock, design, bench, mutant and coverage checks passed with
top mutants 29 of 30 and 20 of 20 in control logic (survivor 6) and
partition mutants 30 of 30 and 19 of 20 (survivor 93). The whole sign-off
runs were not made again on that testbench.
