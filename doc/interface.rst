.. ===========================================================================
.. interface.rst : ports, registers and ordering of the stash slice
.. ===========================================================================

===========================================
Whitney-SF stash slice: interface datasheet
===========================================

1. Overview
===========

The stash slice ``stash_slice`` takes stash hints from the I/O bridge on its
west edge and issues each stash, with its 64-byte line, to the core that last
owned the line or to the LLC on its east edge. Core fill and evict messages from
the mesh stop keep its snoop filter current, and a fill into a full set sends a
back-invalidation. Software sees the slice through an AHB-Lite slave on the
fabric clock.

The top level holds four copies of the partition ``filter_part``
(``u_part0`` to ``u_part3``). Partition p holds filter banks 2p and 2p+1.
Everything in this document that is visible at the ports of ``stash_slice`` is
binding. Section 9 gives the partition ports, which are binding for the
partition build and its abstract.

The sizing parameter ``WAYS`` (ways per set) is 8 unless the specification says
otherwise. Figures below that follow from it are written for 8 ways.

2. Clocks and resets
====================

The design has two clocks, which are asynchronous to each other.

+----------------+------------------+------------------------------------------+
| Port           | Frequency        | Use                                      |
+================+==================+==========================================+
| ``clk_mesh``   | 1.2 GHz (833 ps) | Intake, filter, tracker, mesh interfaces |
+----------------+------------------+------------------------------------------+
| ``clk_fabric`` | 600 MHz          | AHB-Lite slave and the settings          |
+----------------+------------------+------------------------------------------+

Each clock domain has its own active-low reset, as the next table shows. Each
reset is asserted asynchronously and released through a two-stage synchronizer
in its own domain. Both clocks must run while either reset is asserted.

+------------------+------------+--------------------------------------------+
| Port             | Domain     | Minimum asserted length                    |
+==================+============+============================================+
| ``rst_mesh_n``   | mesh       | 8 cycles of ``clk_fabric`` (13.4 ns)       |
+------------------+------------+--------------------------------------------+
| ``rst_fabric_n`` | fabric     | 8 cycles of ``clk_fabric`` (13.4 ns)       |
+------------------+------------+--------------------------------------------+

The minimum length covers the reset synchronizer of the other domain (three
cycles of that clock) and the abort of an open settings or counter handshake.
The mesh stop must be reset with ``rst_mesh_n``.

2.1 Mesh reset
--------------

From the assertion of ``rst_mesh_n``, ``br_hint_ready`` and the valid and
credit outputs of the mesh channels are low, and their other outputs are low
from the next rising edge of ``clk_mesh`` on. Every ``mesh_*`` input is
ignored while the mesh domain is in reset. After the synchronized
release, each bank writes all 256 sets with invalid entries and correct check
bits (256 cycles, all banks at once). The mesh side then fetches the settings
from the fabric side (section 8.3). When both have finished, the slice is
*ready*, at most 264 cycles of ``clk_mesh`` after the later of the two
releases: ``br_hint_ready`` may rise, and the slice returns the initial credits
of its inbound channels (section 4.1). Counters, the error status bit and every
tracker entry are cleared by the mesh reset. Scan shift leaves the SRAM
contents and the settings registers undefined, so leaving scan mode needs both
resets.

2.2 Fabric reset
----------------

While the fabric domain is in reset, the AHB-Lite slave holds ``ahb_hreadyout``
high and ``ahb_hresp`` low and ignores every transfer. The mesh side keeps its
copy of the settings and all traffic continues. When the fabric reset ends, the
settings registers hold their reset values, and the fabric side transfers them
to the mesh side once (section 8.3), so that the two sides agree again. A
transfer that was open when the fabric reset began either completes or is
abandoned, so the mesh copy holds either that word or the last one before it,
never a mixture. The slave ignores transfers for up to 3 cycles of
``clk_fabric`` after ``rst_fabric_n`` rises, and serves every later one.

2.3 Both resets
---------------

When both resets overlap, the slice starts as after a mesh reset, and the
settings fetch waits until the fabric reset has ended. A fabric reset that
begins after the mesh reset has ended, before the slice is ready, leaves the
slice to become ready on the fetched word if its transfer completes, or else
on the reset values that the fabric side sends after its release.

3. Hint intake (west edge)
==========================

A hint is a 64-bit header and a 512-bit line, taken by a valid/ready handshake
on ``clk_mesh``. A transfer takes place on a rising edge where both
``br_hint_valid`` and ``br_hint_ready`` are high. The source holds
``br_hint_valid`` and the data until the transfer. ``br_hint_ready`` is high
exactly in the cycles in which the slice is ready and out of reset and the
intake register is empty or moves its hint on at the next edge. It therefore
falls only when the intake register has not moved on, because the held hint's
bank has no room or the line buffer pair that is not being read has no free
slot, and while the slice is not ready.

+------------------------------+-----+-------+-----------------------------------+
| Port                         | Dir | Width | Meaning                           |
+==============================+=====+=======+===================================+
| ``br_hint_valid``            | in  | 1     | A hint is offered                 |
+------------------------------+-----+-------+-----------------------------------+
| ``br_hint_ready``            | out | 1     | The slice takes the hint          |
+------------------------------+-----+-------+-----------------------------------+
| ``br_hint_header``           | in  | 64    | Header, see below                 |
+------------------------------+-----+-------+-----------------------------------+
| ``br_hint_line``             | in  | 512   | The line, byte 0 in bits 7:0      |
+------------------------------+-----+-------+-----------------------------------+

