.. ===========================================================================
.. stash_slice_signoff_4.rst : sign-off run of the top, final layout
.. ===========================================================================

==========================================================
Run stash_slice_signoff_4: top, final layout (stopped)
==========================================================

The whole sign-off command started on the top's final layout of run
stash_slice_route_5 (commit 45846b7), as ``signoff run
signoff/stash_slice.toml -j 9 --out build/signoff/stash_slice_4 --record``,
beside run stash_slice_signoff_3 and the project's flat scripts. After 71
minutes the kernel's out-of-memory killer ended its main process (10.5 GB
resident, with about 36 GB in use on the 47 GB machine), so the run has no
verdict, no ``report.json`` and no row in ``runs/signoff.csv``. The checks
that had reported by then:

+----------------------+--------+-----------------------------------------------------+
| Check                | Result | Figures and lines                                   |
+======================+========+=====================================================+
| lock, size, design,  | pass   | structure 7 of 7 (one lockup latch and 29 unread    |
| structure, bench,    |        | input bits listed), bench 16 of 16, coverage 3 of 3 |
| coverage, placement, |        |                                                     |
| crossings, equiv,    |        |                                                     |
| rtl                  |        |                                                     |
+----------------------+--------+-----------------------------------------------------+
| gatesim              | pass   | 24 of 24                                            |
+----------------------+--------+-----------------------------------------------------+
| mutants              | pass   | 2 of 2 items; survivors 12, 23 and control 92, as   |
|                      |        | listed in the specification                         |
+----------------------+--------+-----------------------------------------------------+
| lvs, power, grid,    | pass   | lvs 7 of 7, power 4 of 4, grid 7 of 7, macros 11 of |
| macros               |        | 11                                                  |
+----------------------+--------+-----------------------------------------------------+
| parasitics, slack,   | pass   | slack 42 of 42 (every corner and mode), corners 11  |
| corners              |        | of 11                                               |
+----------------------+--------+-----------------------------------------------------+
| electrical           | fail   | 13 of 14: every slew, load and port item passed; it |
|                      |        | failed only because the open row                    |
|                      |        | ``stash_slice:electrical`` no longer matched a miss |
+----------------------+--------+-----------------------------------------------------+
| ir                   | open   | 3.86% (VDD) at u_part2 (98.244, 356.217) and 3.05%  |
|                      |        | (VSS) at u_part3 (278.484, 355.833), against 2%:    |
|                      |        | the tool row ``stash_slice:ir``                     |
+----------------------+--------+-----------------------------------------------------+

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 3800 s
         fail pending/*: nothing fails under the pending row stash_slice:electrical: remove the row
   OPEN  ir           0 of 2 items passed, 4266 s

Not reported: routing, drc, clocks, sdc, constrained, exceptions, levels,
goals and record.

Fix: the row ``stash_slice:electrical`` is removed from ``signoff/pending``,
and the ``stash_slice:ir`` row now gives this layout's figures.
