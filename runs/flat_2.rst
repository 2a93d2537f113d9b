.. ===========================================================================
.. flat_2.rst : flat timing, clock arrival and scan shift on the final top
.. ===========================================================================

====================================================================
Run flat_2: both levels, flat, on the final top layout
====================================================================

``make flat-timing`` and ``make clock-check`` ran with
``FLAT_TOP_SPEF_DIR=build/signoff/stash_slice_4/parasitics``, that is on the
final netlists of run filter_part_clock_2 and run stash_slice_route_5
(commit 45846b7), with the partition's parasitics from its whole sign-off
run (read under each instance's path) and the top's from the parasitics
check of run stash_slice_signoff_4. ``make scan-shift SCAN_LEVEL=top`` ran
on the same netlists. The same three ran first on the layout of run
stash_slice_route_4 (parasitics of run stash_slice_signoff_3); those
figures are given at the end.

1. Clock
========

Insertion is the late arrival from ``clk_mesh`` at every register and SRAM
clock pin (29,987 pins), derated, in functional mode
(``build/flat/clock.csv``).

+--------+--------------+---------------------+-----------------+-----------------+
| Corner | Scope        | Insertion (ps)      | Spread (ps)     | Result          |
+========+==============+=====================+=================+=================+
| SS     | u_part0..3   | 534.9 to 573.0      | 27.7 each       |                 |
+--------+--------------+---------------------+-----------------+-----------------+
| SS     | top          | 561.8 to 587.7      | 25.9            |                 |
+--------+--------------+---------------------+-----------------+-----------------+
| SS     | both levels  | 534.9 to 587.7      | 52.8            | met (645, 120)  |
+--------+--------------+---------------------+-----------------+-----------------+
| FF     | u_part0..3   | 326.9 to 363.4      | 25.9 each       |                 |
+--------+--------------+---------------------+-----------------+-----------------+
| FF     | top          | 322.0 to 342.0      | 20.0            |                 |
+--------+--------------+---------------------+-----------------+-----------------+
| FF     | both levels  | 322.0 to 363.4      | 41.4            | met (645, 120)  |
+--------+--------------+---------------------+-----------------+-----------------+

The latest pin at SS is a result queue register of the top
(``u_bank_router.gen_result[0].u_results.entry[356]``); the skew at SS runs
from ``u_part3`` (the south-east partition) to that register. No SDC limits
the slew on clock paths, so tree slew was not judged.

2. Timing
=========

No endpoint fails at either corner in either mode
(``build/flat/summary.csv``). Worst slack, functional mode:

+--------+-------+-------------+------------+---------------------------------------------------+
| Corner | Check | All (ps)    | Inside a   | Worst path                                        |
|        |       |             | partition  |                                                   |
+========+=======+=============+============+===================================================+
| SS     | setup | +10.64      | +19.29     | u_part0 ``rsp_valid`` to a result queue entry     |
+--------+-------+-------------+------------+---------------------------------------------------+
| SS     | hold  | +31.78      | +36.06     | race tracker to a result queue scan input         |
+--------+-------+-------------+------------+---------------------------------------------------+
| FF     | setup | +191.51     | +293.81    | ``mesh_upd_addr[18]`` to the update intake        |
+--------+-------+-------------+------------+---------------------------------------------------+
| FF     | hold  | +6.77       | +14.25     | hint intake to the line buffer's write data       |
+--------+-------+-------------+------------+---------------------------------------------------+

In scan mode the worst setup is +4,858 ps (SS) and the worst hold +10.24 ps
(FF, race tracker to a result queue scan input). Per instance, setup at SS
is +10.64 ps for ``u_part0`` (its paths into the top's result queue) and
+19.29 ps for the other three; hold at FF is +14.25 ps in each instance.

3. Scan shift
=============

``scripts/scan_shift.py`` traced 10 chains (30,440 scan flops: chains 0 to
7 through the four partitions, 8 and 9 in the top) and shifted a pattern
through every chain in 20,856 cycles (3,813 s): no mismatch on any chain.

4. Earlier layout
=================

On the layout of run stash_slice_route_4 the same scripts passed with
setup +10.61 ps (SS) and hold +7.13 ps (FF) over all paths, insertion up
to 587.71 ps and skew 52.83 ps at SS, and no scan mismatch. The five port
buffers of run stash_slice_route_5 changed hold at FF by 0.36 ps.
