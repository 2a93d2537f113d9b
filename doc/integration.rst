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

Figures in these notes name the run that gave them (records in ``runs/``).
A figure that rests on the partition's timing abstract or on the SRAMs'
typical-only timing and power models is marked as an estimate.
Run release_1, ``make signoff`` and ``make handoff`` from a clean checkout
of commit 960a397 (release 1.0), gave every sign-off, flat timing, clock,
scan shift, drop and hand-off figure of these notes again, with the same
values.

2. Outline and pins
===================

2.1 Outline
-----------

The slice is 376.704 um wide and 442.800 um tall (166,805 um2), a fixed
outline held by the floorplan and by the sign-off limits. The four
partitions lie in the north and the top-level logic in a band along the
south edge. The derivation is given in "Whitney-SF stash slice:
specification", sections 7.1 and 7.2.

2.2 Pins by edge
----------------

Pins are placed by interface, as the next table shows. Every pin sits within
92 um of the south end of the west and east edges, so the I/O bridge and the
mesh stop meet the band and not the partitions.

+-------+--------------------------------+--------+--------------------------+-------------------+
| Edge  | Interface                      | Pins   | Layers                   | Offsets (um)      |
+=======+================================+========+==========================+===================+
| West  | I/O bridge, abutting           | 578    | M4 (333), M6 (245)       | 2.128 to 91.740   |
+-------+--------------------------------+--------+--------------------------+-------------------+
| East  | Mesh stop, across a channel    | 698    | M4 (405), M6 (293)       | 2.128 to 91.740   |
+-------+--------------------------------+--------+--------------------------+-------------------+
| South | Registers, slice number, scan, | 114    | M5 (62), M7 (52)         | 3.084 to 226.000  |
|       | clocks, resets                 |        |                          |                   |
+-------+--------------------------------+--------+--------------------------+-------------------+

Offsets run from the south end of the west and east edges and from the west
end of the south edge, to the pin's centre. The order of every pin on each
edge, with its layer and offset, is in ``doc/stash_slice_pin_order.txt``,
which ``make handoff`` generates from the slice's final database.

2.3 Routing layers
------------------

The slice uses M1 to M7. The partitions use M1 to M6, and the top routes
its signals in the band and the channels on M1 to M7 and over the
partitions on M7 only. M7 also carries the top's supply straps, which are its
supply pins. The SoC may route over the slice on M8 and above.

3. Clocks
=========

3.1 Clock pins
--------------

``clk_mesh`` (1.2 GHz, 833 ps) enters on M5 at the south edge, 3.084 um from
the southwest corner, where the mesh clock spine drops. The SoC must drive
it from the spine there. ``clk_fabric`` (600 MHz, 1,666 ps) enters on M5 at
22.524 um along the south edge. The two clocks are asynchronous to each
other.

3.2 Insertion and skew
----------------------

The next table gives what the slice presents to the mesh clock spine: the
derated arrival from the ``clk_mesh`` pin at every register and SRAM clock
pin of both levels (29,987 pins) in functional mode, timed flat over both
levels with their own parasitics (run flat_2, on the final layouts). The
limit is 645 ps of insertion and 120 ps of skew.

+--------+------------------------+-------------------------+---------------+
| Corner | Insertion, every pin   | Insertion, top's port   | Skew over     |
|        | (ps)                   | registers (ps)          | both levels   |
+========+========================+=========================+===============+
| SS     | 534.9 to 587.7         | 475.7 to 544.2          | 52.8 ps       |
+--------+------------------------+-------------------------+---------------+
| FF     | 322.0 to 363.4         | 291.5 to 339.3          | 41.4 ps       |
+--------+------------------------+-------------------------+---------------+

The port registers' range is the un-derated arrival that the slice's Liberty
views carry at their ports (``make handoff``). The SoC's own OCV derates
apply on top of it.

4. Port budgets
===============

4.1 Slice edges
---------------

Each edge leaves the SoC side the share of the period in the next table,
counted from the mean clock arrival at the slice's port registers. The
neighbour's clock-to-output and wire on an input, and its wire and setup on an
output, must fit within that share after the neighbour's own clock arrival
is aligned to the slice's. The minimum delay outside is 0 ps on every port,
so a neighbour clocked from the same spine needs no hold padding beyond its
own.

