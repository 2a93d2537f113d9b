.. ===========================================================================
.. handoff_1.rst : first build and read-back of the hand-off views
.. ===========================================================================

==================================================
Run handoff_1: hand-off views of the final layouts
==================================================

``make handoff THREADS=4 FLAT_TOP_SPEF_DIR=build/signoff/stash_slice_4/parasitics``
built every view into ``build/handoff/`` from the final databases of run
filter_part_clock_2 and run stash_slice_route_5 (commit eae05d3), with the
top's parasitics from run stash_slice_signoff_4 and the flat timing reports
of run flat_2. It ended in HANDOFF PASS after 5 min 11 s, one layout or
timing session at a time, at a peak of 2.1 GB. No flow stage ran.
``make handoff-selftest`` then damaged each input in turn and saw every
read-back fail for its own reason. ``make handoff THREADS=4`` ran again at
commit 753641d with its default inputs, the top's parasitics of run
stash_slice_signoff_5: HANDOFF PASS in 4 min 29 s, with the same path
figures.

1. Read-back
============

The next table gives what each view was read back with and the result
(``build/handoff/check/summary.tsv``).

+----------------------+----------------------------------------------+------------------------------------+
| View                 | Read back by                                 | Result                             |
+======================+==============================================+====================================+
| Slice GDS            | KLayout: instances and content of the        | 4 ``filter_part`` instances, each  |
|                      | partition cell                               | as the partition's own GDS         |
+----------------------+----------------------------------------------+------------------------------------+
| LEF, both levels     | The layout tool with the kit's technology    | 21 of 21: outlines 168.264 x       |
|                      | LEF                                          | 168.480 and 376.704 x 442.800 um,  |
|                      |                                              | 398 and 1,392 pins on their layers,|
|                      |                                              | obstructions to M6 and M7          |
+----------------------+----------------------------------------------+------------------------------------+
| Liberty SS, TT, FF,  | Static timing                                | 396 of 396 and 1,390 of 1,390 pins;|
| both levels          |                                              | timer equals table within 0.0001 ps|
+----------------------+----------------------------------------------+------------------------------------+
| Slice clock          | Static timing on the slice's views           | ``clk_mesh`` 475.67 to 544.22 ps   |
| insertion            |                                              | (SS), 363.80 to 407.85 (TT),       |
|                      |                                              | 291.47 to 339.27 (FF), un-derated  |
+----------------------+----------------------------------------------+------------------------------------+

2. Path on the view against flat timing
=======================================

The path from ``u_stash_egress.mesh_stash_valid`` to port
``mesh_stash_valid`` was timed on the slice's Liberty view and flat, with
the same SDC and an 8 fF load (9.837 fF with the wire). The tolerance is the
derate times the bound of linear interpolation between the view's two
table loads around 9.837 fF, plus 0.005 ps for rounding.

.. code-block:: text

   SS max rise view against flat  view 693.421 ps, flat 692.855 ps, difference +0.566 ps, tolerance 3.238 ps
   SS max fall view against flat  view 684.119 ps, flat 683.276 ps, difference +0.843 ps, tolerance 1.184 ps
   FF max rise view against flat  view 390.426 ps, flat 390.188 ps, difference +0.238 ps, tolerance 0.736 ps

All eight comparisons (SS and FF, late and early, rise and fall) pass; the
narrowest margin is 0.34 ps (SS late fall).

3. Weak points
==============

At its own table loads the slice view reads about 1.0 ps late at SS and 0.1
ps early against flat timing, an offset that the tolerance does not derive,
so another path may not fit it. The views hold functional mode only and no
derates. The view writer drops exceptions written with ``-to``. The
hand-off partition views differ from those the top was built with by about
0.7 ps on ``evt_ready``, because they use sign-off's parasitics and drop
``set_load``. The flat reports are checked to be newer than both netlists,
not for the parasitics they used. The self-test belongs to no CI target,
since it needs a finished ``make handoff``.
