.. ===========================================================================
.. flat_1.rst : flat timing and clock arrival over both levels
.. ===========================================================================

==============================================
Run flat_1: both levels, flat
==============================================

``make clock-check`` and ``make flat-timing`` ran on the final netlists of
run filter_part_clock_2 and run stash_slice_route_3 (commit 67c5558), with
the parasitics of each level's whole sign-off run: the partition's read
under each instance's path, and the top's, the nets that cross the
boundary joined by ``scripts/stitch_spef.py`` (1,582 nets). Each corner and
mode ran in a timer session of its own.

1. Clock
========

Insertion is the late arrival from ``clk_mesh`` at every register and SRAM
clock pin, derated, in functional mode. The figures are given in the
following table (``build/flat/clock.csv``).

+--------+--------------+---------------------+-----------------+-----------------+
| Corner | Scope        | Insertion (ps)      | Spread (ps)     | Result          |
+========+==============+=====================+=================+=================+
| SS     | u_part0..3   | 540.3 to 574.2      | 27.7 each       |                 |
+--------+--------------+---------------------+-----------------+-----------------+
| SS     | top          | 550.8 to 574.9      | 24.1            |                 |
+--------+--------------+---------------------+-----------------+-----------------+
| SS     | both levels  | 540.3 to 574.9      | 34.6            | met (645, 120)  |
+--------+--------------+---------------------+-----------------+-----------------+
| FF     | u_part0..3   | 327.4 to 367.6      | 25.9 each       |                 |
+--------+--------------+---------------------+-----------------+-----------------+
| FF     | top          | 312.9 to 336.5      | 23.7            |                 |
+--------+--------------+---------------------+-----------------+-----------------+
| FF     | both levels  | 312.9 to 367.6      | 54.8            | met (645, 120)  |
+--------+--------------+---------------------+-----------------+-----------------+

The latest pin at SS is a result queue register of the top
(``u_bank_router.gen_result[0].u_results.entry[258]``), and the SRAMs lie
within 549.0 to 571.3 ps. No SDC limits the slew on clock paths, so tree
slew was not judged.

2. Timing
=========

The worst slack of each corner and mode, over all paths, is given in the
following table (``build/flat/summary.csv``). No endpoint fails.

+--------+------+----------------+---------------+-------------------------------------------------+
| Corner | Mode | Setup WNS (ps) | Hold WNS (ps) | Worst setup path                                |
+========+======+================+===============+=================================================+
| SS     | func | +6.66          | +31.79        | u_part0 ``rsp_valid`` to a result queue entry   |
+--------+------+----------------+---------------+-------------------------------------------------+
| SS     | scan | +4,878         | +31.79        | into the lockup latch                           |
+--------+------+----------------+---------------+-------------------------------------------------+
| FF     | func | +201.3         | +7.72         | ``mesh_upd_addr[1]`` to the update intake       |
+--------+------+----------------+---------------+-------------------------------------------------+
| FF     | scan | +4,927         | +10.13        | into the lockup latch                           |
+--------+------+----------------+---------------+-------------------------------------------------+

By instance at SS in functional mode, setup is +6.66 ps at u_part0 and
+19.29 ps at the other three, and hold is +36.06 ps at each. The worst hold
at FF is the line buffer's write data (+7.72 ps). The worst hold inside a
partition is +14.25 ps at FF, against +1.2 ps in the partition's own
sign-off run, so the hold margin left inside the partition is enough.

3. Not checked
==============

The SRAMs' views are typical only, so their paths are estimates. Couplings
are grounded at each net's own node. TT was not timed flat.