+--------------------+----------------+--------------------+--------------------------------------------+
| Edge and ports     | Clock          | Outside share      | Slice's share                              |
+====================+================+====================+============================================+
| West (``br_*``)    | ``clk_mesh``   | 330 ps of 833 ps   | 503 ps, less 25 ps of clock uncertainty    |
+--------------------+----------------+--------------------+--------------------------------------------+
| East (``mesh_*``)  | ``clk_mesh``   | 420 ps of 833 ps   | 413 ps, less 25 ps of clock uncertainty    |
+--------------------+----------------+--------------------+--------------------------------------------+
| South (``ahb_*``)  | ``clk_fabric`` | 750 ps of 1,666 ps | 916 ps, less 25 ps of clock uncertainty    |
+--------------------+----------------+--------------------+--------------------------------------------+
| South (``scan_*``) | ``clk_mesh``,  | 250 ps of 833 ps   | Chain ends only; ``scan_in[9]`` counts 500 |
| functional mode    | ``clk_fabric`` |                    | ps from the fabric registers               |
+--------------------+----------------+--------------------+--------------------------------------------+

``rst_mesh_n``, ``rst_fabric_n`` and ``strap_slice_id`` are bounded to one mesh
period from the pin and are not checked for hold, because they enter
synchronizers or change only under reset (section 6). In scan mode both
clocks run at 10 ns, and the tester takes 3 ns on each side of every port.

4.2 Partition ports
-------------------

Each partition port's budget inside the partition and at the top, in both
modes, is in ``doc/filter_part_port_budgets.txt``, generated by ``make
handoff`` from the partition's constraints. In functional mode every input
leaves 190 ps inside the partition and 643 ps at the top, every output 180
ps inside and 653 ps at the top, and hold needs 0 ps outside.

5. Supply
=========

The slice's supply pins are its M7 straps, which cover the whole die, a VDD
and a VSS strap in every 5 um. The SoC must feed them from its own M8
straps, which run east to west 40 um apart, counted from the slice's lower
left corner: VDD at y = 40j + 10 um and VSS at y = 40j + 30 um, each joined
by vias to every M7 strap of its net that it crosses. The slice's static
drop was analysed with feed points at those crossings, so the figures below
hold only for an SoC grid that crosses the slice on these rows.

Of the 3% drop limit, the top is allowed 2.0% and each partition 1.0%. The
drop in the SoC's grid above M7 is not part of that limit. The next table
gives the measured drop.

+---------------------------+--------+--------+---------+----------------------------------+
| Part of the grid          | Limit  | VDD    | VSS     | Run                              |
+===========================+========+========+=========+==================================+
| Partition, to its pins    | 1.0%   | 0.62%  | 0.63%   | filter_part_signoff_1            |
+---------------------------+--------+--------+---------+----------------------------------+
| Top, feed points to the   | 2.0%   | 1.54%  | 0.73%   | stash_slice_ir_1, on the layout  |
| partitions' pins          |        |        |         | of stash_slice_route_5           |
+---------------------------+--------+--------+---------+----------------------------------+

The top's figure comes from the project's drop script, with each
partition's current spread along its supply pins. Sign-off's own drop check
ties each partition's whole current to the middle of each pin and reads
3.86% (VDD) and 3.05% (VSS); that miss stands open as a tool fault
(``stash_slice:ir``).

6. Resets and start-up
======================

6.1 Resets
----------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer in its own domain. The next table
gives the minimum lengths. Both clocks must run while either reset is
asserted. The datasheet sets no order between the two resets.

+------------------+--------+------------------------------------------+
| Port             | Domain | Minimum asserted length                  |
+==================+========+==========================================+
| ``rst_mesh_n``   | mesh   | 8 cycles of ``clk_fabric`` (13.4 ns)     |
+------------------+--------+------------------------------------------+
| ``rst_fabric_n`` | fabric | 8 cycles of ``clk_fabric`` (13.4 ns)     |
+------------------+--------+------------------------------------------+

``strap_slice_id`` must hold the slice's number whenever ``rst_mesh_n`` is
high. It may change only while the mesh reset is asserted. Scan shift
leaves the SRAM contents and the settings registers undefined, so the slice
must get both resets after scan mode is left and before any functional
traffic.

6.2 Credit start-up
-------------------

