.. ===========================================================================
.. stash_slice_eco1_signoff_1.rst : whole sign-off run of the ECO'd top
.. ===========================================================================

=================================================================
Run stash_slice_eco1_signoff_1: whole sign-off of the ECO'd top
=================================================================

The ECO'd top of run stash_slice_eco1_1 was judged by the whole sign-off
run of its own configuration, in the work tree's build of commit 4c34ecf
(the released databases there are equal to run release_1's, and the ECO
stage's outputs to run stash_slice_eco1_1's)::

    signoff run signoff/stash_slice_eco1.toml -j 8 --record --out build/signoff/stash_slice_eco1

It started at 15:06 and took 6,732 s. The partition's whole run in
the same build, which the levels check reads, had ended in SIGNOFF PASS
with 28 checks at 13:06. The project's own checks of the ECO'd layout ran
beside it, with the make variables that ``signoff-own-eco1`` sets. This is
not the clean run from a checkout that a release needs; run release_3 was
that attempt, and section 3 of its record says why it was stopped.

1. Verdict
==========

.. code-block:: text

   SIGNOFF FAIL stash_slice_eco1 (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, faults, record

Every check but the static drop passed. The drop check read 3.8629% (VDD,
27 mV at u_part2) and 3.0523% (VSS, 21.4 mV at u_part3), the figures of the
released top, whose tool fault stands in the pending list as
``stash_slice:ir``. That row names the released top's configuration, so it
did not cover the ECO's configuration, and the verdict came out FAIL rather
than OPEN. The row ``stash_slice_eco1:ir`` with the same cause was added to
the pending list after this run, so the same figures now give SIGNOFF OPEN
on that tool row; that has not yet been seen in a run.

2. Checks
=========

The next table gives the checks of the run and their figures.

+----------------------+-----------------------------------------------------------+
| Check                | Result                                                    |
+======================+===========================================================+
| frozen               | 5 of 5: ports, pins, pin order, outline and placement     |
|                      | unchanged; 200 cells added, 0 removed, resized or moved,  |
|                      | 438 nets rerouted                                         |
+----------------------+-----------------------------------------------------------+
| bench, coverage,     | 16 of 16 bench items on the patched copy (99 hints and    |
| mutants              | 100 updates per 100 cycles, latency 9); coverage and      |
|                      | mutants pass                                              |
+----------------------+-----------------------------------------------------------+
| equiv, rtl, gatesim  | pass (6, 6 and 24 items)                                  |
+----------------------+-----------------------------------------------------------+
| structure, crossings | pass (7 and 7 items), the clear bits' synchronizers       |
|                      | included                                                  |
+----------------------+-----------------------------------------------------------+
| slack                | 42 of 42 items                                            |
+----------------------+-----------------------------------------------------------+
| lvs, drc             | pass (7 and 3 items)                                      |
+----------------------+-----------------------------------------------------------+
| power, grid, ir      | power 545.4 mW at TT on the workload (an estimate, the    |
|                      | SRAMs have typical-only models); grid passes; ir fails    |
|                      | at 3.86% and 3.05%, the tool row above                    |
+----------------------+-----------------------------------------------------------+
| goals                | 11 of 11, the ECO's four among them                       |
+----------------------+-----------------------------------------------------------+

3. Own checks of the ECO'd layout
=================================

The project's own checks ran on the ECO'd layout with the released
partition, and all passed:

+----------------------------+-------------------------------------------------------+
| Check                      | Result                                                |
+============================+=======================================================+
| Flat timing, both levels   | SS func setup +10.64 ps, FF func hold +6.77 ps, FF    |
|                            | scan hold +10.24 ps, no failing endpoint in either    |
|                            | mode at SS or FF                                      |
+----------------------------+-------------------------------------------------------+
| Clock insertion and skew   | insertion at most 587.93 ps (SS) and 363.44 ps (FF),  |
|                            | skew 53.05 ps (SS) and 41.44 ps (FF)                  |
+----------------------------+-------------------------------------------------------+
| Scan shift                 | top: 10 chains, 30,440 scan flops, no mismatch in     |
|                            | 20,856 shift cycles; partition: pass                  |
+----------------------------+-------------------------------------------------------+
| Top's drop script          | 1.54% (VDD) and 0.73% (VSS) against 2%                |
+----------------------------+-------------------------------------------------------+
| SLVT share                 | 0% at both levels                                     |
+----------------------------+-------------------------------------------------------+
| Feed points, floorplan and | pass                                                  |
| keep-out checks            |                                                       |
+----------------------------+-------------------------------------------------------+
| Four-state reset check     | pass on the patched copy                              |
+----------------------------+-------------------------------------------------------+

Clock insertion at SS grew by 0.25 ps against run release_1 (587.68 ps),
because the 13 new flops hang on existing leaves. The floorplan check
reads the placed top, which the ECO leaves as it was; its rule that no
plain flop is left would fail on the ECO'd layout, whose 13 new flops are
not on a chain (review finding E1-8).
