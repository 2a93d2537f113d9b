.. ===========================================================================
.. filter_part_route_1.rst : first global and detailed route of the partition
.. ===========================================================================

=============================================
Run filter_part_route_1: first route
=============================================

1. Result
=========

The clock tree database of run filter_part_place_2 was routed globally,
repaired on its global routes at both corners (SS and FF, 5% OCV), and routed
in detail on M2 to M6. Timing is on parasitics extracted from the routed
database. The figures are given in the following table.

+-------------------------------+----------------+----------------+----------------+------------+
| Step                          | Setup WNS (ps) | Setup TNS (ps) | Hold WNS (ps)  | Router DRC |
+===============================+================+================+================+============+
| Global route, before repair   | -85.8          | -6,590.1       | -44.0          |            |
+-------------------------------+----------------+----------------+----------------+------------+
| Global route, after repair    | +0.3           | 0.0            | -17.8          |            |
+-------------------------------+----------------+----------------+----------------+------------+
| Detailed route, extracted     | +2.5           | 0.0            | -8.9           | 12         |
+-------------------------------+----------------+----------------+----------------+------------+

The global router left 119 gcell edges one track over the capacity that the
layer adjustments held back (63 after the repair), each with free tracks,
and the flow did not yet stop on that. Run filter_part_route_2 gives the
cure. Detailed routing took 18 s on 8 threads. The repair on global routes added
669 buffers for setup and 4,756 for hold, which took the cell area from
4,775 to 5,293 um2 and utilization from 0.632 to 0.651.

2. Router violations at stacked SRAMs
=====================================

All 12 violations were M4 spacing at the lowest pin (``rd_out[0]``) of an
SRAM that abutted the one below it, two in each column of three::

    violation type: Metal Spacing
      srcs: net:_05076_ inst:g_bank\[0\].u_bank.g_sram\[2\].u_sram.u_macro
      bbox = (17.7760, 83.0880) - (17.8000, 83.1360) on Layer M4

The pin lies 0.048 um above the macro's edge, and the macro below covers M4
up to that edge, so the wire into the pin could not keep its spacing. The
lowest SRAM of each column, which has rows below it, was clean. The floorplan
now leaves 0.24 um (five M4 tracks) between stacked SRAMs.

3. Hold at the input registers
==============================

The remaining hold misses were all at input registers (``hint_slot``,
``hint_tag``, ``way_disable``) at the fast corner. The port budgets count
from the register nearest the mean clock arrival, and the SDC had been read
on placement estimates. Read again on extracted wires, the reference moved
by 12.5 ps at the fast corner, and the same path read -21.4 ps instead of
-8.9 ps::

    126.65  126.65   clock network delay (propagated)   (SDC read on estimates)
    114.13  114.13   clock network delay (propagated)   (SDC read on extraction)

The flow now reads the SDC again after each new set of parasitics, as
sign-off does, and repairs hold on routes with 12 ps in hand instead of 8.

4. Not checked
==============

No fill, GDS or sign-off run was made on this database.