The header holds the following fields.

+-------------+------------+------------------------------------------------+
| Bits        | Field      | Meaning                                        |
+=============+============+================================================+
| 39:0        | ``addr``   | Line address (byte address bits 45:6)          |
+-------------+------------+------------------------------------------------+
| 51:40       | ``txn``    | Transaction ID, returned with the stash        |
+-------------+------------+------------------------------------------------+
| 63:52       | reserved   | Ignored                                        |
+-------------+------------+------------------------------------------------+

Every hint address must map to this slice (section 6). The slice does not check
it, and a hint for another slice aliases a line of this one.

4. Mesh interfaces (east edge)
==============================

All four mesh channels run on ``clk_mesh`` and carry at most one transfer a
cycle. A transfer is a cycle in which the channel's ``valid`` is high. Flow
control is by credits: a sender may send only while it holds a credit, and
spends one per transfer. A receiver returns one credit, as a one-cycle pulse of
the channel's ``credit`` signal, for each transfer that it has taken out of its
queue. Credit pulses may come in consecutive cycles. The slice's pulse for a
transfer is high in the cycle that starts at the edge at which the transfer
leaves its queue, unless older pulses are still owed, which come first, one a
cycle.

4.1 Credits after reset
-----------------------

Both sides of every channel are reset with ``rst_mesh_n``. The counts after the
mesh reset are as follows.

+--------------------+-------------+----------------------+----------------------------+
| Channel            | Direction   | Count at reset       | Initial credits            |
+====================+=============+======================+============================+
| Filter updates     | mesh to     | mesh stop holds 0    | 8 pulses on                |
|                    | slice       |                      | ``mesh_upd_credit`` once   |
|                    |             |                      | the slice is ready         |
+--------------------+-------------+----------------------+----------------------------+
| Acknowledges       | mesh to     | mesh stop holds 0    | 4 pulses on                |
|                    | slice       |                      | ``mesh_ack_credit`` once   |
|                    |             |                      | the slice is ready         |
+--------------------+-------------+----------------------+----------------------------+
| Back-invalidations | slice to    | slice holds 4        | none (the mesh stop's      |
|                    | mesh        |                      | queue must hold 4)         |
+--------------------+-------------+----------------------+----------------------------+
| Stash requests     | slice to    | slice holds 8        | none (the mesh stop's      |
|                    | mesh        |                      | queue must hold 8)         |
+--------------------+-------------+----------------------+----------------------------+

A mesh stop that started with full credits could send an update before the slice
leaves reset, and the update would be lost. Starting it at zero avoids that,
and no credit is ever counted twice.

4.2 Filter updates in
---------------------

+---------------------------+-----+-------+--------------------------------------+
| Port                      | Dir | Width | Meaning                              |
+===========================+=====+=======+======================================+
| ``mesh_upd_valid``        | in  | 1     | An update is sent                    |
+---------------------------+-----+-------+--------------------------------------+
| ``mesh_upd_core``         | in  | 6     | Core that filled or evicted the line |
+---------------------------+-----+-------+--------------------------------------+
| ``mesh_upd_op``           | in  | 1     | 0 fill, 1 evict                      |
+---------------------------+-----+-------+--------------------------------------+
| ``mesh_upd_addr``         | in  | 40    | Line address                         |
+---------------------------+-----+-------+--------------------------------------+
| ``mesh_upd_credit``       | out | 1     | One update credit returned           |
+---------------------------+-----+-------+--------------------------------------+

4.3 Back-invalidations out
--------------------------

+---------------------------+-----+-------+----------------------------------------+
| Port                      | Dir | Width | Meaning                                |
+===========================+=====+=======+========================================+
| ``mesh_binv_valid``       | out | 1     | A back-invalidation is sent            |
+---------------------------+-----+-------+----------------------------------------+
| ``mesh_binv_addr``        | out | 40    | Line address, rebuilt (section 6)      |
+---------------------------+-----+-------+----------------------------------------+
| ``mesh_binv_sharers``     | out | 16    | Groups of four cores that may hold it  |
+---------------------------+-----+-------+----------------------------------------+
| ``mesh_binv_owner``       | out | 6     | Last owner                             |
+---------------------------+-----+-------+----------------------------------------+
| ``mesh_binv_id``          | out | 5     | Tracker entry, returned by the ack     |
+---------------------------+-----+-------+----------------------------------------+
| ``mesh_binv_credit``      | in  | 1     | One back-invalidation credit returned  |
+---------------------------+-----+-------+----------------------------------------+

The mesh stop invalidates the line in every core of every group named in
``mesh_binv_sharers`` and then sends one acknowledge with the same ID.

4.4 Acknowledges in
-------------------

+---------------------------+-----+-------+--------------------------------------+
| Port                      | Dir | Width | Meaning                              |
+===========================+=====+=======+======================================+
| ``mesh_ack_valid``        | in  | 1     | An acknowledge is sent               |
+---------------------------+-----+-------+--------------------------------------+
| ``mesh_ack_id``           | in  | 5     | ID of the back-invalidation          |
+---------------------------+-----+-------+--------------------------------------+
| ``mesh_ack_credit``       | out | 1     | One acknowledge credit returned      |
+---------------------------+-----+-------+--------------------------------------+

