.. ===========================================================================
.. release_3.rst : first make signoff of release 1.1, stopped
.. ===========================================================================

=======================================================================
Run release_3: ``make signoff`` of release 1.1 from a clean checkout
=======================================================================

Commit 633aaf8, the first with the whole of ECO 1, was checked out into a
new work tree with an empty build folder, and ``make -j3 signoff THREADS=8
SIGNOFF_JOBS=8`` started there at 13:51:53 with an empty HOME and a bare
environment (``env -i`` with only PATH set). The run was stopped at 15:04,
during the ECO'd top's functional constraint audit, because its partition
views were found to be wrong. It does not count as the release run.

1. What went wrong
==================

The partition's fast timing view came out with no timing arcs: 4,266 lines
against 31,752 in run release_1, and the log of its session warns that
``set_propagated_clock names nothing``. The three view stages write and
read one view SDC in the partition's abstract folder. Under ``make -j3`` the
fast view's session read that file while the slow view's session was
writing it, so the fast view saw no clock. Runs release_1 and release_2
used the same command and did not meet the race.

The top was then built on that view. Its ECO stage repaired hold at FF
against a partition without arcs, and the released top came out different
from release_1's: 91,594 cells, setup +8.0 ps and hold +6.9 ps at the
finish, against 91,316 cells, +7.5 ps and +7.7 ps. The ECO started from that
top, so this run's ECO'd layout is not the one of run stash_slice_eco1_1.

The fix makes the fast view wait for the slow one and the typical view for
the fast one (``flow/filter_part/filter_part.mk``), so that the views never
run side by side. The view script is unchanged.

2. What the run showed before it stopped
========================================

The partition's flow and whole sign-off run ended in SIGNOFF PASS with 28
checks, as in release_1; the partition's own results do not depend on its
views. The ECO stage added the same 198 cells and 2 repair buffers and
rerouted the same 366 nets, with no router violation. In the ECO'd top's
whole run the next checks had passed when it stopped.

.. code-block:: text

   PASS  lock         1 of 1      PASS  gatesim     24 of 24
   PASS  size         2 of 2      PASS  lvs          7 of 7
   PASS  structure    7 of 7      PASS  mutants      2 of 2
   PASS  bench       16 of 16     PASS  macros      11 of 11
   PASS  design      14 of 14     PASS  parasitics   3 of 3
   PASS  crossings    7 of 7      PASS  electrical  13 of 13
   PASS  coverage     3 of 3      PASS  slack       42 of 42
   PASS  frozen       5 of 5      PASS  corners     11 of 11
   PASS  equiv        6 of 6      PASS  drc          3 of 3
   PASS  grid         7 of 7
   PASS  rtl          6 of 6

Slack passed here only against the broken fast view at the partitions'
ports, so it shows nothing about hold there. The mutants of the patched
copy gave 50 caught, 1 equivalent (a stuck start match in the settings
crossing's send state) and 1 set aside (a clock gate's test pin), with no
survivor. Of the own checks, the floorplan and keep-out checks, the
four-state reset check of the patched copy, the SLVT share and the scan
shift of both levels on the ECO'd netlist passed. The drop script, flat
timing and the clock check had not run.

3. CI rehearsals
================

``.ci/run`` from a clean clone of 633aaf8 with an empty HOME, niced on 8
cores beside this run, stopped after 1,781 s at the ECO target, whose GDS
merge asked for the partition's GDS, which CI does not build. After that
fix (commit 6db9ab6) the same rehearsal passed in 1,893 s.
