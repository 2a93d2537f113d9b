.. ===========================================================================
.. stash_slice_signoff_1.rst : whole sign-off run of the top
.. ===========================================================================

==========================================
Run stash_slice_signoff_1: top
==========================================

The whole sign-off command ran on the top's final layout of run
stash_slice_route_3 (commit 67c5558), with the partition's routed views and
GDS, as ``signoff run signoff/stash_slice.toml -j 6 --record``. The checks
that had reported when this record was written are given in the following
table, with their own figures.

+-------------+--------+-------------------------------------------------------------+
| Check       | Result | Figures                                                     |
+=============+========+=============================================================+
| slack       | pass   | 42 of 42 items, setup and hold at SS, FF and TT in func and |
|             |        | scan, the partitions by their Liberty views                 |
+-------------+--------+-------------------------------------------------------------+
| equiv, rtl, | pass   | routed netlist equal to the RTL (scan controls low)         |
| lvs         |        |                                                             |
+-------------+--------+-------------------------------------------------------------+
| bench,      | pass   | 16 of 16 bench items; mutants 28 of 30 and 19 of 20;        |
| mutants,    |        | coverage 99.7% of lines and branches                        |
| coverage    |        |                                                             |
+-------------+--------+-------------------------------------------------------------+
| crossings,  | pass   | every crossing listed with its reason, the lockup latch and |
| structure   |        | unread inputs allowed with reasons                          |
+-------------+--------+-------------------------------------------------------------+
| placement,  | pass   |                                                             |
| grid,       |        |                                                             |
| macros,     |        |                                                             |
| parasitics, |        |                                                             |
| corners,    |        |                                                             |
| power       |        |                                                             |
+-------------+--------+-------------------------------------------------------------+
| gatesim     | fail   | 0 of 24 items: the partitions' RTL assertions fire at time  |
|             |        | 0 of the gate-level runs, before the power-on reset edge    |
+-------------+--------+-------------------------------------------------------------+
| electrical  | fail   | slew 341.5 ps at 4 pins against 320 ps at SS; output        |
|             |        | ``ahb_hreadyout`` without a buffer of its own               |
+-------------+--------+-------------------------------------------------------------+
| ir          | fail   | VDD 13.1% (91.7 mV), VSS 14.0% (98.3 mV) at u_part2,        |
|             |        | against 2%, fed at 110 and 99 points on the 40 um grid      |
+-------------+--------+-------------------------------------------------------------+

The three failures stand in ``signoff/pending`` with these figures. The
drop is the largest open item: over the partitions the top has only M7,
whose 0.544 um straps 10 um apart carry each partition's 121.4 mW from the
feed points to the partition's M6 supply pins. Wider or denser M7 straps
over the partitions are the next change, and need a new top layout.

The routing, drc, clocks, sdc, constrained and exceptions checks had not
reported when this record was written (the drc check at the top runs over
342 windows), so the run's verdict and its row in ``runs/signoff.csv`` are
not yet on record.
