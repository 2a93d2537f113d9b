.. ===========================================================================
.. stash_slice_signoff_5.rst : whole sign-off run of the final top
.. ===========================================================================

=========================================================
Run stash_slice_signoff_5: top, whole run, final layout
=========================================================

The whole sign-off command ran on the final top layout of run
stash_slice_route_5, with the partition's routed views and GDS, from a clean
work tree of commit 6cd0dc2, as ``signoff run signoff/stash_slice.toml -j 10
--record``. It started at 22:12 and ended at 02:19 (4 h 7 min, the last
check at 14,824 s), alone on the machine apart from single-threaded timing
probes, the hand-off build, short bench runs and a CI rehearsal. It is the
first whole run of the top that judged every check.

.. code-block:: text

   SIGNOFF OPEN stash_slice (not signed off): 28 passed; open: ir; not applicable: frozen,
   antenna, rebuilt, faults, record

1. Checks
=========

The next table gives each check that passed with its figures.

+----------------------+--------+-----------------------------------------------------+
| Check                | Result | Figures and lines                                   |
+======================+========+=====================================================+
| lock, size, design,  | pass   | bench 16 of 16, coverage 3 of 3, mutants 2 of 2     |
| structure, bench,    |        | (survivors 12, 23 and control 92, on the bench of   |
| coverage, mutants,   |        | that commit), gatesim 24 of 24, equiv 6 of 6        |
| gatesim, equiv, rtl, |        |                                                     |
| crossings, placement |        |                                                     |
+----------------------+--------+-----------------------------------------------------+
| lvs, drc, routing,   | pass   | drc on 342 of the die's 1,710 windows, routing 6 of |
| grid, macros,        |        | 6 (wire 1,088,510 um), electrical 13 of 13          |
| electrical           |        |                                                     |
+----------------------+--------+-----------------------------------------------------+
| parasitics, slack,   | pass   | slack 42 of 42 at every corner and mode: setup      |
| corners              |        | +9.62 ps, hold +6.77 ps at the worst                |
+----------------------+--------+-----------------------------------------------------+
| clocks               | pass   | 16 of 16: port skew at SS 9.97 ps (limit 41.65) for |
|                      |        | ``clk_mesh``, clock slew at TT 32.8 ps (limit 60)   |
+----------------------+--------+-----------------------------------------------------+
| sdc, constrained,    | pass   | sdc 21 of 21, constrained 19 of 19 (no input,       |
| exceptions           |        | output, endpoint or clock pin unconstrained),       |
|                      |        | exceptions 3 of 3 (15 exceptions, each with a       |
|                      |        | reason and a path)                                  |
+----------------------+--------+-----------------------------------------------------+
| power                | pass   | 545.4 mW at TT on the run ``workload``, 100% of     |
|                      |        | 305,754 pins annotated                              |
+----------------------+--------+-----------------------------------------------------+
| levels, goals        | pass   | levels 1 of 1 (filter_part PASS), goals 5 of 5:     |
|                      |        | hints 99, updates 100, latency 9, die area 166,805  |
|                      |        | um2 within its locked window                        |
+----------------------+--------+-----------------------------------------------------+

2. Open
=======

.. code-block:: text

   fail drop/VDD: 3.8629 % (at most 2), 27 mV at u_part2 (98.244, 356.217) [open: tool: ...]
   fail drop/VSS: 3.0523 % (at most 2), 21.4 mV at u_part3 (278.484, 355.833) [open: tool: ...]

``ir`` stays open on the tool row ``stash_slice:ir``. ``make drop-split`` on
this run's drop files gives the same split as run stash_slice_ir_2: the
partition's current is lumped at the middle of its pins, and the four M7
straps within 10 um of that column carry 78% (VDD) and 81% (VSS) of it.
The top's own cells read 1.917% (VDD) and 1.278% (VSS).

3. Before and after
===================

The next table compares the run with the last whole run that ended.

+-------------------------------+------------------------------+------------------------------+
| Item                          | stash_slice_signoff_3        | stash_slice_signoff_5        |
+===============================+==============================+==============================+
| Layout                        | stash_slice_route_4          | stash_slice_route_5          |
+-------------------------------+------------------------------+------------------------------+
| Verdict                       | FAIL, 23 passed              | OPEN, 28 passed              |
+-------------------------------+------------------------------+------------------------------+
| clocks, sdc, constrained,     | time-out at patience 3 (180  | pass, at patience 8; the     |
| exceptions                    | minutes)                     | functional audit took 195    |
|                               |                              | minutes                      |
+-------------------------------+------------------------------+------------------------------+
| electrical                    | 12 of 13 (``br_hint_header`` | 13 of 13                     |
|                               | bit 0 unbuffered)            |                              |
+-------------------------------+------------------------------+------------------------------+
| Setup, hold (worst)           | +9.58 ps, +7.13 ps           | +9.62 ps, +6.77 ps           |
+-------------------------------+------------------------------+------------------------------+
| Run time                      | 3 h 55 min                   | 4 h 7 min                    |
+-------------------------------+------------------------------+------------------------------+

The functional audit ran from 23:04 to about 02:18, its first census of the
ports took about 85 minutes and its second about 105. The record of run
stash_slice_audit_1 gives why each port costs several seconds.

4. Not covered by this run
==========================

The bench, mutants and coverage checks ran on the bench of commit 6cd0dc2.
The bench was extended afterwards (run bench_2), and those three checks were
run again on it with ``--only``, not in a whole run. The ``ir`` row's text
was reworded after the run, with the same figures. The drc check judges a
sample of 342 windows by its own rule.
