.. ===========================================================================
.. stash_slice_1300_pins_1.rst : the grade's slice pins at the released places
.. ===========================================================================

==================================================================
Run stash_slice_1300_pins_1: slice pins at the released places
==================================================================

1. Change
=========

Run release_5 stopped at the hand-off's pin order check: the pin placer,
run on the grade's netlist, had put 1,287 of the slice's 1,390 pins up to
29.6 um from release 1.1's places. The grade's top floorplan now runs the
pin placer as before, then gives each pin the layer of the released pin
order table (``doc/stash_slice_pin_order.txt``) and that layer's shape as
the placer sizes it, centred on the released offset along its edge. The
table is an input of the floorplan stage. A first version placed each pin
with ``place_pin`` at its centre, which left 590 pins one database unit
longer than release 1.1's, since their length of 0.069 um is odd in
database units; the shapes are now written exactly.

2. Pins
=======

Every pin of the grade's floorplan and final DEFs, 1,392 with the two
supply pins, has the layer, shape and place of release 1.1's final DEF
(compared pin by pin in the work tree, build of commit 92ff8f2). The
partition's pins were already those of release 1.1.

3. Figures
==========

The flow's figures with the released pin places, against run release_5's
layout (the same flow with the pin placer's places), are given in the
following table, at 8 threads; a build at 6 threads gave the same figures.

+------------------------------+--------------------------+--------------------------+
| Stage                        | Run release_5            | Released pin places      |
+==============================+==========================+==========================+
| After the tree               | setup +11.5, hold +8.8   | setup -15.2, hold +8.5   |
|                              | ps                       | ps                       |
+------------------------------+--------------------------+--------------------------+
| Global route                 | -83.8 ps                 | -57.4 ps                 |
+------------------------------+--------------------------+--------------------------+
| Global route, repaired       | -34.7 ps                 | -11.9 ps                 |
+------------------------------+--------------------------+--------------------------+
| Detailed route               | setup -33.7, hold +12.2  | setup -26.3, hold +12.7  |
|                              | ps                       | ps                       |
+------------------------------+--------------------------+--------------------------+
| ECO on extracted routes      | setup +3.7, hold +8.0 ps | setup +0.01, hold +7.9   |
|                              |                          | ps                       |
+------------------------------+--------------------------+--------------------------+
| Cells, flow's count with     | 91,792                   | 90,773                   |
| taps                         |                          |                          |
+------------------------------+--------------------------+--------------------------+

The worst end is again a result queue register behind a partition's
response port (``gen_result[0]`` ``entry[248]``, +0.01 ps). The router
check (no violation, no wiring fault), the equivalence proof of the final
netlist against the patched RTL, the floorplan check and the early
sign-off of the placed top passed (``make GRADE=1300 grade-check-layout``).

4. Sign-off
===========

Sign-off's timing checks on this layout (``signoff run
signoff/stash_slice_1300.toml --only parasitics,slack,electrical``, 1,006
s) passed: slack at 42 of 42 items, with setup +2.61 ps and hold +6.55 ps at
the worst corner in both modes (release_5's layout: +4.35 and +2.66 ps),
and electrical at 13 of 13 items.

The project's flat timing over both levels, with those parasitics of the
top and the partition's of run release_5 (``make GRADE=1300 flat-timing
FLAT_TOP_SPEF_DIR=build/signoff/stash_slice_1300_pins/parasitics``),
passed with all 56 groups met: setup +2.59 ps at SS, from ``u_part0``
``rsp_valid`` to ``gen_result[0]`` ``entry[248]``, hold +7.00 ps at FF in
functional mode and +8.00 ps in scan mode, and +9.99 ps of hold inside
each partition.

5. Not run
==========

No whole sign-off run, clock check over both levels, scan shift or
hand-off has been made on this layout, so the grade stays unreleased until ``make
signoff-1300`` and ``make handoff-1300`` run on it.
