.. ===========================================================================
.. stash_slice_route_4.rst : top layout for the open sign-off items
.. ===========================================================================

=========================================================
Run stash_slice_route_4: top layout for the open items
=========================================================

1. Cause
========

The whole sign-off run stash_slice_signoff_1 on the layout of run
stash_slice_route_3 left these items open, besides gate-level simulation
(run stash_slice_gatesim_1) and the drop check's handling of the partitions
(run stash_slice_ir_1):

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst _071243_/A 0.3415 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_hreadyout

and the project's floorplan check gave 12.02 um between the partition
columns, against at most 12 um. The project's drop script gave 3.08% at the
north partitions' north edge with one M7 strap pair every 10 um.

2. Fixes
========

- M7 straps: one VDD and one VSS strap of 0.544 um in every 5 um (was 10).
- The east column's step is rounded down to the site grid.
- An output port driven by logic gets a buffer of its own in the route
  stage; the driver and the logic's loads move to a new net
  (``port_logic_<port>``), and the buffer drives the port's net. This
  applies to ``ahb_hreadyout`` (an AO21 that the top's logic also reads) and
  ``scan_out[8]`` (the last flop of chain 8).
- The ECO stage runs ``repair_design`` with a 10% slew and load margin on
  the extracted routed wires in each round, and counts slew and load misses
  with setup and hold, both to start a round and to stop.

3. Attempts
===========

- The first output rule buffered each output whose net the logic also read:
  33 buffers (mesh_binv_addr, mesh_binv_id, mesh_stash_addr bits behind
  buffers already, and scan_out[8]) and not ahb_hreadyout, whose AO21 drove
  the port directly. The rule now looks at the driver.
- The second moved the port to a new net and left the logic on the net
  named after the port, so the written netlist joined the AO21 and the new
  buffer on ``ahb_hreadyout``. Sign-off's structure check failed it (one
  combinational loop through ``_071247_`` and one net with fighting
  drivers), and the whole run was stopped. The third keeps the port's net.

4. Figures
==========

Same figures for the second and third layout (only net names differ):

+-------------------+-----------+----------+----------+----------+-------+---------+
| Stage             | Setup WNS | TNS      | Hold WNS | Overflow | DRC   | Cells   |
+===================+===========+==========+==========+==========+=======+=========+
| global route      | -29.1 ps  | -410.5   | -4.5 ps  | 0        |       | 74,681  |
+-------------------+-----------+----------+----------+----------+-------+---------+
| global repair     | -2.9 ps   | -14.0    | +11.2 ps | 0        |       | 89,575  |
+-------------------+-----------+----------+----------+----------+-------+---------+
| detailed route    | +8.2 ps   | 0        | +12.8 ps | 0        | 0     | 89,575  |
+-------------------+-----------+----------+----------+----------+-------+---------+
| ECO (1 round,     | +7.5 ps   | 0        | +7.9 ps  | 0        | 0     | 91,311  |
| 1,891 cells)      |           |          |          |          |       |         |
+-------------------+-----------+----------+----------+----------+-------+---------+

Before the ECO the routed top had setup +8.2 ps, hold -9.8 ps and no slew or
load miss by the flow's own count. Cell area 11,081.4 um2, utilization
79.2%. The floorplan check passes: channels 11.98 um between the columns
and 12.00 um between the rows, aspect 1.175. The project's drop script
passes at 1.54% (VDD) and 0.73% (VSS), and its self-test with one feed row
fails, as it must.
