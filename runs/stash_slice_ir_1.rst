.. ===========================================================================
.. stash_slice_ir_1.rst : the top's static drop, cause and fix
.. ===========================================================================

==============================================
Run stash_slice_ir_1: the top's static drop
==============================================

What ran
========

1. ``signoff run signoff/stash_slice.toml --only ir`` on the final layout of
   run stash_slice_route_3 (M7 straps of 0.544 um, one VDD and one VSS strap
   in every 10 um), with the feed points of commit aad7782: the SoC's M8 rows
   at y = 40j + 10 um (VDD) and 40j + 30 um (VSS) join every M7 strap of
   their net, 407 VDD and 418 VSS points. Before that commit a point stood
   only on the strap nearest each 40 um column (110 and 99 points).
2. ``scripts/top_drop.py`` on the same layout, on the layout with a strap
   pair every 5 um (run stash_slice_route_4), and with one feed row only, as
   a bad input.

Sign-off's drop check
=====================

+---------------------------+----------------------+----------------------+
| Feed points               | VDD                  | VSS                  |
+===========================+======================+======================+
| one strap in four         | 13.1% (91.7 mV),     | 14.0% (98.3 mV),     |
| (stash_slice_signoff_1)   | u_part2              | u_part2              |
+---------------------------+----------------------+----------------------+
| every strap on each row   | 4.0% (28.0 mV),      | 5.9% (41.4 mV),      |
|                           | u_part1 (278.5,      | u_part2 (98.2,       |
|                           | 175.7)               | 355.8)               |
+---------------------------+----------------------+----------------------+

The check's current file (``ir/VSS.current.csv``) shows where the
partitions' current enters: every M6 supply pin of u_part2 takes its share
at one node, x = 98.244 um, the middle of the pin, and from there runs along
the pin to the M7 straps at x = 93.08 and 103.08 um. At y = 350.433 um the
two pieces carry 5.42 and 5.75 mA; on the other pins 1.7 to 5.1 mA. The
worst node is that middle node. A partition's cells draw their current
along the whole of each pin, through the partition's M5 straps every 5.4 um,
so the figure at the partitions is an effect of how the check loads a
hardened block, not the top's drop. It stands in ``signoff/pending`` under a
'tool:' reason.

The same run gives the band's cells (the instances other than partitions in
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``): VDD 16.76 mV (2.39%) at
(276.97, 271.89) um, at the band's north edge under u_part1's middle
column, where the M7 strap also carries that partition's lumped current;
VSS 13.69 mV (1.96%) at (95.77, 87.48) um.

The project's drop script
=========================

``scripts/top_drop.py`` solves the M7 straps, the V6 arrays (cut counts from
the DEF's via definitions) and the partitions' M6 pins, with each
partition's 121.4 mW (its sign-off power) spread over sinks every 5.4 um
along its pins, at 0.7 V. The band's grid and the partitions' M5 straps are
left out, which can only raise the figure.

+---------------------------------+----------------------------+----------------------------+
| Layout and input                | VDD worst                  | VSS worst                  |
+=================================+============================+============================+
| strap pair every 10 um          | 3.079% (21.55 mV), u_part2 | 1.617% (11.32 mV), u_part1 |
| (stash_slice_route_3)           | at (111.7, 437.2): FAIL    |                            |
+---------------------------------+----------------------------+----------------------------+
| strap pair every 5 um           | 1.537% (10.76 mV), u_part3 | 0.732% (5.12 mV): pass     |
| (stash_slice_route_4)           | at (302.8, 437.2): pass    |                            |
+---------------------------------+----------------------------+----------------------------+
| one feed row only (bad input)   | 443.7% to 550.6%: FAIL     | 424.8% to 538.5%: FAIL     |
+---------------------------------+----------------------------+----------------------------+

At 10 um the north partitions' north pins lie 27 um beyond the last VDD row
(y = 410 um), and the M7 strap alone carries their current there. With a
strap pair every 5 um (22% of M7; the top's signals use about 4% of it) the
script passes with margin. Each solve took 239 to 1,102 conjugate-gradient
iterations and about 20 s.

Fix
===

``strap_m7_pitch`` 10 to 5 um in the top's settings (commit d9c34f8); the
sign-off drop figures of that layout are those of its whole run.