The mesh stop must be reset with ``rst_mesh_n``, together with the slice.
After the mesh reset ends, the slice sweeps its filter for 256 mesh cycles
and fetches its settings. It is then ready, pulses its initial credits and
raises ``br_hint_ready``. The mesh stop's credit counts and queues after
that reset must be as the next table gives.

+--------------------------+--------------------------------------------+--------------------------------------------+
| Channel                  | Mesh stop after a mesh reset               | Mesh stop must provide                     |
+==========================+============================================+============================================+
| Filter updates in        | Holds 0 credits, receives 8 pulses on      | For the full rate, at most 6 cycles from a |
|                          | ``mesh_upd_credit`` once the slice is      | credit pulse at the slice's port to the    |
|                          | ready                                      | update that it allows                      |
+--------------------------+--------------------------------------------+--------------------------------------------+
| Acknowledges in          | Holds 0 credits, receives 4 pulses on      | Room for 32 pending acknowledges, one for  |
|                          | ``mesh_ack_credit`` once the slice is      | each tracker entry, forwarded as credits   |
|                          | ready                                      | allow, and for the sustained rate at most  |
|                          |                                            | 6 cycles from a credit pulse at the        |
|                          |                                            | slice's port to the acknowledge that it    |
|                          |                                            | allows                                     |
+--------------------------+--------------------------------------------+--------------------------------------------+
| Back-invalidations out   | Slice holds 4                              | A queue of 4, and for the sustained rate   |
|                          |                                            | at most 6 cycles from a back-invalidation  |
|                          |                                            | at the slice's port to the credit that it  |
|                          |                                            | returns                                    |
+--------------------------+--------------------------------------------+--------------------------------------------+
| Stash requests out       | Slice holds 8                              | A queue of 8, and for the full rate at     |
|                          |                                            | most 6 cycles from a stash at the slice's  |
|                          |                                            | port to the credit that it returns         |
+--------------------------+--------------------------------------------+--------------------------------------------+

6.3 Mesh rules
--------------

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
``mesh_binv_sharers`` and then sends one acknowledge with the
back-invalidation's ID. The tracker sustains one hint and one update a
cycle with acknowledges that arrive about 48 cycles after their
back-invalidation. At a mean acknowledge latency of about 58 cycles its 32
entries are used up when half the updates are fills into a full filter, and
fills then wait in the slice.

7. Test
=======

7.1 Modes
---------

The slice has three test-related modes, set by two static inputs as the next
table shows.

+-------------------+---------------+-------------+--------------------------------------------+
| Mode              | ``scan_mode`` | ``scan_en`` | Behaviour                                  |
+===================+===============+=============+============================================+
| Functional        | 0             | 0           | Normal operation                           |
+-------------------+---------------+-------------+--------------------------------------------+
| Scan shift        | 1             | 1           | Chains shift, synchronized resets held     |
|                   |               |             | released, clock gates open                 |
+-------------------+---------------+-------------+--------------------------------------------+
| Scan capture      | 1             | 0           | Flip-flops capture, synchronized resets    |
|                   |               |             | held released                              |
+-------------------+---------------+-------------+--------------------------------------------+

7.2 Chains
----------

Ten chains run from ``scan_in[9:0]`` to ``scan_out[9:0]``, 30,440 scan
flip-flops in all, as the next table gives. The ASAP7 scan flip-flop has
only an inverted output, so some chains invert. Chain 9 holds the fabric
domain's flip-flops first, then one lockup latch (``DLLx1``) that is open
while ``clk_fabric`` is low, then mesh flip-flops. The shift clock is 10 ns on
both clocks. A pattern shifted through every chain of the final netlists
came out intact (run flat_2, 20,856 shift cycles).

+--------+----------------------+--------+-------------+
| Chain  | Through              | Length | Output      |
+========+======================+========+=============+
| 0, 2,  | Partition chain 0 of | 2,505  | Inverted    |
| 4, 6   | ``u_part0`` to 3     |        |             |
+--------+----------------------+--------+-------------+
| 1, 3,  | Partition chain 1 of | 2,506  | True        |
| 5, 7   | ``u_part0`` to 3     |        |             |
+--------+----------------------+--------+-------------+
| 8      | Top, mesh domain     | 5,198  | True        |
+--------+----------------------+--------+-------------+
| 9      | Top, fabric then     | 5,198  | True        |
|        | mesh domain          |        |             |
+--------+----------------------+--------+-------------+

8. Power
========

