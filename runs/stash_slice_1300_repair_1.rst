.. ===========================================================================
.. stash_slice_1300_repair_1.rst : speed grade 1300 on the repaired RTL
.. ===========================================================================

====================================================================
Run stash_slice_1300_repair_1: speed grade 1300 on the repaired RTL
====================================================================

1. Change
=========

The grade's flows build from the project's sources, which since commit
7eee1a4 hold ECO 1 and since commit 492797a the repair of the three
top-level defects, with the back-invalidation pick registered a cycle ahead
(commit c7b663b). Both levels were built at 769 ps in the work tree's
build at 8 threads (``make GRADE=1300 stash_slice-finish
filter_part-finish``), with every slice pin at its released place. The
first build of the grade on the repaired RTL, before commit c7b663b, showed
a synthesis estimate of -426 ps on the back-invalidation egress's send path
and a relaxed clock (run stash_slice_repair_1, section 2), and was stopped
after placement.

2. Figures
==========

The top's figures at each stage are given in the next table.

+------------------------------+-------------------+-------------------+
| Stage                        | Setup WNS         | Hold WNS          |
+==============================+===================+===================+
| After the tree               | +2.5 ps           | +8.0 ps           |
+------------------------------+-------------------+-------------------+
| Global route                 | -40.0 ps          | -10.7 ps          |
+------------------------------+-------------------+-------------------+
| Global route, repaired       | -9.4 ps           | +13.1 ps          |
+------------------------------+-------------------+-------------------+
| Detailed route               | +5.1 ps           | +11.7 ps          |
+------------------------------+-------------------+-------------------+
| ECO on extracted routes      | +5.5 ps           | +7.4 ps           |
+------------------------------+-------------------+-------------------+

The final top has 91,268 cells in the flow's count with taps and a cell
area of 10,974.4 um2 (79.1% utilization). ``make check-layout-1300``
passed: the router checks (no violation, no wiring fault) and the
equivalence proofs of both levels against the RTL, the floorplan and SRAM
keep-out checks, and the early sign-off of both placed layouts.

3. Sign-off
===========

Sign-off's timing checks on the top (``signoff run
signoff/stash_slice_1300.toml --only parasitics,slack,electrical -j 3``,
out ``build/signoff/stash_slice_1300_quick``, 2,207 s beside other runs)
passed: slack at 42 of 42 items with setup +5.29 ps and hold +6.29 ps at
the worst corner in both modes, and electrical at 13 of 13 items. No whole
sign-off run, flat timing, clock or scan check, or hand-off has been made on
this layout.