The slice takes one acknowledge out of its queue every cycle, so the credit
pulse of an acknowledge is high in the cycle that starts at the first rising
edge after its transfer edge. An acknowledge whose ID is not a
live entry that is waiting for its acknowledge is counted in ``ACK_STRAY`` and
dropped.

4.5 Stash requests out
----------------------

+---------------------------+-----+-------+----------------------------------------+
| Port                      | Dir | Width | Meaning                                |
+===========================+=====+=======+========================================+
| ``mesh_stash_valid``      | out | 1     | A stash request is sent                |
+---------------------------+-----+-------+----------------------------------------+
| ``mesh_stash_target``     | out | 6     | Target core, valid when llc is 0       |
+---------------------------+-----+-------+----------------------------------------+
| ``mesh_stash_llc``        | out | 1     | 1 when the stash goes to the LLC       |
+---------------------------+-----+-------+----------------------------------------+
| ``mesh_stash_addr``       | out | 40    | Line address of the hint               |
+---------------------------+-----+-------+----------------------------------------+
| ``mesh_stash_txn``        | out | 12    | Transaction ID of the hint             |
+---------------------------+-----+-------+----------------------------------------+
| ``mesh_stash_data``       | out | 512   | The hint's line                        |
+---------------------------+-----+-------+----------------------------------------+
| ``mesh_stash_credit``     | in  | 1     | One stash credit returned              |
+---------------------------+-----+-------+----------------------------------------+

When ``mesh_stash_llc`` is 1, ``mesh_stash_target`` is 0.

4.6 Rules of the mesh side
--------------------------

The slice relies on the following rules of the mesh stop and the cores. The
integration notes repeat them.

1. Credits on each channel return whatever the other channels do.
2. The mesh stop takes every acknowledge that a core sends, and forwards it
   when it holds an acknowledge credit.
3. A core that receives a stash for a line that it no longer holds passes the
   data to the LLC.
4. Stashes to one line take effect in the order in which the slice issued them,
   including those that a core passes on to the LLC.
5. A core sends its evict for a line only after its own fill of that line, and
   a core's updates for one line reach the slice in the order that it sent
   them.

5. Timing of one hint
=====================

An uncontended hint is issued as a stash request 9 cycles after it was taken:
``mesh_stash_valid`` is high in the cycle that starts at the ninth rising edge
after the transfer edge. This is the limit. The ninth cycle is the second route
stage from the partitions, which placed timing needs. The slice sustains one hint and
one update a cycle when addresses are spread evenly over the banks.

6. Address map
==============

A line address A[39:0] splits into the fields of the next table. The SoC's slice
hash selects the slice, and the bank hash selects one of the eight banks.

+-------------------+---------------------------------------+-----------+
| Field             | Definition                            | Width     |
+===================+=======================================+===========+
| set               | A[7:0]                                | 8         |
+-------------------+---------------------------------------+-----------+
| bank              | A[16:14] ^ A[19:17] ^ A[2:0]          | 3         |
+-------------------+---------------------------------------+-----------+
| slice             | A[13:8] ^ A[25:20]                    | 6         |
+-------------------+---------------------------------------+-----------+
| tag               | A[39:17]                              | 23        |
+-------------------+---------------------------------------+-----------+

The slice of every address that reaches this slice equals ``strap_slice_id``.
The address of a filter entry is rebuilt from slice, bank, set and tag:

* A[39:17] = tag, A[7:0] = set
* A[16:14] = bank ^ A[19:17] ^ A[2:0]
* A[13:8] = ``strap_slice_id`` ^ A[25:20]

Two different lines of one slice therefore never share bank, set and tag.
Partition p serves banks 2p and 2p+1.

7. Filter behaviour
===================

7.1 Entry
---------

Each bank has 256 sets of ``WAYS`` ways. A way holds one 56-bit entry, as the
next table shows. Bits 54:0 form one SEC-DED codeword.

+---------+-------------+---------------------------------------------------+
| Bits    | Field       | Meaning                                           |
+=========+=============+===================================================+
| 23:0    | tag         | A[39:17] in bits 22:0, bit 23 stored as 0         |
+---------+-------------+---------------------------------------------------+
| 25:24   | state       | See the next table                                |
+---------+-------------+---------------------------------------------------+
| 31:26   | owner       | Last owner                                        |
+---------+-------------+---------------------------------------------------+
| 47:32   | sharers     | Bit g set: a core of group g (cores 4g to 4g+3)   |
|         |             | may hold the line                                 |
+---------+-------------+---------------------------------------------------+
| 54:48   | check       | SEC-DED check bits over bits 47:0                 |
+---------+-------------+---------------------------------------------------+
| 55      | nru         | 1: recently used (not covered by the code)        |
+---------+-------------+---------------------------------------------------+

The state field takes the following values.

+-------+------------------+-------------------------------------------------+
| Value | Name             | Meaning                                         |
+=======+==================+=================================================+
| 0     | ``INVALID``      | The way is free                                 |
+-------+------------------+-------------------------------------------------+
| 1     | ``SOLE``         | The owner holds the line, and no other core     |
+-------+------------------+-------------------------------------------------+
| 2     | ``OWNED``        | The owner holds the line, other cores of the    |
|       |                  | sharer groups may                               |
+-------+------------------+-------------------------------------------------+
| 3     | ``SHARED``       | The owner has evicted it, cores of the sharer   |
|       |                  | groups may hold it                              |
+-------+------------------+-------------------------------------------------+

