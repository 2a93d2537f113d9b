.. ===========================================================================
.. integration.rst : integration notes for the SoC
.. ===========================================================================

=========================================
Whitney-SF stash slice: integration notes
=========================================

1. The slice in the SoC
=======================

The SoC places one stash slice ``stash_slice`` at each core's mesh stop, 64 in
all, and hashes untargeted stash writes across them. Each slice takes hints
from the I/O bridge on its west edge and sends stashes, back-invalidations and
credits to its mesh stop on its east edge. Its ports, registers and behaviour
are specified in "Whitney-SF stash slice: interface datasheet", called the
datasheet below.

The SoC's slice hash must be the one of the datasheet, section 6
(A[13:8] ^ A[25:20]), because the slice rebuilds back-invalidation
addresses from it. Hints and updates sent to a slice must map to it. The
slice does not check this, and an address of another slice aliases one of its
own lines.

2. Mesh side
============

2.1 Rules
---------

The slice relies on the following rules of the mesh stop and the cores
(datasheet, section 4.6).

1. Credits on each channel return whatever the other channels do.
2. The mesh stop takes every acknowledge that a core sends, and forwards it
   when it holds an acknowledge credit.
3. A core that receives a stash for a line that it no longer holds passes the
   data to the LLC.
4. Stashes to one line take effect in the order in which the slice issued
   them, including those that a core passes to the LLC.
5. A core sends its evict for a line only after its own fill of that line, and
   a core's updates for one line reach the slice in the order in which it sent
   them.

The mesh stop invalidates the line in each core of each group named in
``mesh_binv_sharers`` and then sends one acknowledge with the back-invalidation's
ID.

2.2 Credits and queues
----------------------

The mesh stop must be reset with ``rst_mesh_n``, together with the slice.
After that reset its credit counts and queues must be as the next table
gives.

+--------------------------+--------------------------------------------+--------------------------------------------+
| Channel                  | Mesh stop after a mesh reset               | Mesh stop must provide                     |
+==========================+============================================+============================================+
| Filter updates in        | Holds 0 credits, receives 8 pulses on      | For the full rate, at most 6 cycles from a |
|                          | ``mesh_upd_credit`` once the slice is      | credit pulse at the slice's port to the    |
|                          | ready                                      | update that it allows                      |
+--------------------------+--------------------------------------------+--------------------------------------------+
| Acknowledges in          | Holds 0 credits, receives 4 pulses on      | Room for 32 pending acknowledges, one for  |
|                          | ``mesh_ack_credit`` once the slice is      | each tracker entry, forwarded as credits   |
|                          | ready                                      | allow                                      |
+--------------------------+--------------------------------------------+--------------------------------------------+
| Back-invalidations out   | Slice holds 4                              | A queue of 4                               |
+--------------------------+--------------------------------------------+--------------------------------------------+
| Stash requests out       | Slice holds 8                              | A queue of 8, and for the full rate at     |
|                          |                                            | most 6 cycles from a stash at the slice's  |
|                          |                                            | port to the credit that it returns         |
+--------------------------+--------------------------------------------+--------------------------------------------+

2.3 Acknowledge latency
-----------------------

The tracker is sized to sustain one hint and one update a cycle with
acknowledges that arrive about 48 cycles after their back-invalidation. Each fill that meets a
full set holds one of the 32 tracker entries until its acknowledge is taken.
At a mean acknowledge latency of about 58 cycles the pool is used up when half
the updates are fills into a full filter, and fills then wait in the slice.

3. Clocks, resets and straps
============================

``clk_mesh`` (1.2 GHz) and ``clk_fabric`` (600 MHz) are asynchronous to each
other, and both must run while either reset is asserted. Each reset must stay
asserted for at least 8 cycles of ``clk_fabric`` (13.4 ns). After the mesh reset
ends, the slice sweeps its filter for 256 mesh cycles and fetches its
settings. It is then ready, pulses its initial credits and raises
``br_hint_ready``.

``strap_slice_id`` must hold the slice's number whenever ``rst_mesh_n`` is
high. It may change only while the mesh reset is asserted.

Scan shift leaves the filter SRAMs undefined, so the slice must get a mesh
reset after scan mode is left and before any functional traffic.

4. Physical integration
=======================

4.1 Outline and pins
--------------------

The outline is 376.704 um wide and 442.800 um tall, derived from the measured
cell area in "Whitney-SF stash slice: specification", section 7.2. It is
fixed, since RTL freeze is declared. The slice's LEF view is not written yet,
so the top's final DEF (section 6) is the reference for the outline and pins.
The four partitions lie in the north and the top-level logic in a band along
the south edge. The pins are placed by interface, as the next table shows.

+-------------------+--------------------------------+------------------------------------------------------+
| Edge              | Interface                      | Ports                                                |
+===================+================================+======================================================+
| West              | I/O bridge, abutting           | ``br_*``, near the south end                         |
+-------------------+--------------------------------+------------------------------------------------------+
| East              | Mesh stop, across a channel    | ``mesh_*``, near the south end                       |
+-------------------+--------------------------------+------------------------------------------------------+
| South             | Registers, slice number, scan, | ``ahb_*``, ``strap_slice_id``, ``scan_*``,           |
|                   | fabric clock, resets           | ``clk_fabric``, ``rst_mesh_n``, ``rst_fabric_n``     |
+-------------------+--------------------------------+------------------------------------------------------+
| Southwest corner  | Mesh clock                     | ``clk_mesh``                                         |
+-------------------+--------------------------------+------------------------------------------------------+