Sign-off's power check gives 545.4 mW for the slice at TT, with the
activity of the testbench run ``workload`` (seed 1: every way of every set
filled first, then hints and updates at full rate, uniform over banks and
sets), each partition at the 121.4 mW of its own run (runs
stash_slice_signoff_3 and filter_part_signoff_1). The figure is an estimate,
because the SRAMs have typical-only models.

9. Hand-off views
=================

``make handoff`` builds every view of release 1.2 into ``build/handoff/``
from the final databases of both levels, and fails where a view is missing, empty or does
not read back. The next table lists the views.

+----------------------+------------------+----------------------------------------------------+
| View                 | Levels           | Notes                                              |
+======================+==================+====================================================+
| GDS                  | slice            | The partition GDS merged, the file that sign-off   |
|                      |                  | judged                                             |
+----------------------+------------------+----------------------------------------------------+
| LEF abstract         | slice, partition | Outline, every signal and supply pin on its layer, |
|                      |                  | obstructions up to M7 (slice) and M6 (partition)   |
+----------------------+------------------+----------------------------------------------------+
| Liberty, SS, TT, FF  | slice, partition | One timing session a corner, from the routed       |
|                      |                  | netlist and its parasitics, functional SDC without |
|                      |                  | drivers and loads; the slice's views carry its     |
|                      |                  | clock insertion at its ports                       |
+----------------------+------------------+----------------------------------------------------+
| Netlist, SPEF, SDC   | slice, partition | Final netlists (the slice's names the partition as |
|                      |                  | a cell), SPEF per corner, SDC per mode and corner  |
+----------------------+------------------+----------------------------------------------------+
| Pin order, budgets   | slice, partition | ``doc/stash_slice_pin_order.txt``,                 |
|                      |                  | ``doc/filter_part_port_budgets.txt``               |
+----------------------+------------------+----------------------------------------------------+
| Flat timing          | both             | The flat timing reports at SS and FF in both       |
|                      |                  | modes, with the worst paths per instance           |
+----------------------+------------------+----------------------------------------------------+

Each view is read back once: the LEFs by the layout tool with the kit's
technology LEF, and the Liberty views and SDC files by static timing. The register-to-port
path from ``u_stash_egress.mesh_stash_llc`` to ``mesh_stash_llc`` is timed
on the slice's Liberty view and flat, with the same SDC and load. The
tolerance is the derate times the largest error of linear interpolation in
the view's tables at that load (the slope difference between the chord and
the neighbouring table segment, times the distance to the nearer table
load), plus 0.005 ps for the rounding of the Liberty values. The next table
gives the result on release 1.2's layouts (run release_6). Every difference
lies on the safe side, later for setup and earlier for hold, but all eight exceed
the tolerance, because the view already differs from flat timing by up to
+1.10 ps at its own table loads, which the tolerance does not cover; the
hand-off therefore ends in HANDOFF FAIL.

+--------+-------------+-----------+-----------+-----------------+----------------+--------+
| Corner | Check       | View (ps) | Flat (ps) | Difference (ps) | Tolerance (ps) | Result |
+========+=============+===========+===========+=================+================+========+
| SS     | late rise   | 805.043   | 804.523   | +0.520          | 0.477          | fail   |
+--------+-------------+-----------+-----------+-----------------+----------------+--------+
| SS     | late fall   | 791.116   | 790.102   | +1.014          | 0.161          | fail   |
+--------+-------------+-----------+-----------+-----------------+----------------+--------+
| SS     | early rise  | 702.029   | 702.660   | -0.632          | 0.429          | fail   |
+--------+-------------+-----------+-----------+-----------------+----------------+--------+
| SS     | early fall  | 689.696   | 689.868   | -0.173          | 0.144          | fail   |
+--------+-------------+-----------+-----------+-----------------+----------------+--------+
| FF     | late rise   | 445.028   | 444.778   | +0.250          | 0.084          | fail   |
+--------+-------------+-----------+-----------+-----------------+----------------+--------+
| FF     | late fall   | 444.618   | 444.277   | +0.341          | 0.111          | fail   |
+--------+-------------+-----------+-----------+-----------------+----------------+--------+
| FF     | early rise  | 390.533   | 390.643   | -0.110          | 0.076          | fail   |
+--------+-------------+-----------+-----------+-----------------+----------------+--------+
| FF     | early fall  | 390.114   | 390.241   | -0.127          | 0.100          | fail   |
+--------+-------------+-----------+-----------+-----------------+----------------+--------+