A way *hits* when its state is not ``INVALID``, its codeword is not
uncorrectable and its tag equals the address's. A way is *usable* when its
codeword is not uncorrectable, and *enabled* when its bit of ``WAYDIS`` is 0.
group(c) is c[5:2].

7.2 Operations
--------------

Every operation reads its set, corrects every way, compares, and writes the
whole row back: corrected ways re-encoded, uncorrectable ways with their raw
bits. The next table gives the outcome of each operation. Way w is the hit way.

+-----------------+-------------------------------+--------------------------------------+
| Operation       | Case                          | Outcome                              |
+=================+===============================+======================================+
| Hint            | hit, state SOLE or OWNED      | Stash to the owner. nru[w] set       |
+-----------------+-------------------------------+--------------------------------------+
| Hint            | hit, state SHARED             | Stash to the LLC. nru[w] set         |
+-----------------+-------------------------------+--------------------------------------+
| Hint            | miss                          | Stash to the LLC, row unchanged      |
+-----------------+-------------------------------+--------------------------------------+
| Fill by core c  | hit, SOLE with owner c        | No change but nru[w] set             |
+-----------------+-------------------------------+--------------------------------------+
| Fill by core c  | hit, any other state          | owner = c, sharers bit group(c) set, |
|                 |                               | state OWNED, nru[w] set              |
+-----------------+-------------------------------+--------------------------------------+
| Fill by core c  | miss, an enabled usable way   | The lowest such way takes tag, state |
|                 | is INVALID                    | SOLE, owner c, sharers group(c) only |
+-----------------+-------------------------------+--------------------------------------+
| Fill by core c  | miss, every enabled usable    | Victim by NRU takes the new line as  |
|                 | way is valid                  | above. Back-invalidation of the      |
|                 |                               | victim's line, sharers and owner     |
+-----------------+-------------------------------+--------------------------------------+
| Fill by core c  | miss, no enabled way usable   | Nothing is allocated. Back-          |
|                 |                               | invalidation of the filled line      |
|                 |                               | itself, sharers group(c), owner c    |
+-----------------+-------------------------------+--------------------------------------+
| Evict by core c | hit, SOLE with owner c        | state INVALID                        |
+-----------------+-------------------------------+--------------------------------------+
| Evict by core c | hit, OWNED with owner c       | state SHARED, sharers kept           |
+-----------------+-------------------------------+--------------------------------------+
| Evict by core c | any other case                | No change                            |
+-----------------+-------------------------------+--------------------------------------+

An evict never clears a sharer bit, because another core of the same group may
still hold the line. An entry in state SHARED is freed only as a victim. Evicts
leave every nru bit unchanged.

Hints never change tag, state, owner or sharers. The filter's record of the
target is its owner field, which the hint has just read. When ``CTRL.target_en``
is 0, every hint goes to the LLC, and the filter still updates its nru bits.

7.3 Replacement
---------------

When way w is hit or allocated, nru[w] is set. If every other enabled, usable,
valid way then has nru set, those bits are cleared. The victim is the
lowest-numbered enabled usable way whose nru is 0, or way 0 of those ways if
every one has nru set.

7.4 Errors
----------

A codeword with one flipped bit is corrected and counted in ``ECC_CORR``. A
codeword with two flipped bits is uncorrectable: it is counted in
``ECC_UNCORR`` on every read, sets ``STATUS.ecc_error``, takes part in no hit or
victim choice and is written back with its raw bits. Each count is one for each
such way in each operation.

7.5 Race tracker
----------------

The tracker has 32 entries, shared by all banks. The slice reserves a free
entry for each fill when it sends the fill to its bank, and a fill waits in
the update intake while no entry is free. A fill that needs no
back-invalidation frees its entry again. A fill that needs one writes the
entry with the line address. From then on, the entry is *live* until its
acknowledge has arrived and no hint that matched it is still in the tracker,
at the check or in a waiting place. A hint that leaves the tracker stays ahead
of every later hint of its line.
The back-invalidation carries the entry number as its ID.

A hint is checked against every live entry after its lookup. A hint whose
address equals a live entry's waits until every entry that it matched has
received its acknowledge, and then goes to the LLC, whatever its lookup gave.
Hints that wait on one line leave in the order that they were checked. Each
such hint is counted once in ``RACE_WAIT``.

8. Registers (AHB-Lite, south edge)
===================================

8.1 Bus
-------

The slave follows AHB-Lite with a 32-bit data bus on ``clk_fabric``. Reads and
writes complete with no wait state, except a write to ``WAYDIS``, which takes
one wait state while its data is checked. An ERROR response takes two cycles,
as the protocol defines. Only word transfers (``ahb_hsize`` = 2) to word-aligned
addresses are accepted, and any other transfer gets ERROR. A ``WAYDIS`` write
of all ones takes its wait state and then the two ERROR cycles. A transfer
refused in its address phase (size, alignment, address, a read-only register
or a mesh reset) gets ERROR with no wait state.

