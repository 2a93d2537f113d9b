.. ===========================================================================
.. stash_slice_signoff_3.rst : whole sign-off run of the top, ended
.. ===========================================================================

================================================================
Run stash_slice_signoff_3: top, whole run on route_4 (ended)
================================================================

The whole sign-off command ran to its verdict on the top's layout of run
stash_slice_route_4 (commit 8c4be4e), with the partition's routed views
and GDS, as ``signoff run signoff/stash_slice.toml -j 11 --record``, from
15:45 to 19:40 (14,097 s), beside the project's flat and scan scripts, a
CI rehearsal and, for 71 minutes, run stash_slice_signoff_4. It is the
first whole run of the top that ended.

.. code-block:: text

   SIGNOFF FAIL stash_slice (not signed off): 23 passed; failed: clocks, sdc, constrained,
   exceptions; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

1. Checks
=========

+----------------------+--------+-----------------------------------------------------+
| Check                | Result | Figures and lines                                   |
+======================+========+=====================================================+
| lock, size, design,  | pass   | structure 7 of 7 (one lockup latch and 29 unread    |
| structure, bench,    |        | input bits listed), bench 16 of 16, coverage 3 of   |
| coverage, placement, |        | 3, crossings 7 of 7, equiv 6 of 6, rtl 6 of 6 (scan |
| crossings, equiv,    |        | controls low)                                       |
| rtl                  |        |                                                     |
+----------------------+--------+-----------------------------------------------------+
| gatesim              | pass   | 24 of 24                                            |
+----------------------+--------+-----------------------------------------------------+
| mutants              | pass   | 2 of 2 items; survivors 12 and control 92, as       |
|                      |        | listed in the specification                         |
+----------------------+--------+-----------------------------------------------------+
| lvs, power, grid,    | pass   | lvs 7 of 7 (metal and vias traced to the cells'     |
| macros               |        | pins), power 545.4 mW (each partition at the 121.4  |
|                      |        | mW of its own run), grid 7 of 7, macros 11 of 11    |
+----------------------+--------+-----------------------------------------------------+
| parasitics, slack,   | pass   | slack 42 of 42, every corner and mode: setup        |
| corners              |        | +9.58 ps, hold +7.13 ps at the worst; corners 11 of |
|                      |        | 11                                                  |
+----------------------+--------+-----------------------------------------------------+
| drc                  | pass   | 3 of 3, the deck on 342 of the die's 1,710 windows  |
+----------------------+--------+-----------------------------------------------------+
| routing              | pass   | 6 of 6, wire length 1,088,510 um                    |
+----------------------+--------+-----------------------------------------------------+
| levels, goals        | pass   | levels 1 of 1, goals 3 of 3 (hints 99, updates 100  |
|                      |        | per 100 cycles, latency 9 cycles)                   |
+----------------------+--------+-----------------------------------------------------+
| electrical           | open   | 12 of 13; every slew and load item passed (was 4    |
|                      |        | pins over 320 ps in run stash_slice_signoff_1); one |
|                      |        | port item failed, see below                         |
+----------------------+--------+-----------------------------------------------------+
| ir                   | open   | 3.86% (VDD) at u_part2 (98.244, 356.217) and 3.05%  |
|                      |        | (VSS) at u_part3 (278.484, 355.833), against 2%:    |
|                      |        | the tool row ``stash_slice:ir``                     |
+----------------------+--------+-----------------------------------------------------+
| clocks, sdc,         | error  | time-out of the functional-mode audit at SS, see    |
| constrained,         |        | below                                               |
| exceptions           |        |                                                     |
+----------------------+--------+-----------------------------------------------------+

2. Misses
=========

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: br_hint_header[0]
   error run: openroad had not finished after 180 minutes (patience = 3 triples every
   time-out); see .../timing/func/SS/audit.log

- ``br_hint_header[0]``: timing repair at global route had remapped an XOR
  onto the input's net. The ECO now buffers logic on port nets in each
  round (run stash_slice_route_5); on that layout the electrical check
  passes 13 of 13 (``signoff run ... --only electrical``, out
  ``build/signoff/stash_slice_el5``, 2,526 s, with the
  ``stash_slice:electrical`` row removed).
- The audit that clocks, sdc, constrained and exceptions share times each
  of the 1,390 ports in two passes. In functional mode at SS it had done
  1,349 ports of its first pass and 585 of its second when the command
  stopped it at 180 minutes; the scan-mode audit finished. From its
  progress it needs about 4.5 hours on this machine under load, so the
  configuration now gives patience 8. The four checks stand in
  ``signoff/pending`` until a whole run ends with them. The early sign-off
  of the placed top, which traces bus bits together, passes sdc (21 of 21),
  constrained (19 of 19) and exceptions (3 of 3) in CI.
- Drop: the open tool row, with the project's drop script at 1.54% and
  0.73% in its place.

3. Record
=========

The run wrote the top's 12 figures to ``runs/signoff.csv`` (synthesized
cells 52,258, die 166,805 um2, cell area 10,747.7 um2 without the
partitions, power 545.4 mW, setup +9.58 ps, hold +7.13 ps), the layout of
run stash_slice_route_4. The final layout (run stash_slice_route_5) differs
from it by five port buffers.
