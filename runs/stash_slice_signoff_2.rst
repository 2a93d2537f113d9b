.. ===========================================================================
.. stash_slice_signoff_2.rst : whole sign-off run of the top, second layout
.. ===========================================================================

==========================================
Run stash_slice_signoff_2: top
==========================================

The whole sign-off command ran on the top's final layout of run
stash_slice_route_4 (commit 6e40e56), with the partition's routed views and
GDS, as ``signoff run signoff/stash_slice.toml -j 10 --record``. It had run
for 46 minutes when this record was written, and the checks that had
reported by then are in the following table, with their own figures.

+-------------+--------+-------------------------------------------------------------+
| Check       | Result | Figures                                                     |
+=============+========+=============================================================+
| lock, size, | pass   | design 14 of 14, structure 7 of 7 (one lockup latch and 29  |
| design,     |        | unread input bits listed), bench 16 of 16, coverage 3 of 3  |
| structure,  |        |                                                             |
| bench,      |        |                                                             |
| coverage    |        |                                                             |
+-------------+--------+-------------------------------------------------------------+
| placement,  | pass   | placement 4 of 4, crossings 7 of 7, equiv 6 of 6, rtl 6 of  |
| crossings,  |        | 6 (scan controls low)                                       |
| equiv, rtl  |        |                                                             |
+-------------+--------+-------------------------------------------------------------+
| gatesim     | pass   | 24 of 24 (was 0 of 24 in run stash_slice_signoff_1)         |
+-------------+--------+-------------------------------------------------------------+
| mutants     | pass   | 2 of 2 items; survivors 12 and 92, as listed in the         |
|             |        | specification                                               |
+-------------+--------+-------------------------------------------------------------+
| lvs         | pass   | 7 of 7 (metal and vias traced to the cells' pins; the       |
|             |        | partition traced to its pins)                               |
+-------------+--------+-------------------------------------------------------------+

Not reported when this record was written: routing, drc, grid, macros,
parasitics, corners, slack, electrical, clocks, sdc, constrained,
exceptions, power, ir, levels, goals, faults and record. So the run's
verdict, the electrical figures after the ECO's slew repair, sign-off's
drop figures on this layout and the top's row of ``runs/signoff.csv`` are
not on record. The open item ``stash_slice:electrical`` stays in
``signoff/pending`` until a whole run shows it passes.