+-----------------------+-----+-------+---------------------------------------+
| Port                  | Dir | Width | Meaning                               |
+=======================+=====+=======+=======================================+
| ``ahb_hsel``          | in  | 1     | Slave selected                        |
+-----------------------+-----+-------+---------------------------------------+
| ``ahb_haddr``         | in  | 8     | Byte address within the slave         |
+-----------------------+-----+-------+---------------------------------------+
| ``ahb_htrans``        | in  | 2     | Transfer type                         |
+-----------------------+-----+-------+---------------------------------------+
| ``ahb_hwrite``        | in  | 1     | 1 for a write                         |
+-----------------------+-----+-------+---------------------------------------+
| ``ahb_hsize``         | in  | 3     | Transfer size                         |
+-----------------------+-----+-------+---------------------------------------+
| ``ahb_hwdata``        | in  | 32    | Write data                            |
+-----------------------+-----+-------+---------------------------------------+
| ``ahb_hready``        | in  | 1     | Previous transfer complete            |
+-----------------------+-----+-------+---------------------------------------+
| ``ahb_hrdata``        | out | 32    | Read data                             |
+-----------------------+-----+-------+---------------------------------------+
| ``ahb_hreadyout``     | out | 1     | Transfer complete                     |
+-----------------------+-----+-------+---------------------------------------+
| ``ahb_hresp``         | out | 1     | 0 OKAY, 1 ERROR                       |
+-----------------------+-----+-------+---------------------------------------+

8.2 Register map
----------------

Addresses are byte offsets. An access to an unmapped address or a write to a
read-only register gets ERROR and changes nothing. Rows marked ECO 1 differ
between release 1.0 and the slice with functional ECO 1 (release 1.1, section
8.5), and ``ID`` tells the two apart. While the mesh domain is in
reset, every access other than to ``ID`` and ``STATUS`` gets ERROR and changes
nothing. The fabric side sees the mesh reset through a synchronizer, so this
holds from up to 3 cycles of ``clk_fabric`` after the reset is asserted until
up to 3 cycles after it is released.

+--------+----------------+------+-------------------------------------------------+
| Offset | Name           | Type | Contents                                        |
+========+================+======+=================================================+
| 0x00   | ``ID``         | RO   | 31:24 0x57, 23:16 0x53, 15:8 ``WAYS``, 7:0      |
|        |                |      | version: 0x01 in release 1.0, 0x02 with ECO 1   |
+--------+----------------+------+-------------------------------------------------+
| 0x04   | ``CTRL``       | RW   | 0 ``target_en`` (reset 1)                       |
+--------+----------------+------+-------------------------------------------------+
| 0x08   | ``WAYDIS``     | RW   | ``WAYS``-1:0, way disable bits (reset 0)        |
+--------+----------------+------+-------------------------------------------------+
| 0x0C   | ``INJECT``     | RW   | See section 8.4 (reset 0)                       |
+--------+----------------+------+-------------------------------------------------+
| 0x10   | ``STATUS``     | RO   | 0 ``ready``, 1 ``ecc_error`` (sticky)           |
+--------+----------------+------+-------------------------------------------------+
| 0x14   | ``ECC_CORR``   | RO   | Corrected codewords, 32-bit, wraps              |
+--------+----------------+------+-------------------------------------------------+
| 0x18   | ``ECC_UNCORR`` | RO   | Uncorrectable codewords, 32-bit, wraps          |
+--------+----------------+------+-------------------------------------------------+
| 0x1C   | ``RACE_WAIT``  | RO   | Hints that waited on the tracker, 32-bit        |
+--------+----------------+------+-------------------------------------------------+
| 0x20   | ``ACK_STRAY``  | RO   | Acknowledges that matched no entry, 32-bit      |
+--------+----------------+------+-------------------------------------------------+
| 0x24   | ``CLEAR``      | WO   | ECO 1 only: 0 ``ecc``, 1 ``race_wait``,         |
|        |                |      | 2 ``ack_stray`` (section 8.5). Unmapped in 1.0  |
+--------+----------------+------+-------------------------------------------------+

A write to ``WAYDIS`` that would set every one of its ``WAYS`` bits gets ERROR
and changes nothing. Unused bits read 0 and ignore writes.
``STATUS.ready`` is the slice's ready state as last seen by the fabric side.
``STATUS.ecc_error`` and the counters are cleared by a mesh reset, and with
ECO 1 also by a write to ``CLEAR``.

8.3 Settings and counters across the clocks
-------------------------------------------

``CTRL``, ``WAYDIS`` and ``INJECT`` live on the fabric side. After each write to
one of them, after a fabric reset and when the mesh side asks after its own
reset, the fabric side sends all three to the mesh side as one held word by a
four-phase request and acknowledge handshake. The mesh side applies the word in
one cycle. A write made while a transfer is open is sent by the next transfer.
A setting therefore takes effect on the mesh side some cycles after its write.
Software that needs a known point waits 32 cycles of ``clk_fabric``. An
operation uses the ``WAYDIS`` and ``INJECT`` settings that the mesh side holds
when its bank serves it, at most 66 cycles of ``clk_mesh`` after it leaves its
intake (up to 8 operations in its bank's queue, each served at most 8 cycles
after the one before it, and 2 cycles from service to use). A hint uses
``CTRL.target_en`` as the mesh side holds it when the hint enters the stash
path.

The counters and ``STATUS`` cross the other way as held snapshots, refreshed
continuously. A read returns a snapshot that is at most 32 cycles of
``clk_fabric`` old.

8.4 Error injection
-------------------

