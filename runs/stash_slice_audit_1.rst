.. ===========================================================================
.. stash_slice_audit_1.rst : cost of the top's constraint audit per port
.. ===========================================================================

==============================================================
Run stash_slice_audit_1: why the functional-mode audit is slow
==============================================================

In run stash_slice_signoff_3 the checks clocks, sdc, constrained and
exceptions stopped on a time-out. They share one static timing session of
the sign-off command, the constraint audit of functional mode at SS, which
had worked for 180 minutes (patience 3) and had not finished. Its own
script, command line and log under ``timing/func/SS`` of that run were read
(``audit.tcl``, ``audit.log.cmd``, ``audit.log``, ``audit.tsv``), and the
cost of its port queries was measured on the final top layout.

1. What the audit does
======================

The audit runs as one single-threaded timing session. After loading the
layout, the parasitics and the mode's constraints, it takes a census twice,
once with the path exceptions held back and once with them applied. In each
census it asks the timer for the paths of every port on its own, 1,390
ports in all (703 inputs, 687 outputs): a path search from each input and
to each output. An early run groups the bits of a bus into one query, but a
whole run does not. The log itself stays empty, and ``audit.tsv`` grows by a
few lines a port. After 180 minutes it held 1,349 ports of the first census
and 585 of the second, which puts the whole audit at about 260 minutes on
that layout.

2. Cost of one query
====================

``scripts/port_query_time.tcl`` loads the final top layout of run
stash_slice_route_5 with the SS parasitics of run stash_slice_signoff_4 and
the partitions' SS views, applies the functional constraints, and times one
search from and one to each of four ports. It ran as a single-threaded
layout-tool session, three times: with the constraints as committed, with
the port budgets counted from the clock instead of from a reference pin
(scratch copy), and with every ``set_max_delay`` and ``set_false_path``
removed (scratch copy). The machine carried a whole sign-off run beside
it.

+-----------------------------+-------------+--------------+--------------+
| Query                       | As committed| No reference | No           |
|                             |             | pins         | exceptions   |
+=============================+=============+==============+==============+
| Full update (s)             | 220.4       | 245.5        | 161.2        |
+-----------------------------+-------------+--------------+--------------+
| From br_hint_header[0] (s)  | 9.46        | 10.61        | 8.67         |
+-----------------------------+-------------+--------------+--------------+
| From mesh_upd_valid (s)     | 10.76       | 7.06         | 5.85         |
+-----------------------------+-------------+--------------+--------------+
| From ahb_haddr[3] (s)       | 8.47        | 9.17         | 8.87         |
+-----------------------------+-------------+--------------+--------------+
| From mesh_stash_addr[8],    | 10.55       | 9.06         | 8.46         |
| an output, no path (s)      |             |              |              |
+-----------------------------+-------------+--------------+--------------+
| To any of the four (s)      | 0.01 to 0.10| 0.01 to 0.14 | 0.01 to 0.07 |
+-----------------------------+-------------+--------------+--------------+

A search from a port costs 6 to 11 seconds whatever the port drives, even
from an output that starts no path at all, while a search to a port costs
at most a tenth of a second. The cost does not follow the port's fan-out,
the reference pins or the exceptions. It is a fixed cost of each filtered
search from a start point, as if the search walked the whole design each
time. Nothing in the
design or its constraints makes one port re-time the graph, and the cost
lies in the command's way of asking one port at a time. No change was made
to the design or the constraints, so there is no after figure.

3. Consequence
==============

The configuration gives patience 8 since run stash_slice_signoff_3. With
the first census at about 130 minutes, the functional-mode audit needs
about 260 minutes, which patience 8 allows. The top's whole run then takes
about five hours, and the four checks are judged in run
stash_slice_signoff_5.