The Liberty views hold functional mode only, and carry no derates, so the
SoC's own derates apply to them. The timing writer drops exceptions written
with ``-to``, so a port arc that crosses the clocks is timed tight. At its own
table loads the slice view reads about 1 ps late at SS against flat timing,
an offset that the tolerance does not derive. The slice's views rest on the
partition's Liberty views, so port timing read from them is an estimate.
The project's own SDC files take the reference of their port budgets, the
register nearest the mean clock arrival, from a helper of the sign-off
command, which a SoC timing session does not have. ``make handoff``
therefore reads each mode's SDC as sign-off does, on the final netlist with
sign-off's parasitics of one corner, and has the timer write it back. The
written file names that register's clock pin as the ``-reference_pin`` of
each port delay and sources no file. The register differs between corners,
so there is one file for each mode and corner
(``LEVEL_MODE_CORNER.sdc``), and its time unit is the ps of the kit's
Liberty files. Each file is then read into a fresh timing session that
holds only the hand-off netlist and the corner's Liberty files, with the
partition as its own view at the top, and in which sourcing any file
fails. It must read without error and write back the same commands. In
scan mode the kit's Liberty files give the clock gates conditional arcs,
which leave the registers behind some gates without a clock while the scan
enable is held, so the written reference register differs from that of
sign-off's own session. Its clock arrives at most 2.4 ps from the one that
sign-off used (run handoff_2), against the 10 ns shift period.

10. Speed grade 1300
====================

10.1 What the SoC sees
----------------------