4.2 Clock
---------

The ``clk_mesh`` pin is at the southwest corner, where the mesh clock spine
drops, and the SoC must drive it from the spine there. Most flip-flops and
all partition SRAMs lie north and east of it. The slice's tree is built for
at most 645 ps of insertion from that pin, with 120 ps of skew over both
levels (specification, section 7.5).

4.3 Routing layers
------------------

The slice uses the layers of the next table. The SoC may route over the slice
only on M8 and above.

+----------------+--------------------------------------------------------------------+
| Layers         | Used by                                                            |
+================+====================================================================+
| M1 to M6       | Partitions, and the top in the band and channels                   |
+----------------+--------------------------------------------------------------------+
| M7             | Top-level signal routes and the top's supply straps, which are its |
|                | supply pins                                                        |
+----------------+--------------------------------------------------------------------+
| M8 and above   | The SoC                                                            |
+----------------+--------------------------------------------------------------------+

4.4 Power
---------

The slice's supply pins are its M7 straps, which cover the whole die, a VDD
and a VSS strap in every 5 um. The SoC must feed them from its own M8
straps, which run east to west 40 um apart, counted from the slice's lower
left corner: VDD at y = 40j + 10 um and VSS at y = 40j + 30 um, each joined
by vias to every M7 strap of its net that it crosses. The slice's static
drop is checked with feed points at those crossings, so the check holds
only for an SoC grid that crosses the slice on these rows. Of the 3% drop limit, the top is allowed
2.0% and the partitions 1.0%. The drop in the SoC's grid above M7 is not part
of that limit.

5. Timing budgets
=================

The SoC side of each interface gets the share of the period in the next table.

+--------------------+----------------+--------------------+--------------------------------------------------+
| Edge               | Clock          | Outside share      | Counted from                                     |
+====================+================+====================+==================================================+
| West (``br_``)     | ``clk_mesh``   | 330 ps of 833 ps   | Mean clock arrival at the slice's port registers |
+--------------------+----------------+--------------------+--------------------------------------------------+
| East (``mesh_``)   | ``clk_mesh``   | 420 ps of 833 ps   | Mean clock arrival at the slice's port registers |
+--------------------+----------------+--------------------+--------------------------------------------------+
| South (``ahb_``)   | ``clk_fabric`` | 750 ps of 1666 ps  | Mean clock arrival at the slice's port registers |
+--------------------+----------------+--------------------+--------------------------------------------------+

The slice's Liberty views, which are not written yet (section 6), are to give
the timing of each port from its clock pin, with the clock tree included. The
minimum delay outside is 0 on all ports.

6. Hand-off views
=================

The Makefile has no single hand-off target, and each view is built by its own
target. The partition's views are given in the next table.

+------------------------+--------------------------------+------------------------------------------+------------------------+
| View                   | Target                         | Files under ``build/filter_part/``       | Made from              |
+========================+================================+==========================================+========================+
| Partition LEF          | ``make filter_part-abstract``  | ``abstract/filter_part.lef``             | Routed and extracted   |
|                        |                                |                                          | database               |
+------------------------+--------------------------------+------------------------------------------+------------------------+
| Partition Liberty at   | ``make filter_part-abstract``  | ``abstract/filter_part_slow.lib``,       | Routed and extracted   |
| SS, FF and TT          |                                | ``abstract/filter_part_fast.lib``,       | database, one corner a |
|                        |                                | ``abstract/filter_part_typical.lib``     | session                |
+------------------------+--------------------------------+------------------------------------------+------------------------+
| Partition DEF, netlist | ``make filter_part-finish``    | ``final/final.def``, ``final/final.v``,  | Routed database after  |
| and parasitics         |                                | ``final/final.spef``                     | the ECO                |
+------------------------+--------------------------------+------------------------------------------+------------------------+
| Partition GDS          | ``make filter_part-gds``       | ``final/final.gds``                      | Final DEF with the     |
|                        |                                |                                          | kit's cells merged     |
+------------------------+--------------------------------+------------------------------------------+------------------------+

The partition's Liberty views are written from the functional constraints
without their driving cell, because the top gives its own drivers. The
target ``filter_part-abstract`` depends on ``filter_part-finish``. The
constraints of each mode are kept with the sources. The slice's own views are
given in the next table.

+------------------------+--------------------------------+------------------------------------------+------------------------+
| View                   | Target                         | Files under ``build/stash_slice/``       | Made from              |
+========================+================================+==========================================+========================+
| Slice DEF, netlist and | ``make stash_slice-finish``    | ``final/final.def``, ``final/final.v``,  | Routed database after  |
| parasitics             |                                | ``final/final.spef``                     | the ECO                |
+------------------------+--------------------------------+------------------------------------------+------------------------+
| Slice GDS              | ``make stash_slice-gds``       | ``final/final.gds``                      | Final DEF with the     |
|                        |                                |                                          | kit's cells and the    |
|                        |                                |                                          | partition GDS merged   |
+------------------------+--------------------------------+------------------------------------------+------------------------+

The slice's LEF and Liberty views, its port budgets and the pin order on
each edge have no target yet. Flat timing over both levels at SS and FF
comes from the project's own script (``make flat-timing``).
