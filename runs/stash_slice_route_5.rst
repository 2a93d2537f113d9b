.. ===========================================================================
.. stash_slice_route_5.rst : top ECO with buffers on the port nets
.. ===========================================================================

=========================================================
Run stash_slice_route_5: top ECO with port buffers
=========================================================

1. Cause
========

The whole sign-off run stash_slice_signoff_3, on the layout of run
stash_slice_route_4, passed the slew and load items that had failed before
and failed one port item:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 3238 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: br_hint_header[0]

In the routed netlist the input ``br_hint_header[0]`` fed a hold buffer and,
directly, pin B of ``remap31958``, an XOR2 that timing repair at global
route had remapped onto the port's net (the cell is already in the global
route stage's database).

2. Fix
======

Each round of the ECO stage ends, after its repairs and hold buffers, by
giving a port net's logic a buffer of its own: a logic driver of a port net
gets a buffer after it, and the logic that reads a port net gets one
buffer in front of its pins for each port. The ECO counts the port pins on
logic as misses, both to start a round and to stop (commit 45846b7). Only
the ECO stage and what follows it ran again (finish, GDS, picture); the
route stage's database is that of run stash_slice_route_4.

3. Figures
==========

The ECO found five port nets with logic on them before its round and none
after:

.. code-block:: text

   eco: setup 8.2 ps, hold -9.8 ps, 0 slew or load misses, 5 port pins on logic before the ECO
   eco: buffer before remap31958/B on port br_hint_header[0]
   eco: buffer before _077984_/B1 on port mesh_stash_addr[21]
   eco: buffer before _077985_/B1 on port mesh_stash_addr[22]
   eco: buffer before _078048_/A1 on port mesh_stash_addr[8]
   eco: buffer before _078073_/B1 on port mesh_stash_addr[9]
   eco round 1: 1896 cells new, resized or moved, 2991 nets routed again
   eco round 1: setup 7.5 ps, hold 7.7 ps, 0 slew or load misses, 0 port pins on logic

The four ``mesh_stash_addr`` bits are outputs whose nets the top's logic
also reads behind the port buffer; sign-off had not failed them.

+-------------------+-----------+----------+----------+----------+-------+---------+
| Stage             | Setup WNS | TNS      | Hold WNS | Overflow | DRC   | Cells   |
+===================+===========+==========+==========+==========+=======+=========+
| detailed route    | +8.2 ps   | 0        | -9.8 ps  | 0        | 0     | 89,575  |
| (route_4, at the  |           |          |          |          |       |         |
| ECO's 3 corners)  |           |          |          |          |       |         |
+-------------------+-----------+----------+----------+----------+-------+---------+
| ECO (1 round,     | +7.5 ps   | 0        | +7.7 ps  | 0        | 0     | 91,316  |
| 1,896 cells)      |           |          |          |          |       |         |
+-------------------+-----------+----------+----------+----------+-------+---------+

Cell area 11,081.7 um2 (11,081.4 in run stash_slice_route_4), utilization
79.2%. The finish stage reports the same setup and hold, no router
violation and no wiring fault. The layout picture
``doc/images/stash_slice_routed.png`` is of this run.

The project's drop script (``make top-drop``) on this layout passes at
1.537% (VDD, at the north partitions' north edge) and 0.732% (VSS), as on
the layout of run stash_slice_route_4.

Sign-off's routing check on this layout (``signoff run
signoff/stash_slice.toml --only routing,drc -j 7``, out
``build/signoff/stash_slice_rd5``) passes 6 of 6. The same run's drc check was stopped after 138 of its
342 windows, before the session's end, and gave no verdict. The electrical check
passes 13 of 13 (out ``build/signoff/stash_slice_el5``, with the row
``stash_slice:electrical`` removed).