``INJECT`` holds the fields of the next table. While ``enable`` is 1, every
write-back of the chosen set in the chosen bank flips bits ``bit_a`` and
``bit_b`` of the chosen way's codeword (bits 54:0 of the entry). Equal bit
numbers flip one bit. Numbers above 54 flip nothing, and a way number of
``WAYS`` or more flips nothing. Because every write-back
flips the bits again, software sets ``enable`` for exactly one write-back of the
set and then clears it. The sweep after a mesh reset is never injected.

+--------+-------------+------------------------------------+
| Bits   | Field       | Meaning                            |
+========+=============+====================================+
| 5:0    | ``bit_a``   | First codeword bit to flip         |
+--------+-------------+------------------------------------+
| 11:6   | ``bit_b``   | Second codeword bit to flip        |
+--------+-------------+------------------------------------+
| 15:12  | ``way``     | Way                                |
+--------+-------------+------------------------------------+
| 23:16  | ``set``     | Set                                |
+--------+-------------+------------------------------------+
| 26:24  | ``bank``    | Bank                               |
+--------+-------------+------------------------------------+
| 31     | ``enable``  | Injection on                       |
+--------+-------------+------------------------------------+

8.5 Clear register (ECO 1)
--------------------------

Functional ECO 1 adds the write-only register ``CLEAR`` at 0x24, so that
software can clear the error flag and the counters without a mesh reset. Each
bit clears one group, as the next table shows. Bits 31:3 are ignored.

+-----+-----------------+---------------------------------------------------+
| Bit | Name            | Clears                                            |
+=====+=================+===================================================+
| 0   | ``ecc``         | ``ECC_CORR``, ``ECC_UNCORR`` and                  |
|     |                 | ``STATUS.ecc_error``                              |
+-----+-----------------+---------------------------------------------------+
| 1   | ``race_wait``   | ``RACE_WAIT``                                     |
+-----+-----------------+---------------------------------------------------+
| 2   | ``ack_stray``   | ``ACK_STRAY``                                     |
+-----+-----------------+---------------------------------------------------+

``CLEAR`` follows the access rules of section 8.2. A word write completes
with no wait state and OKAY. A read completes with OKAY and returns 0. A write
whose bits 2:0 are all zero changes nothing and starts no transfer. While the
mesh domain is in reset, as seen by the fabric side, every access to
``CLEAR`` gets ERROR and changes nothing, as for the other registers.

A write with a bit set marks that group's clear as owed on the fabric side.
The owed clears ride the next settings transfer of section 8.3, which the
write requests as a settings write does. The mesh side applies them in the
cycle in which it takes the transferred word: each named counter reads 0
after that ``clk_mesh`` cycle, and counts only events from the next cycle
on. The settings sent with them are the current ones, so a clear changes no
setting. Owed clears are dropped at the start of a fabric reset and while
the mesh domain is seen in reset. The cases where a clear meets another
request are the following.

+------------------------------------------+--------------------------------------------------+
| Case                                     | Outcome                                          |
+==========================================+==================================================+
| Clear and an event of the same counter   | The clear wins. The counter reads 0 after that   |
| in the ``clk_mesh`` cycle that applies   | cycle, and the event is lost. An event one cycle |
| the clear                                | later is counted. For ``ecc``, an uncorrectable  |
|                                          | read in that cycle leaves ``ecc_error`` at 0     |
+------------------------------------------+--------------------------------------------------+
| Two writes before the next transfer      | Their bits are ORed and applied together, once.  |
|                                          | This arises only while a transfer is open or in  |
|                                          | the 6 cycles of ``clk_fabric`` after it closes,  |
|                                          | since at other times a write starts a transfer   |
|                                          | in the next cycle                                |
+------------------------------------------+--------------------------------------------------+
| Write while a transfer is open           | Owed, and applied by the next transfer. The open |
|                                          | transfer carries only clears owed before it      |
|                                          | started                                          |
+------------------------------------------+--------------------------------------------------+
| Write during a mesh reset                | ERROR, and nothing changes                       |
+------------------------------------------+--------------------------------------------------+
| Mesh reset alone                         | Clears the counters and ``ecc_error`` (section   |
|                                          | 2.1), and drops every owed clear. A clear whose  |
|                                          | transfer was open is lost with it                |
+------------------------------------------+--------------------------------------------------+
| Fabric reset alone                       | Clears no counter. Owed clears are dropped. A    |
|                                          | clear whose transfer was open when the fabric    |
|                                          | reset began is applied or dropped, as the        |
|                                          | settings of section 2.2 are                      |
+------------------------------------------+--------------------------------------------------+
| Read soon after the clear                | A read may return the value from before the      |
|                                          | clear until 64 cycles of ``clk_fabric`` after    |
|                                          | the write's data phase: up to 32 for the         |
|                                          | transfer, a wait for an open one included, and   |
|                                          | up to 32 for the snapshot. From then on every    |
|                                          | read returns the count since the clear. Before   |
|                                          | then a read may return either value, so software |
|                                          | that needs the count since the clear waits the   |
|                                          | 64 cycles                                        |
+------------------------------------------+--------------------------------------------------+

9. Static, scan and partition ports
===================================

9.1 Top level
-------------

