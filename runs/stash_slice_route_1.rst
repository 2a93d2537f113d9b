.. ===========================================================================
.. stash_slice_route_1.rst : first global route of the top
.. ===========================================================================

==============================================
Run stash_slice_route_1: first global route
==============================================

1. Result
=========

The clock tree database of run stash_slice_clock_1 did not route globally.
The router stopped with 10,413 gcell edges over capacity, and its own
estimate named the cause: 11% of the die asks for more than detailed
routing can fill, up to 360% near (171.0, 75.2) um, with 72,697 tracks over
115% and 18,432 gcell edges short of free tracks. The router's own lines are
kept with the tool logs (tools/logs/stash_slice_route_1.txt).

The flow stops there, so the top has no routed DEF, no GDS and no sign-off
run yet.

2. Congestion map
=================

The over-full edges fall into the regions of the following table. Almost all
of them are horizontal.

+------------------------------------------+-------+-----------------+
| Region                                   | Edges | Tracks over     |
+==========================================+=======+=================+
| Band, x = 150 to 250 um                  | 6,383 | 20,514          |
+------------------------------------------+-------+-----------------+
| Over the partitions beside the channel   | 2,330 | 4,969           |
| between the columns (x = 140 to 240 um)  |       |                 |
+------------------------------------------+-------+-----------------+
| Channel between the partition rows       | 1,426 | 3,918           |
+------------------------------------------+-------+-----------------+
| Channel between the partition columns    | 274   | 432             |
+------------------------------------------+-------+-----------------+

The partitions take M1 to M6, so the top has only M7, which is vertical,
above them, and every edge counted over a partition has no horizontal
capacity at all. The placer put 6,644 cells into the 12 um channel between
the columns, among them 1,307 registers of the north banks' result queues,
and 11,362 into the channel between the rows. Their wires can leave the
channel only along it. In the band, the first line buffer pair (x = 166 to
248 um) blocks M1 to M4 over most of the band's height, so the wires that
cross it, and those to the pins of the south partitions' facing ends beside
the channel mouth, share two strips about 12 um high, although moving the
line buffer (section 3) changed little.

3. Trials
=========

Each trial ran synthesis to the clock tree in a folder of its own and then
the global route alone. None is kept in the flow.

+-------------------------------------------+-----------+-------------+---------------+
| Trial                                     | Die (um)  | Setup WNS,  | Edges over    |
|                                           |           | clock (ps)  | capacity      |
+===========================================+===========+=============+===============+
| Flow as it stands                         | 360 x 424 | +2.4        | 10,413        |
+-------------------------------------------+-----------+-------------+---------------+
| Band utilization 0.45 instead of 0.60     | 376 x 443 | +1.9        | 14,209        |
| (band 92.8 um)                            |           |             |               |
+-------------------------------------------+-----------+-------------+---------------+
| Line buffer on the band's south edge      | 360 x 423 | -25.7       | 10,313        |
+-------------------------------------------+-----------+-------------+---------------+
| Line buffer on the band's south edge and  | 360 x 423 | -490.9      | 19,771        |
| a soft blockage over the column channel   |           |             |               |
+-------------------------------------------+-----------+-------------+---------------+
| Result queue registers grouped in the     | 360 x 423 | -1,831.6 at | not routed    |
| band                                      |           | placement   |               |
+-------------------------------------------+-----------+-------------+---------------+

A taller band only moved the peak into the column channel (321% at x = 193.8,
y = 122.0 um). With the line buffer on the band's south edge the peak stayed
at the mouth of the column channel (387% at x = 171.0, y = 75.2 um), so the
line buffer is not what fills that spot. The blockage pushed the logic into the 5 um side strips, where
the peak rose to 1,104%. The group spread the queues over the whole band and
lost 1.8 ns at placement, so that trial was stopped before its tree. Lower
layer adjustments (M2 0.10, others 0) left 10,015 edges over capacity.

4. Open
=======

The demand is set by the floorplan and the partition's pin order, not by the
router's settings. The next attempts are, in order: the hint and update pins
of each partition spread over its whole south edge, so that the ends facing
the column channel no longer meet at its mouth; the line buffer pairs moved
further from the channel mouth; and a placement fence over the channels that
still admits repeaters. Detailed routing, fill, the GDS merge
and the first sign-off run of slack, clocks and electrical checks have not
been run.
