.. ===========================================================================
.. filter_part_1300_trial_1.rst : partition trial at 769 ps
.. ===========================================================================

==========================================================
Run filter_part_1300_trial_1: partition trial at 769 ps
==========================================================

1. Run
======

The partition of speed grade 1300 was synthesized at 769 ps with the SLVT
cells read beside the RVT and LVT cells, and placed, clocked, routed and
repaired with the released partition's flow settings (``make GRADE=1300
THREADS=8 filter_part-abstract``). The grade's settings then differed from
release 1.1's only in the SLVT scan flops and fill cells. Its purpose was
the trial placement of the specification (section 14.3): whether the
released outline holds the grade, and which paths bind.

2. Placement
============

The outline holds the grade. The following table compares the placed
partition with release 1.1's (run release_4's build, the same flow at
833 ps).

+-------------------------------+---------------------+---------------------+
| Figure                        | Release 1.1, 833 ps | Grade, 769 ps       |
+===============================+=====================+=====================+
| Cells in the synthesized      | 26,571              | 26,396              |
| netlist, sign-off's count     |                     |                     |
+-------------------------------+---------------------+---------------------+
| Utilization at placement      | 62.5%               | 62.3%               |
+-------------------------------+---------------------+---------------------+
| Setup WNS at placement, ideal | -103.1 ps           | -8.6 ps             |
| clocks                        |                     |                     |
+-------------------------------+---------------------+---------------------+
| SLVT cells at placement       | 0                   | 4,778 of 33,048     |
|                               |                     | (14.5%)             |
+-------------------------------+---------------------+---------------------+
| Setup and hold after the tree | +5.3 and +9.1 ps    | +5.7 and +8.0 ps    |
+-------------------------------+---------------------+---------------------+

Utilization stays within the floorplan check's 2 points over 62%, so the
grade's die area goals stand as locked (finding G-4). SLVT went in at
synthesis, where its timing estimate mapped it, before any upsizing.

3. Binding paths
================

Routing and the ECO on the routed database ended at -18.4 ps of setup and
+0.4 ps of hold. Every failing end was an input port to its intake
register (``req_hint_tag[7]``, ``req_upd_core[5]``, ``req_upd_id[2]`` and
others), the path that bound release 1.1 at +0.84 ps. Its budget is the
released 190 ps share (finding G-1), so it does not change with the period.
The path held three hold buffers of about 30 ps each at SS, and the ECO's
last step added a fourth, for an end that missed hold by under 1 ps at TT,
which cost 30 ps of setup::

    req_upd_core[5] (in)            837.12
    hold9375/Y   BUFx2_ASAP7_75t_R   30.72   867.84
    hold6837/Y   BUFx2_ASAP7_75t_R   28.52   896.36
    hold6838/Y   BUFx4_ASAP7_75t_R   39.35   935.71
    eco_hold12428/Y BUFx2_ASAP7_75t_R 30.10  965.81
    required 947.75, slack -18.10 ps (SS)

With the hold margins of the tree and route stages lowered from 8 and 12 ps
to 5 and 8 ps, and the ECO's last step slowing a buffer in place of adding
one where setup had no room, the same ends came to -0.9 ps of setup and
-9.1 ps of hold at FF. The window of these paths was too narrow for both.

4. Cause
========

A report of one such path at both corners showed why. The intake register
and the register that the port budgets take as their reference share the
tree down to its fifth level and part at the last buffers, of 42 and 45
registers. Without derates, the intake register's clock came 11 ps before
the reference's at SS and 11 ps after it at FF: its leaf carried more wire,
whose delay does not scale with the corner as the cells' does. The 5% OCV,
which the reference does not share (finding G-2), takes about 24 ps more at
SS and 15 ps at FF. The input path must hold about 43 ps at FF, and so
about 100 ps at SS, in a setup window of about 114 ps. The leaves' span is
taken up in run filter_part_1300_clock_1.

5. Fill
=======

The finish stopped on the first trial (DPL-0050): the fill list held no
SLVT fillers. The grade's settings now list ``FILLER_ASAP7_75t_SL`` and
``FILLERxp5_ASAP7_75t_SL`` at both levels.
