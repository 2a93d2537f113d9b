.. ===========================================================================
.. filter_part_1300_clock_1.rst : partition leaf span and SLVT return
.. ===========================================================================

=====================================================================
Run filter_part_1300_clock_1: partition leaf span and SLVT return
=====================================================================

1. Runs
=======

Run filter_part_1300_trial_1 found the partition's input ports bound by a
leaf whose wire made its registers late at FF and early at SS against the
port reference. Four changes to the grade's partition flow were each built
to the end of the ECO on the routed database, in build folders of their
own, at 4 threads, from the trial's synthesis and placement; the chosen one
was built again in the grade's folder at 8 threads, with the same figures.
Each had the trial's lowered hold margins (5 ps after the tree, 8 ps on
routes) and the ECO's slower buffer where setup has no room, unless the
table says otherwise.

2. Figures
==========

The flow's figures after the ECO, worst of SS, FF and TT on extracted
wires, are given in the following table.

+---------------------------------------------+-------------+-------------+-------------+--------+
| Change                                      | Setup WNS   | Hold WNS    | ECO rounds  | SLVT   |
+=============================================+=============+=============+=============+========+
| None (trial 1 with the lowered margins)     | -0.9 ps     | -9.1 ps     | 3           |        |
+---------------------------------------------+-------------+-------------+-------------+--------+
| Leaves of at most 20 registers and 20 um    | +0.1 ps     | -3.3 ps     | 3           |        |
+---------------------------------------------+-------------+-------------+-------------+--------+
| Leaves of at most 35 um (chosen)            | +0.3 ps     | +1.1 ps     | 1           | 21.2%  |
+---------------------------------------------+-------------+-------------+-------------+--------+
| 35 um, and SLVT cells with over 60 ps of    | -0.7 ps     | +7.4 ps     | 3           | 21.9%  |
| setup slack back to LVT after placement     |             |             |             |        |
+---------------------------------------------+-------------+-------------+-------------+--------+
| 35 um, with the released hold margins (8    | +0.6 ps     | +0.4 ps     | 1           |        |
| and 12 ps)                                  |             |             |             |        |
+---------------------------------------------+-------------+-------------+-------------+--------+

3. Decisions
============

Leaves of at most 35 um keep the intake registers' clock in step with the
reference register at both corners, and the input ports then close on
both sides. Leaves of 20 um and 20 registers gave a deeper tree whose
input ports still missed hold.

The return of SLVT cells to LVT after placement gave 1,212 cells back, but
the repair after the tree swapped more to SLVT again than it had returned
(7,677 SLVT cells at the end, against 7,389 without the return), and the
ECO ended with setup missed. SLVT therefore stays where synthesis and the
repair's threshold swaps by slack put it, at 21.2% of the partition's
cells, under the 32% limit.

The released hold margins gave less hold at the end than the lowered ones
(+0.4 against +1.1 ps), because the extra hold buffers of the route stage
took setup that the ECO then won back by sizing. The lowered margins stay.

4. Sign-off of the chosen layout
================================

Sign-off's timing checks (slack, electrical, clocks, parasitics) passed on
the chosen layout, and its whole run passed every check but power and ir,
which stopped because the power workload ran at the bench's default period
of 833 ps. With the workload given the grade's period
(``+period_ns=0.769``), power and ir passed on their own run. Sign-off's
figures: setup +1.19 ps (SS), hold +0.21 ps (FF), clock latency 212.7 ps,
skew 23.1 ps, utilization 64.2% after repair, 34,840 placed cells.
