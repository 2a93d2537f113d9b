.. ===========================================================================
.. stash_slice_eco1_1.rst : functional ECO 1 on the released top
.. ===========================================================================

======================================================
Run stash_slice_eco1_1: functional ECO 1 on the top
======================================================

The ECO script (``flow/stash_slice/eco1.tcl``) ran on the released routed
top of release 1.0, rebuilt by make from the committed scripts, with
``make stash_slice_eco1 THREADS=8`` at commit a142c5b. The partition and
the top's release 1.0 stages were rebuilt first and came out equal to run
release_1 (top setup +7.5 ps and hold +7.7 ps at the finish, 91,316 placed
cells). The ECO stage took about four minutes on 8 threads.

1. What the ECO changed
=======================

The script added the 198 cells of the specification's table (section 13.3),
and repair, held to the ECO's own cells and nets, added one slew buffer and
one hold buffer and resized one new cell. No start cell moved. The log
gives::

   eco1: 198 cells added, 129 counter flops gated
   eco1: repair added 2 cells
   eco1: 366 nets routed again
   eco1: 1001584 fill cells of the start, 1000837 back in place

The 747 fill cells under the new cells were taken out, and 103 new fill
cells close the gaps. Routing of the touched nets ended with no violation
and the final ``check_drc`` found none.

The sign-off frozen check (``signoff run signoff/stash_slice_eco1.toml
--only frozen``) compared the ECO'd final DEF with the released one:

.. code-block:: text

   ports       pass   0 changes
   pins        pass   0 changes
   pin_order   pass   0 changes
   outline     pass   0 changes
   placement   pass   0 changes
   cells_added 200, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 438

The check counts 438 rerouted nets against the script's 366 touched ones,
because the router also moves wires of neighbouring nets to make way. It
leaves fill out of its figures. Its first attempt failed for two reasons,
both mended before this record: the netlist that it writes from the DEF
could not be read, because new cells and the nets that they drove shared
names (nets now end in ``_net``), and the configuration's ``except`` entry
for fill matched no change, so it was removed. The goals of the ECO's
configuration were set from the specification's estimate, which these
figures meet (cells added 190 to 250, none removed or moved, 300 to 500
nets rerouted).

2. Proof
========

The equivalence checker proved the ECO'd netlist equal to the patched RTL
(``make stash_slice_eco1``, ``equiv: final.v against the RTL of
stash_slice: equivalent``). The same proof against the release 1.0 RTL
failed, as the self-test requires (``make
stash_slice_eco1-equiv-selftest``: not equivalent).

3. Timing before and after
==========================

The next table gives the worst slack at each corner and mode from sign-off's
timing (``signoff run ... --only slack,electrical,clocks,parasitics``) on
the released top and on the ECO'd top, and the worst slack among the
endpoints that the ECO touched (counters, ``ecc_error``, read data bits 0
and 1, ``phase_bad``, the owed-send flag and the new flops).

+------+--------+----------------+----------------+----------------+----------------+
| Mode | Corner | Setup, 1.0     | Setup, ECO 1   | Hold, 1.0      | Hold, ECO 1    |
+======+========+================+================+================+================+
| func | SS     | +9.62 ps       | +9.62 ps       | +31.78 ps      | +31.78 ps      |
+------+--------+----------------+----------------+----------------+----------------+
| func | TT     | +134.63 ps     | +134.66 ps     | +18.37 ps      | +18.37 ps      |
+------+--------+----------------+----------------+----------------+----------------+
| func | FF     | +193.55 ps     | +193.62 ps     | +6.77 ps       | +6.77 ps       |
+------+--------+----------------+----------------+----------------+----------------+
| scan | SS     | +4,858.49 ps   | +4,856.85 ps   | +31.78 ps      | +31.78 ps      |
+------+--------+----------------+----------------+----------------+----------------+
| scan | TT     | +4,899.11 ps   | +4,897.78 ps   | +18.37 ps      | +18.37 ps      |
+------+--------+----------------+----------------+----------------+----------------+
| scan | FF     | +4,920.78 ps   | +4,919.69 ps   | +6.77 ps       | +6.77 ps       |
+------+--------+----------------+----------------+----------------+----------------+

At the endpoints that the ECO touched, functional setup at SS fell from
+75.50 to +41.08 ps (``ecc_corrected[31]``, behind its new AND gate), and
hold at FF from +13.07 to +12.74 ps (``ecc_error``'s scan input). Slack,
electrical and parasitics passed on both tops. The clock check of both runs
and the rest of sign-off were not part of this record; the ECO'd top's
whole run follows in the release run.