+------------------------+-----+-------+---------------------------------------------+
| Port                   | Dir | Width | Meaning                                     |
+========================+=====+=======+=============================================+
| ``strap_slice_id``     | in  | 6     | Slice number, held while ``rst_mesh_n`` is  |
|                        |     |       | high                                        |
+------------------------+-----+-------+---------------------------------------------+
| ``scan_en``            | in  | 1     | Scan shift enable                           |
+------------------------+-----+-------+---------------------------------------------+
| ``scan_mode``          | in  | 1     | Test mode: every synchronized reset held    |
|                        |     |       | released, clock gates open under            |
|                        |     |       | ``scan_en``                                 |
+------------------------+-----+-------+---------------------------------------------+
| ``scan_in``            | in  | 10    | Chains 0 to 7 run through the partitions    |
|                        |     |       | (two each), 8 and 9 through the top         |
+------------------------+-----+-------+---------------------------------------------+
| ``scan_out``           | out | 10    | Chain outputs (0 in functional mode)        |
+------------------------+-----+-------+---------------------------------------------+

9.2 Partition ``filter_part``
-----------------------------

The partition ports are registered on both sides of the boundary. Index b
selects the partition's local bank (0 or 1), and packed buses hold bank b's
field at b times its width. The clock port is ``clk_mesh``. ``rst_mesh_n`` is
the top's synchronized mesh reset, registered once more inside and used as a
synchronous reset.

+------------------------+-----+---------+-----------------------------------------------+
| Port                   | Dir | Width   | Meaning                                       |
+========================+=====+=========+===============================================+
| ``req_hint_valid``     | in  | 1       | Hint request (west end)                       |
+------------------------+-----+---------+-----------------------------------------------+
| ``req_hint_bank``      | in  | 1       | Local bank                                    |
+------------------------+-----+---------+-----------------------------------------------+
| ``req_hint_set``       | in  | 8       | Set                                           |
+------------------------+-----+---------+-----------------------------------------------+
| ``req_hint_tag``       | in  | 23      | Tag                                           |
+------------------------+-----+---------+-----------------------------------------------+
| ``req_hint_slot``      | in  | 7       | Line buffer slot, returned with the result    |
+------------------------+-----+---------+-----------------------------------------------+
| ``req_hint_txn``       | in  | 12      | Transaction ID, returned with the result      |
+------------------------+-----+---------+-----------------------------------------------+
| ``req_upd_valid``      | in  | 1       | Update request (east end)                     |
+------------------------+-----+---------+-----------------------------------------------+
| ``req_upd_bank``       | in  | 1       | Local bank                                    |
+------------------------+-----+---------+-----------------------------------------------+
| ``req_upd_op``         | in  | 1       | 0 fill, 1 evict                               |
+------------------------+-----+---------+-----------------------------------------------+
| ``req_upd_core``       | in  | 6       | Core                                          |
+------------------------+-----+---------+-----------------------------------------------+
| ``req_upd_set``        | in  | 8       | Set                                           |
+------------------------+-----+---------+-----------------------------------------------+
| ``req_upd_tag``        | in  | 23      | Tag                                           |
+------------------------+-----+---------+-----------------------------------------------+
| ``req_upd_id``         | in  | 5       | Tracker entry reserved for a fill             |
+------------------------+-----+---------+-----------------------------------------------+
| ``rsp_credit``         | out | 2       | One queue credit of bank b returned           |
+------------------------+-----+---------+-----------------------------------------------+
| ``rsp_valid``          | out | 2       | Hint result of bank b                         |
+------------------------+-----+---------+-----------------------------------------------+
| ``rsp_slot``           | out | 2 x 7   | Slot of the hint                              |
+------------------------+-----+---------+-----------------------------------------------+
| ``rsp_txn``            | out | 2 x 12  | Transaction ID of the hint                    |
+------------------------+-----+---------+-----------------------------------------------+
| ``rsp_set``            | out | 2 x 8   | Set of the hint                               |
+------------------------+-----+---------+-----------------------------------------------+
| ``rsp_tag``            | out | 2 x 23  | Tag of the hint                               |
+------------------------+-----+---------+-----------------------------------------------+
| ``rsp_llc``            | out | 2       | 1: to the LLC                                 |
+------------------------+-----+---------+-----------------------------------------------+
| ``rsp_target``         | out | 2 x 6   | Target core                                   |
+------------------------+-----+---------+-----------------------------------------------+
| ``evict_valid``        | out | 2       | Outcome of a fill of bank b                   |
+------------------------+-----+---------+-----------------------------------------------+
| ``evict_victim``       | out | 2       | 1: back-invalidate, 0: free the entry         |
+------------------------+-----+---------+-----------------------------------------------+
| ``evict_id``           | out | 2 x 5   | The fill's tracker entry                      |
+------------------------+-----+---------+-----------------------------------------------+
| ``evict_set``          | out | 2 x 8   | Set of the line to back-invalidate            |
+------------------------+-----+---------+-----------------------------------------------+
| ``evict_tag``          | out | 2 x 23  | Tag of the line to back-invalidate            |
+------------------------+-----+---------+-----------------------------------------------+
| ``evict_sharers``      | out | 2 x 16  | Its sharer groups                             |
+------------------------+-----+---------+-----------------------------------------------+
| ``evict_owner``        | out | 2 x 6   | Its last owner                                |
+------------------------+-----+---------+-----------------------------------------------+
| ``cfg_way_disable``    | in  | WAYS    | ``WAYDIS``                                    |
+------------------------+-----+---------+-----------------------------------------------+
| ``cfg_inject_en``      | in  | 2       | Injection on for bank b                       |
+------------------------+-----+---------+-----------------------------------------------+
| ``cfg_inject_set``     | in  | 8       | ``INJECT.set``                                |
+------------------------+-----+---------+-----------------------------------------------+
| ``cfg_inject_way``     | in  | 4       | ``INJECT.way``                                |
+------------------------+-----+---------+-----------------------------------------------+
| ``cfg_inject_bit_a``   | in  | 6       | ``INJECT.bit_a``                              |
+------------------------+-----+---------+-----------------------------------------------+
| ``cfg_inject_bit_b``   | in  | 6       | ``INJECT.bit_b``                              |
+------------------------+-----+---------+-----------------------------------------------+
| ``evt_ecc_corr``       | out | 2 x 4   | Corrected ways in bank b's read this cycle    |
+------------------------+-----+---------+-----------------------------------------------+
| ``evt_ecc_uncorr``     | out | 2 x 4   | Uncorrectable ways in bank b's read           |
+------------------------+-----+---------+-----------------------------------------------+
| ``evt_ready``          | out | 1       | Both banks have finished the sweep            |
+------------------------+-----+---------+-----------------------------------------------+
| ``scan_en``            | in  | 1       | Scan shift enable                             |
+------------------------+-----+---------+-----------------------------------------------+
| ``scan_mode``          | in  | 1       | Test mode                                     |
+------------------------+-----+---------+-----------------------------------------------+
| ``scan_in``            | in  | 2       | Chain inputs                                  |
+------------------------+-----+---------+-----------------------------------------------+
| ``scan_out``           | out | 2       | Chain outputs (tied low in the RTL)           |
+------------------------+-----+---------+-----------------------------------------------+

