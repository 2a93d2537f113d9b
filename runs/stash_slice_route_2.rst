.. ===========================================================================
.. stash_slice_route_2.rst : top routed after the band was reshaped
.. ===========================================================================

===================================================
Run stash_slice_route_2: band reshaped, top routed
===================================================

1. Cause
========

Run stash_slice_route_1 stopped at global route with 10,413 gcell edges over
capacity. Counting the router's congestion report in 20 by 10 um tiles
showed that every over-full edge lay between x = 160 and 300 um, in the two
13 um strips above and below the line buffer, which stood in the east half
of the band. No edge west of x = 160 um was over. The top-level logic that
serves all four partitions (the request broadcast, the result registers and
the eight-bank pick) was placed where the four partitions' pins balance,
near the mouth of the channel between the south partitions, which is
exactly where the line buffer took 47 of the band's 73 um. Above the
SRAMs only M6 runs horizontally.

2. Fixes
========

The following changes were made, in this order, each judged at global
route from the same partition views.

- A placement blockage covers everything above the band while the existing
  cells are placed, and goes again before the clock tree, so that only
  clock and repair buffers stand in the channels and side strips.
- The line buffer moved to the west half of the band, where the line
  arrives, leaving the middle and the east of the band at its full height.
- The band was sized at a utilization of 0.50 instead of 0.60 (85 um tall
  instead of 73 um; die 370.4 x 435.5 um instead of 360.4 x 423.4 um).
- The channel between the two macros of each line buffer pair widened from
  16 to 20 um, and M3, M4 and M6 hold back no capacity from the global
  router. The last edges over capacity (one or two, each one track over,
  with the router stating that free tracks remained) sat on the line
  buffer's pin edges, where only M6 crosses the macro's edge and M3 and M4
  reach the pins.

3. Figures
==========

The trials are compared in the following table (SS, flow estimates).

+------------------------------------------+-----------+-----------------+-----------------+
| Trial                                    | Die (um)  | Setup WNS after | Edges over      |
|                                          |           | the tree (ps)   | capacity        |
+==========================================+===========+=================+=================+
| Run stash_slice_route_1                  | 360 x 423 | +2.4            | 10,413          |
+------------------------------------------+-----------+-----------------+-----------------+
| Channels blocked during placement        | 360 x 423 | -36.8           | 10,645          |
+------------------------------------------+-----------+-----------------+-----------------+
| and the line buffer in the west half     | 360 x 423 | -38.6           | 3,068           |
+------------------------------------------+-----------+-----------------+-----------------+
| and band utilization 0.50                | 370 x 436 | -24.4           | 5               |
+------------------------------------------+-----------+-----------------+-----------------+
| and pair channels of 20 um, M3, M4 and   | 370 x 436 | see below       | 0               |
| M6 holding back nothing                  |           |                 |                 |
+------------------------------------------+-----------+-----------------+-----------------+

The kept flow then ran through detailed route and the finish. Its figures
are given in the following table (SS, extracted after detailed route).

+--------------------------+----------------+----------------+---------------+----------+-----+--------+
| Stage                    | Setup WNS (ps) | Setup TNS (ps) | Hold WNS (ps) | Overflow | DRC | Cells  |
+==========================+================+================+===============+==========+=====+========+
| Global route             | -49.0          | -966.4         | -22.7         | 0        |     | 75,418 |
+--------------------------+----------------+----------------+---------------+----------+-----+--------+
| Global route, repaired   | -36.3          | -494.6         | -5.6          | 0        |     | 91,115 |
+--------------------------+----------------+----------------+---------------+----------+-----+--------+
| Detailed route           | +13.8          | 0.0            | +7.4          | 0        | 0   | 91,115 |
+--------------------------+----------------+----------------+---------------+----------+-----+--------+

The repair at global route added about 15,700 cells, nearly all of them
hold buffers. The top's figures rest on the partition views of the clock
stage, so they are estimates until the views come from the routed
partition.
