.. ===========================================================================
.. stash_slice_clock_1.rst : top result pick and clock trees
.. ===========================================================================

================================================
Run stash_slice_clock_1: result pick and clocks
================================================

1. Failing paths
================

After the first clock tree and repair of the top, setup failed by up to
190.6 ps (TNS -60.2 ns) at SS, and every failing path ran from a partition's
``rsp_`` pins to the result register of ``u_bank_router``. The eight-bank pick
read the partition ports through a bypass of the result queues, so the route
from the far partitions and the round-robin pick shared one cycle:

.. code-block:: text

   340.69  ^ u_part0/clk_mesh (filter_part)
   716.65  ^ u_part0/rsp_valid[1] (filter_part)
   892.98  v _058422_/Y (INVx8_ASAP7_75t_L)
  1575.51  v u_bank_router.check_tag[20]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)
  -190.55    slack (VIOLATED)

The clock was out of bounds as well. The tree builder counted the
partitions' internal insertion from their Liberty view and balanced the top's
registers against the longest branch inside, so top registers spread from
325 to 660 ps and the line buffer SRAMs reached 688 ps.

2. Changes
==========

Results are now written into the per-bank queues at edge 6, straight from
the partition pins, with no bypass. Each queue keeps its head flag as a
register, and the round-robin pick among the eight registered heads fills the
result register at edge 7. The tracker check keeps a cycle of its own, because
the pick alone takes most of the period once the heads of the north banks are
placed near their partitions. An uncontended hint is therefore issued 9
cycles after it was taken, the plan's spare cycle.

The partition clock pins and the line buffer clock pins leave the clock net
while the tree builder makes the register tree. The partition pins then hang
on a trunk of BUFx16f repeaters routed on M6 and M7, from the corner pin along
the band and up the channel between the partition columns. The south pair is
matched to the north pair by two BUFx4 buffers. The register tree starts
behind delay buffers until its mean arrival is at the partition pin arrival
plus the mean of the partition's shortest and longest internal insertion, or
at 600 ps, 45 ps below the insertion limit, where that is earlier. Clock
wires are estimated on M6.

3. Figures
==========

The following table gives the figures after placement and after the clock
tree and repair (SS, 5% OCV, wires estimated from placement). The middle run
aimed the top's registers at 661 ps (pin 375 ps plus the partition's mean of
286 ps), which took seven delay buffers and lost 50 ps on the top-to-partition
paths through OCV on the longer tree.

+-------------------------------------+------------+------------+-------------+
| Figure                              | Before     | Aim 661 ps | Aim 600 ps  |
+=====================================+============+============+=============+
| Latency, hint to stash (cycles)     | 8          | 9          | 9           |
+-------------------------------------+------------+------------+-------------+
| Setup WNS, placement (ps)           |            | -353.9     | -285.8      |
+-------------------------------------+------------+------------+-------------+
| Setup WNS, clock tree (ps)          | -190.6     | -52.9      | +2.4        |
+-------------------------------------+------------+------------+-------------+
| Setup TNS, clock tree (ps)          | -60,224    | -2,273.7   | 0.0         |
+-------------------------------------+------------+------------+-------------+
| Hold WNS, clock tree (ps)           | +8.0       | +2.7       | +8.0        |
+-------------------------------------+------------+------------+-------------+
| Partition pins, late (ps)           | 340        | 375 to 379 | 380 to 385  |
+-------------------------------------+------------+------------+-------------+
| Top registers, late (ps)            | 325 to 660 | mean 673   | mean 594,   |
|                                     |            |            | max 619     |
+-------------------------------------+------------+------------+-------------+
| Register tree delay buffers         |            | 7          | 2           |
+-------------------------------------+------------+------------+-------------+
| Cells after repair                  | 76,114     | 77,010     | 76,427      |
+-------------------------------------+------------+------------+-------------+

After repair and legalization, the same estimate puts the top's registers
and line buffer clock pins at 608 to 646 ps (median 617 ps), and the
partition pins at 339 to 345 ps. The trunk reaches its stages at 32, 102,
168, 225 and 276 ps, and the north partition pins at 380 ps, while it is
built. A stage of about 120 um costs about 60 ps at SS,
and the last one, which drives both north pins 90 um apart, costs 104 ps.

4. Open
=======

The partition's timing view now gives 163 ps as its shortest and 410 ps as
its longest internal insertion, against about 250 ps when the plan's budget
was set. With the pins at 380 ps, its SRAMs are clocked at about 790 ps from
the corner pin, over the 645 ps limit, and the spread inside the partition
alone is over the 120 ps skew limit. The top cannot take that back: the
shortest trunk to the north-east pin, 523 um away, costs about 300 ps. The
partition's tree must bring its longest branch to about 260 ps and its
spread to about 80 ps.

The placed figures rest on estimated wires and on a partition view written
from the partition's clock stage. Global routing of this database did not
close (run stash_slice_route_1). The fast corner was not run at the top.