Each bank queue holds 8 requests. The top holds 8 credits for each bank and
spends one for each request that it sends. A hint and an update that enter
one bank in the same cycle are queued hint first.

A bank pulses ``rsp_credit[b]`` for one cycle in the cycle after it takes a
request out of its queue, and the credit may be spent in the cycle of its
pulse. The rule at the ports is therefore that, in every cycle since the
mesh reset, the requests sent to bank b up to and including that cycle
number at most 8 plus the pulses of ``rsp_credit[b]`` over the same cycles.
A request sent in the cycle of a pulse finds its slot free, because the
request registered at the port reaches the queue two edges later. The top
spends a returned credit two cycles after its pulse, since it registers the
pulse and then its count.

10. Ordering where requests meet
================================

The next table gives the outcome wherever two requests can meet on one line
or resource.

+--------------------------------------+-------------------------------------------------+
| Case                                 | Outcome                                         |
+======================================+=================================================+
| Two operations on one set of a bank  | Served in queue order. The younger waits until  |
|                                      | the older has written back, with no bypass.     |
|                                      | Operations on other sets may pass it.           |
+--------------------------------------+-------------------------------------------------+
| Hint and fill on one line, same      | Hint first (it is queued first): the hint sees  |
| cycle                                | the row before the fill                         |
+--------------------------------------+-------------------------------------------------+
| Hint and update on one line, in      | Served in the order that they reached the bank  |
| different cycles                     | queue. With both intakes otherwise empty, an    |
|                                      | update taken one or more cycles before a hint   |
|                                      | is queued ahead of it, and one taken after it   |
|                                      | is queued after it. While either intake waits,  |
|                                      | the order is free.                              |
+--------------------------------------+-------------------------------------------------+
| Two hints on one line                | Stashes issued in the order the hints were      |
|                                      | taken. Both reach one bank, which serves them   |
|                                      | in order, and a younger hint that matches a     |
|                                      | tracker entry waits behind an older one         |
+--------------------------------------+-------------------------------------------------+
| Hint against a live tracker entry    | Waits for the acknowledge, then to the LLC      |
+--------------------------------------+-------------------------------------------------+
| Hint against an entry whose          | Still live while hints that matched it are in   |
| acknowledge has arrived              | the tracker: the hint waits behind them and     |
|                                      | goes to the LLC                                 |
+--------------------------------------+-------------------------------------------------+
| Hint looked up after the fill whose  | Matches the entry, which is live from the cycle |
| victim is its line                   | after it was written                            |
+--------------------------------------+-------------------------------------------------+
| Back-invalidation against an older   | Leaves only after every stash request for that  |
| stash of the same line               | line that passed its tracker check earlier. A   |
|                                      | hint still waiting on the tracker is not yet a  |
|                                      | stash request, and goes to the LLC              |
+--------------------------------------+-------------------------------------------------+
| Two back-invalidations of one line   | Leave in either order                           |
+--------------------------------------+-------------------------------------------------+
| Two fills that need an entry when    | Each waits in the update intake, in order,      |
| none is free                         | until an entry is free                          |
+--------------------------------------+-------------------------------------------------+
| AHB access during a mesh reset       | ERROR and nothing changes, except for ``ID``    |
|                                      | and ``STATUS``, which are read as usual         |
+--------------------------------------+-------------------------------------------------+
| AHB write during a settings transfer | Sent by the next transfer                       |
+--------------------------------------+-------------------------------------------------+
| ``CLEAR`` write and a counter event  | ECO 1: the clear wins in the cycle that applies |
| in one cycle                         | it (section 8.5)                                |
+--------------------------------------+-------------------------------------------------+
| Traffic during a fabric reset        | Continues with the last settings                |
+--------------------------------------+-------------------------------------------------+
