.. ===========================================================================
.. filter_part_route_5.rst : SRAM clock buffers, sign-off of the layout
.. ===========================================================================

=====================================================
Run filter_part_route_5: SRAM clock buffers
=====================================================

1. Changes from run filter_part_route_4
=======================================

Each SRAM clock pin gets a BUFx8 of its own, 3 um from its pin, which the
leaf of ``clk_mesh`` drives. A port gets a buffer when its net has a load
other than a buffer or inverter (250 ports, nearly all of them inputs that
went straight to their input registers). A first build buffered every
output that a register drove as well, and the extra 20 ps took the outputs
``evict_owner[11]`` and others to -12.2 ps of setup. It is listed in the
run table and was not signed off.

2. Figures
==========

The flow's figures are given in the following table (SS, FF and TT, 5% OCV,
extracted parasitics after detailed route, worst of the three corners).

+----------------------------+----------------+----------------+----------------+----------+-----+
| Stage                      | Setup WNS (ps) | Setup TNS (ps) | Hold WNS (ps)  | Overflow | DRC |
+============================+================+================+================+==========+=====+
| Global route               | -79.4          | -7,017.2       | -32.2          | 0        |     |
+----------------------------+----------------+----------------+----------------+----------+-----+
| Global route, repaired     | -23.7          | -758.7         | +1.1           | 0        |     |
+----------------------------+----------------+----------------+----------------+----------+-----+
| Detailed route             | -11.0          | -31.4          | -2.3           | 0        | 0   |
+----------------------------+----------------+----------------+----------------+----------+-----+
| ECO, three rounds          | -2.1           | -12.6          | +0.1           | 0        | 0   |
+----------------------------+----------------+----------------+----------------+----------+-----+

The SRAM clock buffers delay the SRAM clocks by one stage, which took about
4,600 hold buffers out of the route stage's repair. The flow's figure gives
43,184 cells (5,546 um2, utilization 0.660) before fill, a count that
includes the tap cells (the specification's section 1 says what is counted).
This layout is not the released one: run filter_part_clock_2 rebuilt the
partition's clock tree, and its layout has 35,400 placed cells and 3,562 tap
cells (38,962 by the flow's figure).

3. Sign-off
===========

The layout, logic and timing checks were run on this layout (all but bench,
gatesim, coverage, mutants, power and ir). The following table compares the
sign-off items that decided runs 4 and 5.

+-------------------------------+----------------------------+----------------------------+
| Item                          | filter_part_route_4        | filter_part_route_5        |
+===============================+============================+============================+
| Setup, worst corner           | met (+8.3 ps)              | met (+5.1 ps)              |
+-------------------------------+----------------------------+----------------------------+
| Hold, worst corner            | -2.1 ps (FF), 2 endpoints  | met (+0.2 ps)              |
+-------------------------------+----------------------------+----------------------------+
| Clock pin slew at TT          | 116.5 ps, 5 pins over 60   | passed                     |
+-------------------------------+----------------------------+----------------------------+
| Port buffers                  | passed                     | passed                     |
+-------------------------------+----------------------------+----------------------------+

Every other check of the run passed as well (19 in all, with lock and
antenna not applicable), and the run failed only on the open items of
run 4, which were then removed::

    figures: ... cell_area_um2=5442 wire_length_um=3.4722e+05 period_ns=0.833
             setup_slack_ns=0.00508 hold_slack_ns=0.000222

The flow's own figures still read setup at -2.1 ps on three outputs. The
flow times its three corners in one session, where the SDC takes one
reference register for its port budgets over all corners, while sign-off
picks one at each corner alone. That miss stands as an open item of the
flow's own check.

4. Not checked
==============

The bench, gatesim, coverage, mutants, power and ir checks were left out,
for the reason given in run filter_part_route_4. The ECO's pass-through when
nothing fails was not exercised.
