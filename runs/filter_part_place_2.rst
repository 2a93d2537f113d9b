.. ===========================================================================
.. filter_part_place_2.rst : partition at ten ways, input registers open
.. ===========================================================================

=================================================
Run filter_part_place_2: ten ways, placement
=================================================

1. Decision
===========

Trial synthesis (run filter_part_synth_1) gave 15,047, 23,351 and 26,683
cells at 4, 8 and 10 ways. The sizing rule of the specification takes the
count nearest 62,000 cells, so ``WAYS`` is now 10, with 9 SRAMs a bank, 18 a
partition and 76 in the design. The partition stays at 43% of the planned
count. Nothing was added to reach a size.

2. Hold at the input registers
==============================

Run filter_part_place_1 left 50 input registers up to 22.8 ps short of hold
after the tree. Their payload loaded only when the request's valid was high,
so each valid pin drove about 50 enable muxes, which used most of the 110 ps
that the port budget leaves for setup, and the repair took its hold buffers
back. The payload registers now load every cycle, and only the registered
valid qualifies them.

3. Figures
==========

The next table compares the two runs after the clock tree and repair (SS,
5% OCV, setup uncertainty 25 ps, hold 8 ps).

+---------------------------+---------------------+---------------------+
| Figure                    | filter_part_place_1 | filter_part_place_2 |
+===========================+=====================+=====================+
| WAYS                      | 8                   | 10                  |
+---------------------------+---------------------+---------------------+
| Core (um)                 | 148.9 x 149.0       | 165.9 x 166.1       |
+---------------------------+---------------------+---------------------+
| Cells after repair        | 28,393              | 34,216              |
+---------------------------+---------------------+---------------------+
| Utilization               | 0.624               | 0.632               |
+---------------------------+---------------------+---------------------+
| Setup WNS (ps)            | +1.3                | -9.4                |
+---------------------------+---------------------+---------------------+
| Hold WNS (ps)             | -22.8               | +3.3                |
+---------------------------+---------------------+---------------------+

Setup is within the 42 ps (5% of the period) that placement is held to.
Routing, extraction and the fast corner have not been run.
