.. ===========================================================================
.. stash_slice_1300_route_1.rst : the grade's top, routed at 769 ps
.. ===========================================================================

=========================================================
Run stash_slice_1300_route_1: the grade's top at 769 ps
=========================================================

1. Runs
=======

The top of speed grade 1300 was built from the patched sources with the
released top's flow settings, at 769 ps, on the views of the grade's
partition (run filter_part_1300_clock_1), with ``make GRADE=1300 THREADS=8
stash_slice-finish``. Three builds decided something; each changed only
the ECO stage on the routed database.

1. The first build closed timing in the flow, and sign-off's timing checks
   then failed on slew at four pins.
2. The ECO repaired slew with the test mode free of its case analysis. Its
   final wiring check then found one ring.
3. The ECO routed the ringed net again (the wiring hook). This is the
   layout that goes to release 2.0.

A trial before them, on release 1.1's partition views, stopped at global
route after repair with one gcell edge over capacity. It was not followed
up, since the grade's own views changed every stage after synthesis, and no
build on them overflowed.

2. Figures
==========

The flow's figures of the last build are given in the following table,
against release 1.1's top at 833 ps (the same flow settings). The route
stage repairs at SS on global routes, and the ECO at SS, FF and TT on
extracted routes.

+------------------------------+--------------------------+--------------------------+
| Stage                        | Release 1.1, 833 ps      | Grade, 769 ps            |
+==============================+==========================+==========================+
| After the tree               | setup +6.3, hold +8.2 ps | setup +11.5, hold +8.8   |
|                              |                          | ps                       |
+------------------------------+--------------------------+--------------------------+
| Global route                 | -29.1 ps                 | -83.8 ps                 |
+------------------------------+--------------------------+--------------------------+
| Global route, repaired       | -2.9 ps                  | -34.7 ps                 |
+------------------------------+--------------------------+--------------------------+
| Detailed route               | setup +8.2, hold +12.8   | setup -33.7, hold +12.2  |
|                              | ps                       | ps                       |
+------------------------------+--------------------------+--------------------------+
| ECO on extracted routes      | setup +7.5, hold +7.7 ps | setup +3.7, hold +8.0    |
|                              | (one round)              | ps (two rounds)          |
+------------------------------+--------------------------+--------------------------+
| Cells, flow's count with     | 91,316                   | 91,792                   |
| taps; utilization            |                          |                          |
+------------------------------+--------------------------+--------------------------+

The first build's ECO ended in one round at setup +2.7 and hold +7.6 ps.
The worst ends of the last build are the result queue registers in the
band, behind the partitions' response ports (``gen_result[3]``
``entry[322]``, +3.73 ps), the hop of finding G-3.

3. Slew behind the test mode
============================

Sign-off's timing checks on the first build (``--only
parasitics,slack,electrical,clocks``) passed slack at 42 of 42 items and
failed electrical on four pins at SS in both modes: the net ``_015319_``,
driven by an ``INVx1`` behind ``scan_mode`` over 75 um to three loads, had
a slew of 355.7 ps against 320 ps. The flow holds ``scan_mode`` at 0 by case
analysis, so its timer gave that constant net no slew, and the ECO's slew
repair did not see it; sign-off judges the slew of every net. The grade's
ECO now repairs slew, and counts slew misses, with ``scan_mode`` free. The
second build found 4 misses before its ECO and 0 after it, and sign-off's
timing checks on it passed electrical at 13 of 13 items and slack at 42 of
42.

4. Wiring
=========

The second build's final wiring check counted one fault, a ring on
``net7939`` on M2, which the route check failed (the first time that check
met a real fault). The ring came from the ECO's first detailed route. The
grade's ECO now calls a hook after each detailed route, which routes every
net with a wiring fault again once and stops the stage if a fault stays; it
routed ``net7939`` again with no fault and no violation, and the final
check counts 0. Setup and hold did not move (+3.7 and +8.0 ps).

5. Flat timing and clock trees
==============================

The project's flat timing over both levels, with sign-off's parasitics of
the grade's partition and of the second build's top, gave the figures of
the following table (the third build differs from it in one net's wires).
The worst flat path of release 1.1, from ``u_part0`` ``rsp_valid`` to its
result queue register, had +10.64 ps at 833 ps (run release_4); a path
between registers timed again at 769 ps loses the 64 ps of the period, so
it stood at -53.36 ps at 769 ps.

+------------------------------+--------------------------+--------------------------+
| Group, SS setup or FF hold   | Release 1.1, 833 ps      | Grade, 769 ps            |
+==============================+==========================+==========================+
| All, setup                   | +10.64 ps, ``u_part0``   | +5.91 ps, ``u_part1``    |
|                              | ``rsp_valid`` to         | ``rsp_valid`` to         |
|                              | ``gen_result[0]``        | ``gen_result[3]``        |
|                              | ``entry[320]``           | ``entry[296]``           |
+------------------------------+--------------------------+--------------------------+
| Inside a partition, setup    | +19.29 ps                | +10.05 ps                |
+------------------------------+--------------------------+--------------------------+
| Top alone, setup             | +24.47 ps                | +22.30 ps                |
+------------------------------+--------------------------+--------------------------+
| Ports, setup                 | +24.47 ps                | +24.88 ps                |
+------------------------------+--------------------------+--------------------------+
| All, hold at FF              | +6.77 ps                 | +6.16 ps                 |
+------------------------------+--------------------------+--------------------------+
| Inside a partition, hold FF  |                          | +9.99 ps                 |
+------------------------------+--------------------------+--------------------------+

The worst path keeps its registers in their pipeline places and no stage
was added. Its hop, after the partition's response register and its hold
buffers, is an AND2, an AND3 and an inverter in the band, then a repeater
chain of five buffers across the channel to the result queue's input
multiplexer::

    u_part1/g_bank[1].u_bank.rsp_valid/QN  SDFHx1_ASAP7_75t_L   70.99   605.99
    ...                                    (partition side)            787.36
    _059759_/Y   AND2x2_ASAP7_75t_L        31.27   818.62
    _059762_/Y   AND3x1_ASAP7_75t_R        34.83   853.46
    _059763_/Y   INVx2_ASAP7_75t_R         36.68   890.14
    rebuffer6060/Y  BUFx3_ASAP7_75t_SL     35.76   925.89
    load_slew27829 .. 27832  BUFx2, BUFx3 x3      1145.49
    _068366_/Y   AO32x1_ASAP7_75t_R        48.17  1193.66
    required 1199.66 (clock 488.24 after 769), slack +5.91 ps

It closed with SLVT on the paths that needed it and the repair's repeaters
and sizing, with no RTL change (the specification's means 1 and 3). The
launch clock came at 535.0 ps and the capture clock at 488.2 ps, against
556.5 and 495.7 ps in release 1.1.

The project's clock check over both levels, on the same files, passed:
insertion at most 586.67 ps at SS and 364.27 ps at FF (limit 645), skew
59.38 ps at SS and 46.74 ps at FF (limit 120).