Speed grade 1300 is the slice for the SoC's faster part, with the function
of release 1.2 and the mesh clock at 1.3 GHz ("Whitney-SF stash slice:
specification", section 14). It is to be released as 2.0, and is not yet
signed off or handed off on release 1.2's RTL. Module, port, clock and mode
names are those of release 1.2, and so are the outline of
376.704 x 442.800 um, the edge and layer of every pin, the routing layers,
the supply pins and the rows of the SoC's feed straps (sections 2.3 and 5).
In run release_5, 1,287 of the 1,390 slice pins stood up to 29.6 um from
their places in ``doc/stash_slice_pin_order.txt``, since the grade's top
floorplan placed them anew on its own netlist, and the hand-off stopped on
that table. The grade's top floorplan now places every pin at its
released place (runs stash_slice_1300_pins_1 and, on release 1.2's RTL,
stash_slice_1300_repair_1), but no layout of the grade has yet been
signed off or handed off with those places, so the SoC floorplan cannot yet
take the grade in place of release 1.2.

10.2 Clocks and port budgets
----------------------------

``clk_mesh`` runs at 1.3 GHz, a period of 769 ps, and ``clk_fabric`` stays
at 600 MHz (1,666 ps). The grade's SDC files, one for each mode and corner
as in section 9, set the mesh clock period to 769 ps in functional mode,
and bound ``rst_mesh_n``, ``rst_fabric_n``, ``strap_slice_id`` and the
crossings between the clocks to one mesh period of 769 ps. Scan mode keeps
its 10 ns shift on both clocks and the tester's 3 ns on each side of every
port. Each edge leaves the SoC side the share of the period in the next
table, counted as in section 4.1.

+--------------------+----------------+--------------------+--------------------------------------------+
| Edge and ports     | Clock          | Outside share      | Slice's share                              |
+====================+================+====================+============================================+
| West (``br_*``)    | ``clk_mesh``   | 330 ps of 769 ps   | 439 ps, less 25 ps of clock uncertainty    |
+--------------------+----------------+--------------------+--------------------------------------------+
| East (``mesh_*``)  | ``clk_mesh``   | 420 ps of 769 ps   | 349 ps, less 25 ps of clock uncertainty    |
+--------------------+----------------+--------------------+--------------------------------------------+
| South (``ahb_*``)  | ``clk_fabric`` | 750 ps of 1,666 ps | 916 ps, less 25 ps of clock uncertainty    |
+--------------------+----------------+--------------------+--------------------------------------------+
| South (``scan_*``) | ``clk_mesh``,  | 231 ps of 769 ps   | Chain ends only, with ``scan_in[9]``       |
| functional mode    | ``clk_fabric`` |                    | counted 500 ps from the fabric registers   |
+--------------------+----------------+--------------------+--------------------------------------------+

The partition keeps its released shares. In functional mode every input
leaves 190 ps inside the partition and 579 ps at the top, every output
180 ps inside and 589 ps at the top, and hold needs 0 ps outside. Scan mode
keeps the budgets of section 4.2.

10.3 Hand-off views
-------------------

``make handoff-1300``, after ``make signoff-1300``, builds the grade's
views into ``build/handoff_1300/`` from its own final databases, reads them back as
section 9 describes, and fails unless the slice's pin order equals the
committed ``doc/stash_slice_pin_order.txt`` of release 1.1. The grade's
partition port budgets are generated into
``doc/filter_part_1300_port_budgets.txt``. The next table gives where the
views differ from those of release 1.1.

+----------------------+--------------------+--------------------------------------------------------+
| View                 | Levels             | In the grade                                           |
+======================+====================+========================================================+
| GDS                  | slice              | The kit's SLVT cell library merged beside the RVT and  |
|                      |                    | LVT ones                                               |
+----------------------+--------------------+--------------------------------------------------------+
| LEF abstract         | slice              | Outline, pin edges and layers of release 1.1; pin      |
|                      |                    | places differ (section 10.1)                           |
+----------------------+--------------------+--------------------------------------------------------+
| LEF abstract         | partition          | The grade's, with every pin where release 1.1's        |
|                      |                    | stands (each pin's first shape compared). The SoC does |
|                      |                    | not see them.                                          |
+----------------------+--------------------+--------------------------------------------------------+
| Liberty, SS, TT, FF  | slice, partition   | Timed at 769 ps from the grade's routed netlists and   |
|                      |                    | parasitics                                             |
+----------------------+--------------------+--------------------------------------------------------+
| Netlist              | slice, partition   | SLVT cells beside RVT and LVT, at most 32% of the      |
|                      |                    | cells at each level, so a timing session of the SoC    |
|                      |                    | must read the kit's SLVT Liberty files too             |
+----------------------+--------------------+--------------------------------------------------------+
| SDC                  | slice, partition   | One file for each mode and corner, with the values of  |
|                      |                    | section 10.2                                           |
+----------------------+--------------------+--------------------------------------------------------+

The drop figures rest on the release's SRAM powers scaled by the access
rate, 3.25 mW for each ``fakeram_256x64`` and 5.42 mW for each
``fakeram7_64x256``, with the shares of section 5 unchanged.

10.4 Figures
------------

The next table gives the grade's figures for the SoC beside their limits,
from the grade's release run.

+------------------------------------+------------------+--------------------+----------------------------------------------+
| Figure                             | Limit            | Released figure    | Grade 1300 (run release_5)                   |
+====================================+==================+====================+==============================================+
| Insertion over both levels, SS and | 645 ps           | Section 3.2        | 586.68 ps (SS), 364.27 ps (FF)               |
| FF                                 |                  |                    |                                              |
+------------------------------------+------------------+--------------------+----------------------------------------------+
| Skew over both levels, SS and FF   | 120 ps           | Section 3.2        | 59.39 ps (SS), 46.74 ps (FF)                 |
+------------------------------------+------------------+--------------------+----------------------------------------------+
| Static drop, partition and top     | 1.0% and 2.0%    | Section 5          | 0.736% in the partition's sign-off; 1.665%   |
|                                    |                  |                    | (VDD) and 0.793% (VSS) at the top by the     |
|                                    |                  |                    | project's drop script, 4.1853% and 3.3069%   |
|                                    |                  |                    | in sign-off's lumped check (open, tool row)  |
+------------------------------------+------------------+--------------------+----------------------------------------------+
| SLVT share, partition and top      | 32%              | 0% (run release_4) | 21.2% and 16.1%                              |
+------------------------------------+------------------+--------------------+----------------------------------------------+
| Power at TT, estimate              | None             | Section 8          | 591.2 mW, 131.6 mW a partition, workload run |
|                                    |                  |                    | at 769 ps                                    |
+------------------------------------+------------------+--------------------+----------------------------------------------+
| Liberty view against flat timing   | Tolerance of     | Section 9          | within 0.69 ps at SS and 0.23 ps at FF       |
|                                    | section 9        |                    |                                              |
+------------------------------------+------------------+--------------------+----------------------------------------------+