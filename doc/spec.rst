.. ===========================================================================
.. spec.rst : specification of the stash slice
.. ===========================================================================

=====================================
Whitney-SF stash slice: specification
=====================================

1. Design
=========

Whitney-SF is one slice of the coherent I/O bridge of a 64-core SoC. It takes
untargeted stash hints from the I/O bridge, looks each line up in its share of
an inclusive snoop filter over the cores' 512 KB L2 caches, and issues the
stash with its line to the core that last owned the line, or to the LLC. Fill
and evict messages from the mesh stop keep the filter current, and a fill into
a full set sends a back-invalidation. The slice runs at 1.2 GHz in ASAP7 and
sustains one hint and one filter update a cycle when addresses are spread
evenly.

The design has two levels. The top level ``stash_slice`` contains the hint
intake, the line buffer, the race tracker, the mesh interfaces and the
AHB-Lite registers. The partition ``filter_part`` contains two filter banks.
It is built once and placed four times (``u_part0`` to ``u_part3``, all at
R0), and partition p serves banks 2p and 2p+1.

The plan sized the design at about 62,000 cells in each partition and 32,000
at the top, 280,000 in all, with 60 SRAMs. The next table compares the plan
with synthesis at the chosen ten ways. Cell counts include the macros, and
nothing was added to reach a size.

+--------------------------+----------------+----------------+----------------------+
| Item                     | Plan           | Measured       | Run                  |
+==========================+================+================+======================+
| Ways per set (``WAYS``)  | 8              | 10             | filter_part_synth_1  |
+--------------------------+----------------+----------------+----------------------+
| Cells in a partition     | about 62,000   | 26,683         | filter_part_synth_1  |
+--------------------------+----------------+----------------+----------------------+
| Cells at the top         | about 32,000   | 51,751         | stash_slice_clock_1  |
+--------------------------+----------------+----------------+----------------------+
| Cells in all             | about 280,000  | about 158,000  | both above           |
+--------------------------+----------------+----------------+----------------------+
| Filter SRAMs             | 56             | 72             | filter_part_synth_1  |
+--------------------------+----------------+----------------+----------------------+
| Line buffer SRAMs        | 4              | 4              | stash_slice_clock_1  |
+--------------------------+----------------+----------------+----------------------+

Trial synthesis corrects the planned sizes. The design is planned at
26,683 cells in each partition at ten ways, about 51,700 cells at the top
and 76 SRAMs (72 in the filter banks and 4 in the line buffer) in place of
the 60 first planned. The locked limits keep the first plan's ceilings of
124,000 and 64,000 cells, and both levels stay under them.

After layout, the placed cells of a level are its standard cells less fill
and tap cells: the logic, the flip-flops, the clock tree's buffers,
inverters and gates, the buffers that repair adds for setup, slew, hold and
the ports, and the tie cells. Fill and tap cells are counted apart, and SRAMs
and partition instances are not cells. The flow's own figure, which the run
table and the run records quote, also counts the tap cells. The next table
gives the final layouts of run release_1, counted from each level's final
DEF.

+------------------------------------------+----------------+----------------+
| Cells of the final layout                | Partition      | Top            |
+==========================================+================+================+
| Logic                                    | 21,344         | 41,798         |
+------------------------------------------+----------------+----------------+
| Flip-flops                               | 5,011          | 10,401 (one a  |
|                                          |                | scan lock-up   |
|                                          |                | latch)         |
+------------------------------------------+----------------+----------------+
| Tie cells                                | 32             | 30             |
+------------------------------------------+----------------+----------------+
| Clock tree buffers, inverters and gates  | 230            | 321            |
+------------------------------------------+----------------+----------------+
| Repair buffers (setup, slew, hold, port) | 8,783          | 27,325         |
+------------------------------------------+----------------+----------------+
| Placed cells                             | 35,400         | 79,875         |
+------------------------------------------+----------------+----------------+
| Tap and end cells                        | 3,562          | 11,441         |
+------------------------------------------+----------------+----------------+
| Flow's figure (placed and tap cells)     | 38,962         | 91,316         |
+------------------------------------------+----------------+----------------+
| Fill cells                               | 274,745        | 1,001,584      |
+------------------------------------------+----------------+----------------+
| SRAMs                                    | 18             | 4              |
+------------------------------------------+----------------+----------------+

A clock tree cell drives a clock net of the DEF. Repair buffers are the
buffers and inverters that the layout inserts under the repair names
(``rebuffer``, ``load_slew``, ``max_length``, ``hold``, ``eco_hold``,
``port_buffer``, ``port_load``). Logic holds every other cell, including the
gates that setup repair restructured (``remap``). The four partitions and
the top hold 221,475 placed cells in all.

Everything that is seen at the ports and registers is specified in
"Whitney-SF stash slice: interface datasheet", which is binding and is called
the datasheet below.

RTL freeze is declared at commit f5f8cdc, the last that changed ``rtl/``. A
later change to the RTL needs a reason from a report, a review or a failing
test.

2. Units and pipeline
=====================

2.1 Units
---------

Each level is built from the units in the next table, one module to a file.

+-----------+--------------------------------+----------------------------------------------------------+
| Level     | Unit                           | Function                                                 |
+===========+================================+==========================================================+
| Top       | ``hint_intake``                | Valid/ready intake with the bank hash ahead of its       |
|           |                                | register, line buffer slot allocation                    |
+-----------+--------------------------------+----------------------------------------------------------+
| Top       | ``line_buffer``                | Four 64x256 SRAMs as two pairs of 64 lines, one write    |
|           |                                | and one read a cycle                                     |
+-----------+--------------------------------+----------------------------------------------------------+
| Top       | ``race_tracker``               | Pool of 32 entries shared by all banks, one-cycle        |
|           |                                | address match, waiting hints                             |
+-----------+--------------------------------+----------------------------------------------------------+
| Top       | ``update_intake``              | Credit receiver for updates, bank hash ahead of the      |
|           |                                | register, entry reservation for each fill                |
+-----------+--------------------------------+----------------------------------------------------------+
| Top       | ``ack_intake``                 | Credit receiver for acknowledges                         |
+-----------+--------------------------------+----------------------------------------------------------+
| Top       | ``bank_router``                | Credits and request queues to the eight banks, result    |
|           |                                | collection                                               |
+-----------+--------------------------------+----------------------------------------------------------+
| Top       | ``stash_egress``,              | Credit senders on the east edge, ordered per line (rule  |
|           | ``binv_egress``                | 5)                                                       |
+-----------+--------------------------------+----------------------------------------------------------+
| Top       | ``ahb_regs``                   | AHB-Lite slave, settings, counters and the crossing      |
|           |                                | between the clocks                                       |
+-----------+--------------------------------+----------------------------------------------------------+
| Partition | ``filter_bank`` (x2)           | Request queue, SRAM port arbiter, sweep, read, correct,  |
|           |                                | compare, decide, write back                              |
+-----------+--------------------------------+----------------------------------------------------------+
| Partition | ``secded_dec``, ``secded_enc`` | One of each per way                                      |
+-----------+--------------------------------+----------------------------------------------------------+
| Both      | ``sram_*``, ``clock_gate``,    | Wrappers for macros and special cells                    |
|           | ``sync_2ff``, ``reset_sync``   |                                                          |
+-----------+--------------------------------+----------------------------------------------------------+

A filter entry holds a 24-bit tag, a 2-bit state, a 6-bit last owner, a 16-bit
sharer vector with one bit for each group of four cores, 7 SEC-DED check bits
over those 48 bits and a not-recently-used bit, 56 bits in all (datasheet,
section 7.1). A set is 56 x ``WAYS`` bits. At the chosen ten ways a row has
560 bits across nine 256x64 SRAMs, and the last 16 bits of the ninth macro are
unused. Every operation reads the whole row, corrects it, compares and writes
the whole row back, because the macros have no write mask.

The check bits form a Hamming code with an overall parity bit. Data bit i
takes the i-th position from 3 up that is not a power of two (3, 5, 6, 7, 9
and so on to 54), check bit j (entry bit 48 + j) takes position 2^j, and the
overall parity bit (entry bit 54) takes position 0. Positions 0 to 54 thus
name one codeword bit each, and 55 to 63 name none. The decoder forms the
syndrome, the exclusive OR of the positions of the flipped bits, and the
parity of the whole codeword. One and two flipped bits behave as the
datasheet, section 7.4, states. Three flipped bits give odd parity, and the
syndrome alone decides their outcome, as the next table shows for all 26,235
sets of three bits.

+-------------+----------------------------------------------------------+-----------------+
| Syndrome    | Outcome of three flipped bits                            | Sets of three   |
+=============+==========================================================+=================+
| 55 to 63    | Uncorrectable, as two flipped bits: counted in           | 3,823 (14.6%)   |
|             | ``ECC_UNCORR`` on every read, in no hit or victim        |                 |
|             | choice, written back raw, ``STATUS.ecc_error`` set       |                 |
+-------------+----------------------------------------------------------+-----------------+
| 0 to 54     | Miscorrected: the decoder flips the bit at that position | 22,412 (85.4%)  |
|             | and counts the way once in ``ECC_CORR``. The write-back  |                 |
|             | encodes the wrong data afresh, so the entry keeps it     |                 |
|             | with no further error. The data is wrong in the flipped  |                 |
|             | data bits, and in the named bit when that is a data bit  |                 |
+-------------+----------------------------------------------------------+-----------------+

A syndrome of 55 or more needs a flipped bit at position 32 or above, in the
owner or sharer fields or check bit 5. Three flipped bits within the tag
(positions 3 to 28) are therefore never detected, and the entry keeps a wrong
tag. The reference model decodes every pattern of flipped bits in this way.

2.2 Pipeline
------------

An uncontended hint is issued as a stash request 9 cycles after it was taken,
which is the limit. The next table gives the clock edge at which
each step is registered, counted from edge 0, where the hint is taken.

+------+------------------+----------------------------------------------------------------+
| Edge | Level            | Step                                                           |
+======+==================+================================================================+
| 0    | Top              | Header, bank number and line registered at the west edge       |
+------+------------------+----------------------------------------------------------------+
| 1    | Top to partition | Request registered in the partition input register, line       |
|      |                  | written into the line buffer                                   |
+------+------------------+----------------------------------------------------------------+
| 2    | Partition        | Bank arbitration, SRAM read address taken by the macro         |
+------+------------------+----------------------------------------------------------------+
| 3    | Partition        | Raw row registered                                             |
+------+------------------+----------------------------------------------------------------+
| 4    | Partition        | SEC-DED correction of every way, tag compare                   |
+------+------------------+----------------------------------------------------------------+
| 5    | Partition        | Target decided, new row encoded into the write-back register,  |
|      |                  | result into the output register                                |
+------+------------------+----------------------------------------------------------------+
| 6    | Partition to top | Result registered in the top's result queue of its bank,       |
|      |                  | write-back takes the SRAM                                      |
+------+------------------+----------------------------------------------------------------+
| 7    | Top              | One result picked among the eight banks' queues and registered |
+------+------------------+----------------------------------------------------------------+
| 8    | Top              | Tracker check, line buffer read address taken by the macro     |
+------+------------------+----------------------------------------------------------------+
| 9    | Top              | Line and header registered at the east edge, stash request     |
|      |                  | issued                                                         |
+------+------------------+----------------------------------------------------------------+

The bank reads its row at edge 2 and writes it back at edge 6, so each
operation takes the SRAM port twice, and the write-back has priority there.
The plan's spare cycle became the second route stage. In the first placement
of the top, the pick among the eight banks sat behind the route from the far
partitions, and setup failed by 190 ps (run stash_slice_clock_1). The
testbench measures 9 cycles (``stash_latency_cycles`` in the ``latency`` run).

An update is registered at the east edge with its bank number, which is
computed ahead of the register, at edge 0. That register is the newest entry
of the update intake's queue, so an uncontended update follows steps 1 to 6 at
the same edges as a hint taken in the same cycle. The update intake reserves a
tracker entry for each fill when it sends the fill to its bank. The partition
reports the outcome of each fill on its ``evict_`` ports at edge 5, either a
victim to back-invalidate or an entry to free. The top registers the outcome
at edge 6 and writes the tracker entry at edge 7, the back-invalidation egress
grants the entry at edge 8, and the back-invalidation is issued at edge 9. An
evict needs no entry.

3. Memories
===========

3.1 Macros
----------

The design uses two SRAM macros of the ASAP7 kit, as the next table shows.

+-------------+----------------------+--------------+-------------+------------------------------------+
| Use         | Macro                | Size (um)    | Count       | Organisation                       |
+=============+======================+==============+=============+====================================+
| Filter rows | ``fakeram_256x64``   | 16.72 x 42.0 | 9 a bank,   | 256 sets, one row across 9 macros  |
|             |                      |              | 72 in all   |                                    |
+-------------+----------------------+--------------+-------------+------------------------------------+
| Line buffer | ``fakeram7_64x256``  | 33.25 x 46.8 | 4 at the    | Pair A holds lines 0 to 63, pair B |
|             |                      |              | top         | lines 64 to 127, 512 bits a line   |
+-------------+----------------------+--------------+-------------+------------------------------------+

Both macros are single ported, with no write mask, and their LEF pins lie on
one side edge on M4. Their Liberty is typical only, so the SRAM instances are
timed with a 10% derate, and figures that rest on these views are
estimates. The kit's model of ``fakeram7_64x256`` is an empty stub and that of
``fakeram_256x64`` ORs each write into the array, so the project writes its
own behavioural models of both and names them as the macro models in the
sign-off configuration.

3.2 Bank capacity
-----------------

A bank operation reads the row and writes it back, so a bank serves at most
one operation every two cycles, and the eight banks together serve four. The
evenly spread load of one hint and one update a cycle is 2 operations over 8
banks, a quarter of an operation a cycle for each bank. Half the capacity of
each bank is therefore left for bunched addresses and same-set waits.

3.3 Line buffer
---------------

The line buffer takes one write and one read in a cycle by putting them in
different pairs. The read for the next cycle is known one cycle ahead, so the
slot allocator picks a free slot in the other pair, and one in pair A when no
read is due. When only the pair being read has free slots, the hint waits in
the intake register. The stash egress reads a line into its read stage in
every cycle in which that stage is empty or sends its stash at the next edge,
and it has a hint at its queue head, released by the tracker or at the
tracker check, even one that then waits in the tracker. A hint held at the
check because the tracker's 8 waiting places are full therefore has its pair
read in every such cycle, and while the other pair is full the intake waits
until an acknowledge frees a place. The read stage holds one stash until a
stash credit is free. The macros keep the word of their last read until the
next read, whatever is written in the meantime (the behaviour of the project's
models of the macros), and no read comes while the stage waits, so the line
stays at the macro's output.

A hint holds its slot from the cycle in which it leaves the intake register to
the edge at which it enters the read stage. At most 78 slots are held at once,
as the next table shows, so all 128 are never in use.

+-----------------------------------------------------+--------+
| Place                                               | Hints  |
+=====================================================+========+
| From the intake register to the grant out of the    | 64     |
| top's result queue, at most 8 a bank                |        |
+-----------------------------------------------------+--------+
| Result register and its spare                       | 2      |
+-----------------------------------------------------+--------+
| Waiting places of the race tracker                  | 8      |
+-----------------------------------------------------+--------+
| Stash egress queue                                  | 4      |
+-----------------------------------------------------+--------+
| Total                                               | 78     |
+-----------------------------------------------------+--------+

A hint leaves the intake register only for a bank with fewer than 8 hints
between the intake and the grant, because the top keeps 8 result entries a
bank. After the grant a hint sits in the result register or its spare, waits
in the tracker, queues in the stash egress or enters the read stage, which
frees its slot. ``br_hint_ready`` therefore falls only when the intake
register is still full, because its bank has no room or its pair has no free
slot. With the stash credits withheld and the waiting places full, the intake
stops at 78 slots, when no bank has room, and pair A alone can be full. One
more hint then waits in the read stage, whose slot is already free.

4. Sizing parameter
===================

The parameter ``WAYS`` sets the ways per set and may lie between 4 and 10.
Throughput does not depend on it. A bank needs ceil(56 x ``WAYS`` / 64) SRAMs,
as the next table shows for each allowed value.

+-------+----------+--------------+--------------------+
| WAYS  | Row bits | SRAMs a bank | SRAMs in the slice |
+=======+==========+==============+====================+
| 4     | 224      | 4            | 36                 |
+-------+----------+--------------+--------------------+
| 5     | 280      | 5            | 44                 |
+-------+----------+--------------+--------------------+
| 6     | 336      | 6            | 52                 |
+-------+----------+--------------+--------------------+
| 7     | 392      | 7            | 60                 |
+-------+----------+--------------+--------------------+
| 8     | 448      | 7            | 60                 |
+-------+----------+--------------+--------------------+
| 9     | 504      | 8            | 68                 |
+-------+----------+--------------+--------------------+
| 10    | 560      | 9            | 76                 |
+-------+----------+--------------+--------------------+

``WAYS`` is chosen after trial synthesis as the value that brings the
partition nearest 62,000 cells, with the macro count that follows from the
table. Trial synthesis of the partition (run filter_part_synth_1) gave the
counts of the next table, with the macros included.

+-------+------------------+------------------+--------------------+
| WAYS  | Partition cells  | Share of 62,000  | SRAMs a partition  |
+=======+==================+==================+====================+
| 4     | 15,047           | 24%              | 8                  |
+-------+------------------+------------------+--------------------+
| 8     | 23,351           | 38%              | 14                 |
+-------+------------------+------------------+--------------------+
| 10    | 26,683           | 43%              | 18                 |
+-------+------------------+------------------+--------------------+

Every allowed value leaves the partition well below the plan. ``WAYS`` = 10
comes nearest and is the current setting, with 9 SRAMs a bank and 18 a
partition. The design then holds 72 filter SRAMs and 4 line buffer SRAMs, 76 in
all. Nothing was added to reach a size. Four ways took about 36% off the
eight-way partition, close to the third that the plan expected.

5. Clocks and modes
===================

The design has two functional clocks, asynchronous to each other, and two
modes, as the next table shows.

+---------+----------------+--------------------+------------------+
| Clock   | Port           | func               | scan             |
+=========+================+====================+==================+
| Mesh    | ``clk_mesh``   | 833 ps (1.2 GHz)   | 10 ns (100 MHz)  |
+---------+----------------+--------------------+------------------+
| Fabric  | ``clk_fabric`` | 1666 ps (600 MHz)  | 10 ns (100 MHz)  |
+---------+----------------+--------------------+------------------+

Mode ``func`` is functional operation. Mode ``scan`` is scan shift, with
``scan_mode`` and ``scan_en`` at 1 and all scan clocks at 100 MHz. Both modes
are timed with the margins of the next table.

+--------------------+------------------------------------------+
| Item               | Value                                    |
+====================+==========================================+
| Setup uncertainty  | 25 ps                                    |
+--------------------+------------------------------------------+
| Hold uncertainty   | 8 ps                                     |
+--------------------+------------------------------------------+
| On-chip variation  | 5%, early and late, on cells and nets    |
+--------------------+------------------------------------------+
| SRAM instances     | 10% (typical views only)                 |
+--------------------+------------------------------------------+
| Slow corner        | SS, 0.63 V, 100 C                        |
+--------------------+------------------------------------------+
| Fast corner        | FF                                       |
+--------------------+------------------------------------------+
| Typical corner     | TT                                       |
+--------------------+------------------------------------------+

Sign-off and the layout's timing ECO check setup and hold at all three
corners.

Scan shift uses ten chains. Chains 0 to 7 run through the partitions, two in
each, on the partitions' own scan ports. Chains 8 and 9 belong to the top and
hold 5,198 flip-flops each. Chain 9 holds the fabric domain's flip-flops
first, then a lockup latch (``DLLx1``) that is open while ``clk_fabric`` is
low, then mesh flip-flops. The input delay of ``scan_in[9]`` is counted from
the fabric registers in the constraints of both modes. Chains that crossed
from one domain to the other by location failed shift hold by up to 474 ps
before the latch was added (run stash_slice_route_3).

Settings cross from the fabric clock to the mesh clock as one held word, moved
by a four-phase request and acknowledge handshake. The held-data register is
not reset while a handshake is open. Counters and status cross the other way
as held snapshots. Synchronizers and clock gates are instantiated through
their wrappers (``sync_2ff``, ``reset_sync``, ``clock_gate``).

6. Resets
=========

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer in its own domain. All other
flip-flops take a synchronous reset from the synchronized signal, or none,
because no ASAP7 scan flip-flop has an asynchronous reset. Each domain's reset
state is also synchronized into the other domain. The datasheet, section 2,
gives the behaviour, which the next table summarizes.

+--------------------+------------------------------------------------------------------+
| Case               | Behaviour                                                        |
+====================+==================================================================+
| Mesh reset alone   | The west and east ports are quiet and the mesh inputs are        |
|                    | ignored. AHB accesses other than to ``ID`` and ``STATUS`` get    |
|                    | ERROR. After the release every bank sweeps its 256 sets and the  |
|                    | mesh side fetches the settings, and the slice then becomes ready |
|                    | and pulses its initial credits.                                  |
+--------------------+------------------------------------------------------------------+
| Fabric reset alone | The AHB-Lite slave ignores transfers, and traffic runs on with   |
|                    | the mesh copy of the settings. After the release the fabric side |
|                    | sends its reset values to the mesh side once. A transfer that    |
|                    | was open is abandoned.                                           |
+--------------------+------------------------------------------------------------------+
| Both resets        | As a mesh reset, with the settings fetch held until the fabric   |
|                    | reset has ended.                                                 |
+--------------------+------------------------------------------------------------------+
| Leaving scan mode  | Needs both resets, because scan shift leaves the SRAM contents   |
|                    | and the settings registers undefined.                            |
+--------------------+------------------------------------------------------------------+

Both resets must stay asserted for at least 8 cycles of ``clk_fabric``
(13.4 ns, 16 mesh cycles), with both clocks running. The length covers the
worst case, a reset that meets an open transfer between the clocks. The other
domain needs up to three cycles of its own clock to see the reset through its
synchronizer and one more to drop its request or acknowledge. The resetting
domain must then see that drop through its own synchronizer, three cycles of
its clock, before it leaves reset, or it would start with a stale handshake.
For a mesh reset this is 3 + 1 fabric cycles and 3 mesh cycles, 5.5 fabric
cycles in all. For a fabric reset it is 3 + 1 mesh cycles and 3 fabric cycles,
5 fabric cycles in all. Eight fabric cycles cover both, with 2.5 cycles left
for the phase between the clocks.

The mesh stop must be reset with ``rst_mesh_n``, so that no acknowledge sent
before a mesh reset arrives after it and frees a reused tracker entry.

7. Sizes and margins
====================

7.1 Partition outline
---------------------

The partition outline follows from its cell and macro area at 62%
utilization. The plan started from about 0.12 um2 a cell and eight ways, with
the working of the next table.

+----------------------+----------------------------+----------------+
| Item                 | Working                    | Value          |
+======================+============================+================+
| Cell area            | 62,000 x 0.12 um2          | about 7,400    |
|                      |                            | um2            |
+----------------------+----------------------------+----------------+
| SRAM area            | 14 x 16.72 x 42.0 um       | 9,830 um2      |
+----------------------+----------------------------+----------------+
| Outline area at 62%  | (7,400 + 9,830) / 0.62     | 27,790 um2     |
+----------------------+----------------------------+----------------+
| Side of a square     | sqrt(27,790)               | about 166 um   |
+----------------------+----------------------------+----------------+

The floorplan of run filter_part_place_2 repeats the working with the areas of
the ten-way partition, as the next table shows.

+----------------------+--------------------------------------------+------------------+
| Item                 | Working                                    | Value            |
+======================+============================================+==================+
| Cell area            | Ten ways, scan flops swapped in            | 4,277 um2        |
+----------------------+--------------------------------------------+------------------+
| SRAM area            | 18 x 16.72 x 42.0 um                       | 12,640 um2       |
+----------------------+--------------------------------------------+------------------+
| Outline area at 62%  | (4,277 + 12,640) / 0.62                    | 27,285 um2       |
+----------------------+--------------------------------------------+------------------+
| Side of a square     | sqrt(27,285)                               | 165.2 um         |
+----------------------+--------------------------------------------+------------------+
| Core                 | Tap cells added, rounded to rows and sites | 165.9 x 166.1 um |
+----------------------+--------------------------------------------+------------------+
| Partition die        | Core and a 1.08 um margin on each side     | 168.1 x 168.2 um |
+----------------------+--------------------------------------------+------------------+

The smaller cell area and the larger SRAM area nearly cancel, so the partition
keeps the size of the plan. The floorplan repeats this working on each new
netlist. The present partition die is 168.26 x 168.48 um, at a utilization of
0.62 at floorplan and 0.649 after repair (run filter_part_clock_2). The
outline is fixed, since RTL freeze is declared.

7.2 Die outline
---------------

The four partitions sit 2 by 2, with 12 um channels between them, above a
south band that holds the top-level logic. The plan gave the die of the next
table, with a band 60 um tall.

+--------------------+----------------------------+--------------+
| Item               | Working                    | Value        |
+====================+============================+==============+
| Width              | 2 x 166 + 12               | 344 um       |
+--------------------+----------------------------+--------------+
| Height             | 2 x 166 + 12 + 60          | 404 um       |
+--------------------+----------------------------+--------------+
| Aspect             | 404 / 344 (limit 1.2)      | 1.17         |
+--------------------+----------------------------+--------------+
| South band         | 344 x 60                   | 20,640 um2   |
+--------------------+----------------------------+--------------+
| Top cells          | 32,000 x 0.12 um2          | 3,840 um2    |
+--------------------+----------------------------+--------------+
| Line buffer macros | 4 x 33.25 x 46.8 um        | 6,220 um2    |
+--------------------+----------------------------+--------------+
| Band use           | (3,840 + 6,220) / 20,640   | 49%          |
+--------------------+----------------------------+--------------+

The top synthesized to 51,751 cells against the planned 32,000, so the band
must be taller than planned. The floorplan sizes the band for the top's cells
and the line buffer with 4 um halos at a utilization of 0.50, and widens the
die by equal strips on the west and east edges until the aspect is within
1.18. The next table gives the outline of the present top (run
stash_slice_route_3).

+----------------------+--------------------------------------------------+----------------------+
| Item                 | Working                                          | Value                |
+======================+==================================================+======================+
| Partition block      | 2 x 168.26 + 12 wide, 2 x 168.48 + 12 tall       | 348.5 x 349.0 um     |
+----------------------+--------------------------------------------------+----------------------+
| Core width           | 348.5 + 2 x 13.0 (side strips), in whole sites   | 374.5 um             |
+----------------------+--------------------------------------------------+----------------------+
| Line buffer macros   | 4 x 41.25 x 54.8 um, with 4 um halos             | 9,042 um2            |
+----------------------+--------------------------------------------------+----------------------+
| South band           | (top cells + 9,042) / (0.50 x 374.5), with the   | 91.68 um             |
|                      | core in whole rows                               |                      |
+----------------------+--------------------------------------------------+----------------------+
| Die                  | Core and a 1.08 um margin on each side           | 376.704 x 442.800 um |
+----------------------+--------------------------------------------------+----------------------+
| Die area             | 376.704 x 442.800                                | 166,805 um2          |
+----------------------+--------------------------------------------------+----------------------+
| Aspect               | 442.8 / 376.7 (limit 1.2)                        | 1.175                |
+----------------------+--------------------------------------------------+----------------------+

The band utilization and the line buffer halo were set so that the top
routes (section 7.10). The outline is fixed, since RTL freeze is declared.
The floorplan scripts set both cores at these figures (166.104 x 166.320 um
for the partition, 374.544 x 440.640 um for the top) instead of deriving
them, and stop when a netlist would need more than 64% of the partition or a
band at over 52%. The sign-off limits hold both die areas as goals.

7.3 Split between the levels
----------------------------

The partition ports are registered on both sides of the boundary, so each
crossing is one register-to-register path. The partition keeps 190 ps of the
period for its inputs and 180 ps for its outputs, and the top side gets the
rest. The split is uneven because the top side carries the route. The far
partition's pins are 450 to 540 um from the top's registers, and that route
with its repeaters, the launch register and the derates takes most of the
cycle. The partition side is only a pin buffer and a short wire to the port
register next to the pin.

In the partition's constraints the top side is the outside delay of each
port, counted from the mean clock arrival, as the next table shows. Shift
keeps the same shares of its 10 ns period.

+----------------------------------+-----------------+-------------------------+-----------------------+
| Partition ports                  | Partition share | Outside delay in func   | Outside delay in scan |
+==================================+=================+=========================+=======================+
| Every data input (``req_``,      | 190 ps          | 643 ps                  | 9.81 ns               |
| ``cfg_`` and the others)         |                 |                         |                       |
+----------------------------------+-----------------+-------------------------+-----------------------+
| Every output (``rsp_``,          | 180 ps          | 653 ps                  | 9.82 ns               |
| ``evict_`` and the others)       |                 |                         |                       |
+----------------------------------+-----------------+-------------------------+-----------------------+

After the 25 ps setup uncertainty, 165 ps are left inside the partition for
an input and 155 ps for an output. Inputs keep 10 ps more, because an input
path must also hold the hold buffers that FF asks for, and these are about
2.5 times slower at SS (run filter_part_clock_2). The bank hash is computed
ahead of the intake register, so the hop carries no logic. Setup is checked
at all four instances, and hold at the nearest one, where the route is
shortest.

On the way back, the top writes each result into the queue of its bank as it
arrives from the partition pins, and the pick among the banks has a cycle of
its own (section 2.2). The routed top, hops included, meets setup by 2.7 ps
and hold by 8.0 ps at the worst of SS, FF and TT after its timing ECO on
extracted wires (run stash_slice_route_3). Flat timing over both levels is
measured by the project's own script (section 11.3).

7.4 Port budgets
----------------

The top's port budgets are the outside delays of the next table, counted from
the mean clock arrival at the port registers. What is left inside, after the
25 ps setup uncertainty, is for the pin buffer, the wire to the register and
any logic ahead of it, before the 5% derate.

+--------------------+--------------+----------+-------------+----------------------------------------------+
| Edge               | Clock period | Outside  | Left inside | Logic ahead of or behind the port register   |
+====================+==============+==========+=============+==============================================+
| West (``br_``)     | 833 ps       | 330 ps   | 478 ps      | Bank hash (two XOR levels) ahead of the      |
|                    |              |          |             | intake register. ``br_hint_ready`` comes     |
|                    |              |          |             | straight from a register.                    |
+--------------------+--------------+----------+-------------+----------------------------------------------+
| East (``mesh_``)   | 833 ps       | 420 ps   | 388 ps      | Bank hash of the update address ahead of its |
|                    |              |          |             | register. Outputs come straight from the     |
|                    |              |          |             | egress registers.                            |
+--------------------+--------------+----------+-------------+----------------------------------------------+
| South (``ahb_``)   | 1666 ps      | 750 ps   | 891 ps      | Address decode into the data-phase register. |
|                    |              |          |             | Read data comes from a register.             |
+--------------------+--------------+----------+-------------+----------------------------------------------+

The minimum outside delay is 0 on all ports, so hold is met inside the slice.

7.5 Clock insertion
-------------------

The insertion limit is 645 ps from the corner pin to any clock pin over both
levels, with at most 120 ps of skew. The next table gives its split.

+--------------------------------------------------+----------+
| Segment                                          | Budget   |
+==================================================+==========+
| Corner pin to the farthest partition clock pin   | 300 ps   |
+--------------------------------------------------+----------+
| Partition clock pin to its registers and SRAMs   | 300 ps   |
+--------------------------------------------------+----------+
| Total, derated at SS                             | 600 ps   |
+--------------------------------------------------+----------+
| Margin to the 645 ps limit                       | 45 ps    |
+--------------------------------------------------+----------+

The farthest partition clock pin is that of the northeast partition, in the
middle of its south edge, about 261 um east and 238 um north of the corner
pin. The branches to the other three partitions are matched to it, and the
top's own registers are aimed at the partitions' mean internal insertion
(section 9.3). SRAM clock pins hang on the register tree, because a separate
macro tree spreads the SRAM arrivals beyond what the 120 ps skew limit allows.

The shortest trunk to the northeast pin, 523 um long, costs about 300 ps at
SS, so the trunk cannot be made much faster and the partition's own tree is
held to about 260 ps at its longest branch. The next table gives the present
arrivals at SS.

+------------------------------------------------+--------------------------+--------------------------+------------------------------+
| Segment                                        | Budget                   | Present                  | Source                       |
+================================================+==========================+==========================+==============================+
| Corner pin to the partition clock pins         | 300 ps                   | about 331 to 336 ps      | Top's clock stage, estimated |
|                                                |                          |                          | wires                        |
+------------------------------------------------+--------------------------+--------------------------+------------------------------+
| Partition clock pin to its registers and SRAMs | 300 ps                   | 212.1 to 239.5 ps        | Routed partition (run        |
|                                                |                          |                          | filter_part_clock_2)         |
+------------------------------------------------+--------------------------+--------------------------+------------------------------+
| Corner pin to the top's registers, mean        | Partition pin arrival    | 550 ps, against an aim   | Top's clock stage, estimated |
|                                                | plus the partition's     | of 547 ps                | wires                        |
|                                                | mean insertion           |                          |                              |
+------------------------------------------------+--------------------------+--------------------------+------------------------------+

The trunk is over its share by about 35 ps and the partition's tree under its
own by about 60 ps. The routed partition spreads 27.4 ps at SS and spans
123.1 to 140.0 ps at FF and 155.0 to 174.7 ps at TT. Insertion and skew over
both levels are measured on the routed layouts by the project's clock script
(section 11.3).

7.6 Static IR drop
------------------

The static drop limit of 3% is shared between the levels, since their drops
add. The next table gives the shares with the macro power that the limit
assumes.

+------------+--------+------------+--------------------------------------------------+
| Level      | Share  | At 0.63 V  | Macro load                                       |
+============+========+============+==================================================+
| Partition  | 1.0%   | 6.3 mV     | 18 x ``fakeram_256x64`` at 3 mW, 54 mW           |
+------------+--------+------------+--------------------------------------------------+
| Top        | 2.0%   | 12.6 mV    | 4 x ``fakeram7_64x256`` at 5 mW, 20 mW, and the  |
|            |        |            | current of the four partitions (216 mW of SRAM)  |
+------------+--------+------------+--------------------------------------------------+
| Both       | 3.0%   | 18.9 mV    | 236 mW of SRAM in all                            |
+------------+--------+------------+--------------------------------------------------+

The top takes the larger share because its M7 straps carry the current of all
four partitions and of the band to the feed points, while each partition's
grid carries only its own current across at most 166 um. The partition's
supply pins are its M6 straps. The top's supply pins are its M7 straps, a
VDD and a VSS strap of 0.544 um in every 5 um. The SoC's M8 straps run east
to west above them, 40 um apart and counted from the die's lower left
corner: VDD at y = 40j + 10 um and VSS at y = 40j + 30 um, each joined to
every M7 strap of its net that it crosses. The drop check feeds the top at
those crossings, 825 points on each net. The project's feed point script
takes the straps from the top's final DEF and writes the points into the
top's sign-off configuration.

Sign-off's drop check ties a hardened partition's current to the middle of
each of its supply pins, where the partition's cells draw it along the
whole pin, so its figure at the partitions is not the top's drop (listed in
the open items with its figures). The project's drop script
(``scripts/top_drop.py``, ``make top-drop``) stands in for the partitions'
part: it solves the top's M7 straps, the V6 arrays and the partitions' M6
pins from the final DEF and the partition's abstract, with each partition's
sign-off power spread evenly along its pins, and fails above the top's
share. With one strap pair every 10 um it gave 3.08% at the north
partitions' north edge, 27 um beyond the last VDD row; with a pair every
5 um, 1.54% (run stash_slice_ir_1).

7.7 Threshold voltage
---------------------

At most 32% of the cells at each level are SLVT cells, which also bounds the
share over both levels.

7.8 Race tracker
----------------

The tracker has 32 entries in one pool shared by all banks. An entry is
reserved for each fill when the update intake sends the fill to its bank,
because the bank must be able to name an entry at edge 5 without waiting. The
next table gives the load with the filter full and updates spread evenly.

+------------------------------+------------------------------------------+-------------------+
| Quantity                     | Working                                  | Value             |
+==============================+==========================================+===================+
| Fills                        | 1 update a cycle, half of them fills     | 0.5 a cycle       |
+------------------------------+------------------------------------------+-------------------+
| Victims a bank               | 0.5 / 8 banks, filter full               | 1 every 16 cycles |
+------------------------------+------------------------------------------+-------------------+
| Hold time of an entry        | reservation to acknowledge (48 cycles)   | 52 to 54 cycles   |
|                              | and release                              |                   |
+------------------------------+------------------------------------------+-------------------+
| Entries busy                 | 0.5 x 52 to 54                           | 26 to 27 of 32    |
+------------------------------+------------------------------------------+-------------------+
| Reservations idle in a bank  | 0.5 x 6 to 7 cycles                      | 3 to 4            |
+------------------------------+------------------------------------------+-------------------+
| Demand with four a bank      | 52 to 54 / 16                            | 3.3 to 3.4 of 4   |
+------------------------------+------------------------------------------+-------------------+

An entry is held from the reservation until its acknowledge has arrived and
its waiting hints have left, about 52 to 54 cycles for an acknowledge 48 cycles
after the back-invalidation. About 26 of the 32 entries are then busy on
average, and 3 to 4 of them are reservations that wait while their fill is in
its bank. A fixed share of four entries a bank would be busy 3.3 of 4 on
average. With random arrivals a bank would often find all four taken, and the
waiting fill would block the requests behind it in that bank. The shared pool
evens the demand over the eight banks and leaves 5 to 6 entries of headroom.

The headroom is small. A mean hold time of 64 cycles uses the whole pool at
0.5 fills a cycle, which is an acknowledge about 58 cycles after the
back-invalidation, and bunched fills wait well before that. The ``workload``
run measures the update rate with the 48-cycle acknowledge model.

7.9 Queues and credits
----------------------

A credit loop of N cycles needs N credits to carry one transfer a cycle. Each
queue covers the round trip of its channel at its peak rate, as the next table
shows. The slice's own registers take 2 cycles of each mesh loop, one on each
way.

+------------------------+-------+----------------------+------------------+------------------------------------------+
| Queue                  | Depth | Credits held by      | Peak rate        | Round trip covered                       |
+========================+=======+======================+==================+==========================================+
| Bank request queue     | 8     | Top, one count a     | 0.5 a cycle      | A loop of about 4 cycles needs 2. The    |
|                        |       | bank                 | (bank service)   | other 6 absorb up to 2 arrivals a cycle  |
|                        |       |                      |                  | and same-set waits of up to 5 cycles.    |
+------------------------+-------+----------------------+------------------+------------------------------------------+
| Update intake          | 8     | Mesh stop, pulsed by | 1 a cycle        | 8 cycles, of which the slice's registers |
|                        |       | the slice            |                  | take 2                                   |
+------------------------+-------+----------------------+------------------+------------------------------------------+
| Acknowledge intake     | 4     | Mesh stop, pulsed by | 1 a cycle, 0.5   | 4 cycles at the peak, 8 at the sustained |
|                        |       | the slice            | sustained        | rate. The slice takes one acknowledge    |
|                        |       |                      |                  | every cycle.                             |
+------------------------+-------+----------------------+------------------+------------------------------------------+
| Stash queue of the     | 8     | Slice                | 1 a cycle        | 8 cycles, of which the slice's registers |
| mesh stop              |       |                      |                  | take 2                                   |
+------------------------+-------+----------------------+------------------+------------------------------------------+
| Back-invalidation      | 4     | Slice                | 0.5 a cycle      | 8 cycles                                 |
| queue of the mesh stop |       |                      | sustained        |                                          |
+------------------------+-------+----------------------+------------------+------------------------------------------+

7.10 Top-level routing
----------------------

The partitions route on M1 to M6 and the top on M1 to M7. Only M7, which is
vertical, is free over the partitions, so every horizontal top-level wire
must use the band or the 12 um channels.

The first global route of the top (run stash_slice_route_1) overflowed on
10,413 gcell edges. The line buffer then stood in the east half of the band,
where the logic that serves all four partitions (the request broadcast, the
result registers and the eight-bank pick) is placed, near the mouth of the
channel between the south partitions. It left two 13 um strips above and
below it, and every over-full edge lay in them (run stash_slice_route_2). The
changes of the next table removed the overflow, each added to the ones above
it and judged at global route.

+--------------------------------------------------------------+----------------------+
| Change                                                       | Edges over capacity  |
+==============================================================+======================+
| None (run stash_slice_route_1)                               | 10,413               |
+--------------------------------------------------------------+----------------------+
| Everything above the band blocked while the top's cells are  | 10,645               |
| placed                                                       |                      |
+--------------------------------------------------------------+----------------------+
| Line buffer in the west half of the band                     | 3,068                |
+--------------------------------------------------------------+----------------------+
| Band sized at a utilization of 0.50 instead of 0.60          | 5                    |
+--------------------------------------------------------------+----------------------+
| 20 um channels inside the line buffer pairs, and no capacity | 0                    |
| held back on M3, M4 and M6                                   |                      |
+--------------------------------------------------------------+----------------------+

The blockage is lifted before the clock tree (section 9.1). After repair the
router still left one or two gcell edges one track over at the line buffer's
pin edges, so run stash_slice_route_3 widened the line buffer halo from 2 to
4 um. It also lowered the capacity that M2 holds back from 0.25 to 0.20,
since 0.25 and 0.15 each left two edges over after repair. The top now has no
overflow at global route and no violation after detailed route, and neither
has the partition.

8. Address map
==============

The datasheet, section 6, gives the bit map. The set is A[7:0], the bank is
A[16:14] ^ A[19:17] ^ A[2:0], the slice is A[13:8] ^ A[25:20] and the tag is
A[39:17].

For a fixed slice number s the map from a line address to bank, set and tag
can be inverted, which is how the top rebuilds the address of a victim:

1. The tag gives A[39:17], which contains A[19:17] and A[25:20].
2. The set gives A[7:0], which contains A[2:0].
3. The bank then gives A[16:14] = bank ^ A[19:17] ^ A[2:0].
4. The slice number gives A[13:8] = s ^ A[25:20].

This fixes all 40 bits (23 + 8 + 3 + 6), so two different lines of one slice
differ in bank, set or tag, and 23 stored tag bits identify a line. Bit 23 of
the stored tag is spare and kept at 0. Consecutive lines fall in different
banks, because A[2:0] enters the bank hash.

9. Floorplan, clocking and power grid
=====================================

9.1 Floorplan
-------------

The floorplan follows the data flow. The top routes up to M7, which is
vertical, and the partitions use M1 to M6, so top-level wires cross a
partition only vertically. The four partitions sit in a 2 by 2 block in the
north with 12 um channels between them. The top-level logic fills the band
along the south edge, the full width of the die.

The 512-bit line enters on the west edge and is written into the line buffer
in the band's west half, where it arrives. It is read from there when the
stash is issued, and crosses the band eastward to leave on the east edge. The
line buffer's four macros stand in two pairs, and the two macros of a pair
face each other with their pin edges across a 20 um channel. Requests go up
from the band to each partition's south edge. The north partitions are
reached over the south ones on M7, with repeaters in the horizontal channel.
While the top's cells are placed, everything above the band is blocked, so
that only clock and repair buffers stand in the channels and side strips.
The pins are placed by interface, as the next table shows.

+-------------------+------------------------------------------------+------------------------------------+
| Edge              | Ports                                          | Position                           |
+===================+================================================+====================================+
| West              | ``br_*``                                       | Near the south band                |
+-------------------+------------------------------------------------+------------------------------------+
| East              | ``mesh_*``                                     | Near the south band                |
+-------------------+------------------------------------------------+------------------------------------+
| South             | ``ahb_*``, ``strap_slice_id``, ``scan_*``,     | Along the band                     |
|                   | ``clk_fabric``, resets                         |                                    |
+-------------------+------------------------------------------------+------------------------------------+
| Southwest corner  | ``clk_mesh``                                   | Where the mesh clock spine drops   |
+-------------------+------------------------------------------------+------------------------------------+

9.2 Partition
-------------

Each bank's nine SRAMs stand in three columns of three, at R0 or MY, so that
the pin edge of each macro faces the logic of its own bank. Bank 0 is in the
west half and bank 1 in the east half. The port registers and request queues
lie along the south edge, next to the pins. All partition pins are on the south edge, with
the hint requests at the west end, the update requests at the east end and the
clock pin in the middle.

9.3 Clocking
------------

The partition clock pins hang on a trunk of large repeaters on M6 and M7,
which runs from the corner pin along the band and up the channel between the
partition columns. The south pair is matched to the north pair by two delay
buffers. The top's flip-flops and the line buffer SRAMs hang on a register
tree of their own, built in LVT cells with a skew bound of 30 ps. Its mean
arrival is aimed at the partition pin arrival plus the mean of the
partition's shortest and longest internal insertion, or at 600 ps where that
is earlier. The line buffer clock pins stay on the clock net while the tree
is built.

Inside the partition the tree starts at the clock pin in the middle of the
south edge and is built in LVT cells with a skew bound of 30 ps. The SRAM
clock pins stay on the clock net while the tree is built, so that each SRAM
gets a leaf of its own, balanced with the registers. When the SRAMs were
joined to the nearest net after the tree and the cells were RVT, the routed
partition spanned 218 to 368 ps at SS (run filter_part_route_5).

9.4 Power grid
--------------

The grid of each level stays within its own routing layers. The partition grid uses
M1 and M2 rails with M5 and M6 straps, and its supply pins are its M6 straps.
The top uses the same rails and straps in the band and the channels, and adds
M7 straps over the whole die as its supply pins, fed at the points of section
7.6. M8 and above are left to the SoC.

10. Ordering rules
==================

The following rules hold between units.

1. Same-set operations in one bank stay in order. A request whose set matches
   an older operation that has not yet written back waits in the queue, with
   no bypass. Requests to other sets may pass it. A hint and an update that
   enter one bank in the same cycle are queued hint first.
2. A tracker entry written at edge N is matched by every check from cycle N+1
   on. A bank serves its operations in order, and results and fill outcomes
   travel the same number of stages, so a hint looked up after the fill whose
   victim is its line sees that fill's entry.
3. A tracker entry stays live, and keeps matching, until its acknowledge has
   arrived and no hint that matched it is still in the tracker, at the check
   or in a waiting place. Waiting hints go to the LLC in the order in which
   they were checked, and a hint that leaves the tracker stays ahead of every
   later hint of its line.
4. The 32 tracker entries form one pool. A fill reserves an entry when it is
   sent to its bank and waits at the head of the update intake while none is
   free, with later updates behind it. A fill that needs no back-invalidation
   frees its entry when its outcome returns. A fill with no usable enabled way
   allocates nothing and back-invalidates the filled line itself through its
   entry.
5. A back-invalidation for a line leaves only after every older stash request
   for that line has left, counting each stash from its tracker check at edge
   7 through the egress queue.
6. An acknowledge whose ID is not a live entry waiting for its acknowledge is
   counted in ``ACK_STRAY`` and dropped.
7. The mesh side keeps the five rules of the datasheet, section 4.6. Credits
   on each channel return whatever the other channels do, and acknowledges are
   always taken. A core passes a stash for a line that it no longer holds to
   the LLC. Stashes to one line take effect in the order in which the slice
   issued them, including those passed to the LLC. A core's updates for one
   line arrive in the order sent, with its evict after its fill. The mesh
   stop's update and acknowledge counts start at zero after a mesh reset, and
   the slice pulses 8 and 4 credits once it is ready. The slice's stash and
   back-invalidation counts start full, at 8 and 4.

An evict never clears a sharer bit, because another core of the same group may
still hold the line (datasheet, section 7.2). It frees an entry only in state
``SOLE`` with the evicting core as owner, and turns ``OWNED`` into ``SHARED``.
The filter may therefore track more than the cores hold, but never less, and
mesh rules 3 and 4 keep a stash to a stale owner correct.

Each rule and settled point is covered by the tests in the next table.

+------------------------------------------+----------------------------------------+--------------------------------------------+
| Rule or settled point                    | Protocol model                         | Testbench runs                             |
+==========================================+========================================+============================================+
| 1 Same-set order                         | pipeline                               | ``race``, ``overflow``, ``workload``       |
+------------------------------------------+----------------------------------------+--------------------------------------------+
| 2 Entry seen next cycle                  | pipeline                               | ``overflow``, ``race``                     |
+------------------------------------------+----------------------------------------+--------------------------------------------+
| 3 Entry live until drained               | message, pipeline                      | ``race``                                   |
+------------------------------------------+----------------------------------------+--------------------------------------------+
| 4 Shared pool                            | pipeline                               | ``workload``, ``overflow``                 |
+------------------------------------------+----------------------------------------+--------------------------------------------+
| 5 Back-invalidation after older stashes  | message                                | ``credits``, ``overflow``                  |
+------------------------------------------+----------------------------------------+--------------------------------------------+
| 6 Stray acknowledge                      | none                                   | ``overflow``, ``resets``                   |
+------------------------------------------+----------------------------------------+--------------------------------------------+
| 7 Mesh-side rules                        | message                                | ``credits``, and the mesh model in all     |
|                                          |                                        | runs                                       |
+------------------------------------------+----------------------------------------+--------------------------------------------+
| Evicts keep sharer bits                  | message (two cores in one group)       | ``workload``, ``race``                     |
+------------------------------------------+----------------------------------------+--------------------------------------------+
| Initial credits                          | none                                   | ``resets``, ``credits``                    |
+------------------------------------------+----------------------------------------+--------------------------------------------+
| No usable enabled way                    | message                                | ``ecc``                                    |
+------------------------------------------+----------------------------------------+--------------------------------------------+
| Issue order at the mesh                  | message (two hints, a delayed forward) | ``race``, and the mesh model               |
+------------------------------------------+----------------------------------------+--------------------------------------------+
| Reset state                              | four-state reset check                 | ``resets``                                 |
+------------------------------------------+----------------------------------------+--------------------------------------------+
| Address rebuild                          | none                                   | ``mixed`` at slices 0 and 45, ``overflow`` |
+------------------------------------------+----------------------------------------+--------------------------------------------+

11. Verification plan
=====================

11.1 Testbench
--------------

The self-checking testbench is written from the datasheet. It drives
``stash_slice`` with the partitions in place, through a mesh model that keeps
the rules of the datasheet, section 4.6, and acknowledges each
back-invalidation 48 cycles after it leaves. The mesh model answers each
credit loop in the next cycle unless a run sets its distance. Its scoreboard checks each stash
target and data word, the order of stashes for each line, and that all lines
held by a core model are tracked. It has the twelve runs of the next table,
each with a seed of its own. The partition also has a testbench of its own,
which drives its ports alone (section 11.4).

+--------------+--------+------------------------------------------+----------------------------------------------+----------------------------+
| Run          | Seed   | Stimulus                                 | Passes when                                  | Result                     |
+==============+========+==========================================+==============================================+============================+
| ``workload`` | 1      | Every way of every set filled first,     | ``hint_rate_pct`` and ``update_rate_pct``,   | Passes, both rates 100     |
|              |        | then a hint and an update offered every  | the transfers accepted per 100 cycles over   |                            |
|              |        | cycle for 5,000 cycles, addresses        | the last 4,000 cycles, are at least 99. Its  |                            |
|              |        | uniform over banks and sets, updates     | activity gives the power figure.             |                            |
|              |        | half fills and half evicts, with the     |                                              |                            |
|              |        | mesh stop answering in the 6th cycle on  |                                              |                            |
|              |        | all four credit loops and acknowledging  |                                              |                            |
|              |        | 48 cycles after each back-invalidation   |                                              |                            |
+--------------+--------+------------------------------------------+----------------------------------------------+----------------------------+
| ``spread``   | 2      | From the empty filter after reset,       | Every offered hint and update is accepted. A | Passes                     |
|              |        | addresses round-robin over the banks.    | hint after the second fill goes to that      |                            |
|              |        | Then in one empty set of each bank a     | core, and one after its evict goes to the    |                            |
|              |        | line filled into every way by one core,  | LLC, in every way of every bank              |                            |
|              |        | filled again by a second core and        |                                              |                            |
|              |        | evicted by it                            |                                              |                            |
+--------------+--------+------------------------------------------+----------------------------------------------+----------------------------+
| ``latency``  | 3      | Hints one at a time, the slice otherwise | ``stash_latency_cycles``, the largest        | Passes, 9 cycles           |
|              |        | idle                                     | latency seen, is at most 9                   |                            |
+--------------+--------+------------------------------------------+----------------------------------------------+----------------------------+
| ``race``     | 4      | Three hints waiting on one entry and a   | Stashes for each line reach the LLC in issue | Passes                     |
|              |        | fourth one cycle after its acknowledge.  | order, and the hint sees the row before the  |                            |
|              |        | A hint and a fill on one line in one     | fill. ``RACE_WAIT`` rises by 9 in case A and |                            |
|              |        | cycle. Then nine lines with ``WAYDIS`` = | by 10 in case B, and the hint to L goes to   |                            |
|              |        | 0x3FE back-invalidated with their        | the LLC                                      |                            |
|              |        | acknowledges held, hints to all nine so  |                                              |                            |
|              |        | that the ninth is held at the check with |                                              |                            |
|              |        | the waiting places full, and a hint to a |                                              |                            |
|              |        | line L victimized while that hint is     |                                              |                            |
|              |        | held (cases A and B)                     |                                              |                            |
+--------------+--------+------------------------------------------+----------------------------------------------+----------------------------+
| ``overflow`` | 5      | Fills that overflow sets until the pool  | Each back-invalidation address equals the    | Passes                     |
|              |        | is empty, hints to victim lines, an      | evicted line, fills wait while no entry is   |                            |
|              |        | acknowledge with an unused ID, and walks | free, and ``ACK_STRAY`` counts the stray     |                            |
|              |        | of the way-disable mask. Then 32 rounds  | acknowledge. No back-invalidation leaves     |                            |
|              |        | with the stash credits spent and a stash | ahead of an older stash of its line          |                            |
|              |        | held in the read stage, four lines       |                                              |                            |
|              |        | hinted one at a time and then evicted,   |                                              |                            |
|              |        | so that every tracker entry waits at     |                                              |                            |
|              |        | every egress queue position              |                                              |                            |
+--------------+--------+------------------------------------------+----------------------------------------------+----------------------------+
| ``ecc``      | 6      | Single-bit errors in every way of every  | ``ECC_UNCORR`` rises by 2 over two reads,    | Passes                     |
|              |        | bank over all data bits and double-bit   | the hint goes to the LLC,                    |                            |
|              |        | errors in every way through ``INJECT``,  | ``STATUS.ecc_error`` is set, and the filled  |                            |
|              |        | each way read back through a back-       | line is back-invalidated with nothing        |                            |
|              |        | invalidation, then a fill to a set whose | allocated. Three flipped bits that name no   |                            |
|              |        | enabled ways are all uncorrectable. Then | bit count in ``ECC_UNCORR`` only. A          |                            |
|              |        | three flipped bits in every way of every | miscorrected tag counts once in              |                            |
|              |        | bank whose syndrome names no bit, and    | ``ECC_CORR``, its own line then goes to the  |                            |
|              |        | two sets of three in a tag that the      | LLC and the line of the wrong tag to the     |                            |
|              |        | decoder miscorrects                      | recorded owner                               |                            |
+--------------+--------+------------------------------------------+----------------------------------------------+----------------------------+
| ``resets``   | 7, 12  | Each reset alone in mid-traffic and in   | Ports are quiet in reset: from the first     | Both pass                  |
|              |        | each cycle of a settings transfer, both  | rising edge of ``clk_mesh`` with             |                            |
|              |        | together, at the minimum length, the     | ``rst_mesh_n`` low, ``br_hint_ready`` and    |                            |
|              |        | power-on reset from a random start state | the valid and credit outputs of the mesh     |                            |
|              |        | (seed 7) and from all ones (seed 12),    | channels are low, and a hint taken at such   |                            |
|              |        | and a mesh reset with back-invalidations | an edge must be stashed. The other mesh      |                            |
|              |        | outstanding                              | outputs are low from the second edge. An     |                            |
|              |        |                                          | access in the first cycle after each reset   |                            |
|              |        |                                          | ends behaves as specified, the first hint    |                            |
|              |        |                                          | and fill are taken in the cycle after ready, |                            |
|              |        |                                          | 8 and 4 credits are pulsed, and no stale     |                            |
|              |        |                                          | acknowledge frees an entry                   |                            |
+--------------+--------+------------------------------------------+----------------------------------------------+----------------------------+
| ``regs``     | 8      | All registers, unmapped and read-only    | Reset values read back, and no ERROR         | Passes                     |
|              |        | addresses, other sizes, ``WAYDIS`` all   | response changes anything                    |                            |
|              |        | ones, then a fill to a full set          |                                              |                            |
+--------------+--------+------------------------------------------+----------------------------------------------+----------------------------+
| ``credits``  | 9      | Stash credits withheld for 1,000 cycles  | No transfer is sent without a credit, the    | Passes                     |
|              |        | and then returned, a hint and an         | back-invalidation leaves after the older     |                            |
|              |        | overflowing fill in one set meanwhile,   | stash, and traffic resumes. With the read    |                            |
|              |        | credit pulses back to back, and hints    | stage full the intake stops exactly at 78    |                            |
|              |        | bunched on a few sets. Then stash        | slots and exactly when pair A is full, and   |                            |
|              |        | credits withheld with the tracker's      | resumes when the credits and the acknowledge |                            |
|              |        | waiting places full until 78 line slots  | return. Hints, updates and acknowledges at   |                            |
|              |        | are in use, and pair A filled while a    | the 2nd cycle run at 0.99 a cycle or more,   |                            |
|              |        | waiting hint has pair B read. Then each  | acknowledges at the 6th cycle and back-      |                            |
|              |        | channel alone at full load with the mesh | invalidations at 0.49 or more, and the slice |                            |
|              |        | stop at a fixed distance: stash credits  | takes at most 2 cycles of each loop          |                            |
|              |        | in the 6th cycle after their stashes,    |                                              |                            |
|              |        | updates in the 6th cycle after their     |                                              |                            |
|              |        | credits, stray acknowledges in the 2nd   |                                              |                            |
|              |        | and in the 6th cycle after their         |                                              |                            |
|              |        | credits, and back-invalidations of fills |                                              |                            |
|              |        | into full sets with their credits in the |                                              |                            |
|              |        | 6th cycle                                |                                              |                            |
+--------------+--------+------------------------------------------+----------------------------------------------+----------------------------+
| ``mixed``    | 10     | 24 sets filled, then hints and updates   | Rebuilt back-invalidation addresses equal    | Passes                     |
|              |        | in 70% of the cycles for 2,000 cycles,   | the evicted lines, and at least one back-    |                            |
|              |        | with ``strap_slice_id`` at 0 and         | invalidation is sent                         |                            |
|              |        | addresses of that slice                  |                                              |                            |
+--------------+--------+------------------------------------------+----------------------------------------------+----------------------------+
| ``clear``    | 13     | The cases of the datasheet, section 8.5, | As the datasheet states, with the register   | Passes                     |
|              |        | with ``strap_slice_id`` at 45 (section   | block asserting each clear's outcome         |                            |
|              |        | 13.4)                                    |                                              |                            |
+--------------+--------+------------------------------------------+----------------------------------------------+----------------------------+

The results are those of the repaired RTL with ``WAYS`` = 10 in the
simulator (run bench_3). The twelve runs together take under a minute of
simulation. At power-on the testbench drives both resets high
at time zero and low 1 ps later, so that every asynchronously reset register
sees the edge from any start value. The two ``resets`` runs start every
register and memory of the design from random values (seed 7) and from all
ones (seed 12), and hold the power-on reset for its minimum length. The RTL's
own assertions are off until the power-on reset has been held for its length.
A partition takes the mesh reset through two registers, one at the top and
one of its own, so at the first two mesh edges its banks see that reset's
power-up value. From an all-ones start it reads as released while every stage
of a bank holds set 255, and the same-set and queue checks of the banks fire
at those two edges (run stash_slice_gatesim_1, and the ``resets`` run from all
ones with the assertions on from time zero). From the third edge on, every
valid bit of the banks is clear, and the run passes with no later firing, so
the firings come from the checks' gating and not from a register that the
reset leaves uncleared. Four-state simulation
starts the reset unknown, which disables these checks. A register that keeps
its value through the reset is caught by the random and all-ones starts: with
the reset of the tracker's waiting places removed, both ``resets`` runs fail
with stashes of lines that were never hinted, while the same runs from a zero
start pass.

11.2 Protocol models
--------------------

The protocol is model-checked with two Murphi models, which ``make model``
runs outside CI. Both work at the smallest size at which requests collide: two
cores in one group, one bank, one set of two ways and three addresses, so that
a set overflows. The message model covers hints, fills, evicts,
back-invalidations, acknowledges, stashes and the stashes that a core passes to
the LLC, and any message that a state does not expect is an error. The
pipeline model covers one bank cycle by cycle, with its queue, the SRAM port,
the set-conflict hold, the tracker pool and the waiting hints, and only the
stalls and bypasses that this specification states.

Both check ownership, data, order and deadlock. Cover statements must reach a
set overflow, a hint waiting on the tracker and two live entries for one line.
A model that runs past five minutes is cut down, and the models' README states
what it leaves out. Each counterexample becomes a testbench test.

Both models pass (message model 3.6 million states in 110 s, pipeline model
2.5 million states in 67 s, run by ``make model``). ``make model-selftest``
removes mesh rule 4, the sharer-keeping evict and the set-conflict hold one at
a time, and each variant fails on its own check, as it must. The findings of
the models settle the following points of this specification.

* An evict must keep the sharer bits. A variant that clears the group bit
  loses a line that another core of the group still holds.
* Mesh rule 4 of the datasheet (stashes to one line take effect in issue
  order, forwards included) is needed. Without it, a stash that a core
  forwards to the LLC can land after a newer one.
* The recorded owner may hold nothing. A core that evicts and refills a line
  while an older back-invalidation of it is in flight loses the new copy, and
  the filter still records it as owner. Later hints go to that core, which
  passes them to the LLC under mesh rule 3, so the target is "the owner that
  the filter records".
* The back-invalidation ordering rule was not needed for any checked property,
  because mesh rules 3 and 4 already cover the case. It is kept, since it
  avoids forwards to the LLC.
* One busy set serves one operation every five cycles (read at edge 2,
  write-back at edge 6, next read one edge later). The rate of one operation
  every two cycles holds across different sets of a bank.

The models leave out ECC, way disables, more than one bank, set or group,
resets, the registers and credit delays. The reference model and the
testbench cover those.

11.3 Reference model and sign-off
---------------------------------

A Python reference model implements the datasheet, sections 7 and 8, one
operation at a time, and is the reference for the scoreboard. Sign-off and the
project's own scripts cover the checks of the next table. CI runs the
testbench of both levels and the top's mutants and coverage on each landing.

+--------------------+--------------------+------------------------------------------------------------+
| Check              | Run by             | Measures                                                   |
+====================+====================+============================================================+
| Sign-off           | ``signoff`` at     | Testbench on RTL and netlists, coverage, mutants,          |
|                    | each level         | equivalence, crossings, timing in both modes at SS, FF and |
|                    |                    | TT with parasitics and 5% OCV, port budgets, slew and      |
|                    |                    | load, layout, power grid and static drop, DRC and LVS      |
+--------------------+--------------------+------------------------------------------------------------+
| Four-state check   | Own script         | No control output is unknown after reset                   |
+--------------------+--------------------+------------------------------------------------------------+
| Scan shift         | Own script         | A pattern shifted through each chain of the final netlist  |
|                    |                    | comes out intact, at each level (10 chains at the top)     |
+--------------------+--------------------+------------------------------------------------------------+
| Flat timing        | Own script         | Setup and hold over both levels with extracted parasitics  |
|                    |                    | at SS and FF in both modes, reported per partition         |
|                    |                    | instance                                                   |
+--------------------+--------------------+------------------------------------------------------------+
| Clock              | Own script         | Insertion from the corner pin at most 645 ps and skew at   |
|                    |                    | most 120 ps over both levels, and the tree's slew, at SS   |
|                    |                    | and FF in both modes                                       |
+--------------------+--------------------+------------------------------------------------------------+
| Threshold voltage  | Own script         | SLVT at most 32% of the cells at each level                |
+--------------------+--------------------+------------------------------------------------------------+
| Floorplan targets  | Own script in CI   | Partition utilization 62%, channels at most 12 um, aspect  |
|                    |                    | at most 1.2, keep-outs, pin sides, macro orientation, scan |
|                    |                    | chains and routing layers against the flow's settings      |
+--------------------+--------------------+------------------------------------------------------------+

The four-state check passes on the RTL and fails on a top with an undriven
credit output. The floorplan targets are met at the top (section 7). The
partition records no halo on its 18 SRAMs, which is listed as a known miss.
The flow reads no SLVT library. CI runs the threshold, clock and flat timing
scripts on a bad input, on which each must fail.

11.4 Mutants and coverage
-------------------------

The sign-off mutants check gave the figures of the next table (run
filter_part_bench_1 for the partition, with both of its testbenches, and run
h_tests_mutants for the top). Its bar is 26 of 30 mutants, and 14 of the 20
in control logic.

+------------+----------------+------------------+--------------------------------+
| Level      | Caught         | In control logic | Survivors                      |
+============+================+==================+================================+
| Partition  | 30 of 30       | 19 of 20         | control 93 (not observable,    |
|            |                |                  | see below)                     |
+------------+----------------+------------------+--------------------------------+
| Top        | 30 of 30       | 20 of 20         | none                           |
+------------+----------------+------------------+--------------------------------+

The check counts the partition's second testbench for mutants and coverage
but not at a release, where the partition's figure is that of the top's
testbench alone, 17 of 20 in control logic (survivors 93, 96 and 99), still
above the bar.

Mutant 1 of the partition and mutant 12 of the top change the decoder's
outcome for three flipped bits whose syndrome names no bit (section 2.1). The
first reads them as clean, the second counts them in ``ECC_CORR`` as well. The
``ecc`` run reads such bits in every way of every bank and compares both
counters with the reference model, and catches both. Mutant 92 of the top lets
a hint leave the intake register with no free slot in its pair. All 128 slots
are never in use (section 3.3), but the ``credits`` run holds pair A full
while pair B is read, and catches it. Mutant 15 of the partition was proved
equivalent on ``bank_queue`` with matched state. Mutant 23 of the top holds
the test pin of a row clock gate at 1, which only reloads the row registers
with the values that they hold, and the check sets it aside as a change seen
in scan mode alone and draws another.

Mutant 93 of the partition cannot be seen at the ports, so it stays as a
listed miss. It drops the reset of the write-back stage's valid
bit in bank 1, which then copies the lookup stage's valid bit at the first
reset edge. It can be high for one cycle while the reset is still held, in
which the sweep is idle and the only change is a write of one row to the bank's
SRAM. A write leaves the macro's read data as it was. After every reset the
sweep writes zeros to all 256 rows, and no request issues before it ends, so
that row is rewritten before any read. The outputs are therefore unchanged
under any inputs.

Mutant 96 loses the request in queue slot 6 in a cycle in which none of
slots 0 to 6 is picked, and mutant 99 never picks slot 7, so that a bank
whose only eligible request waits in slot 7 issues an empty request. They
need seven and eight queued requests, with the oldest unable to issue.
The top holds 8 credits for each bank, one a slot (section 7.9). A credit
freed by an issue in cycle N is back at the bank router in cycle N+3, and the
request sent with it reaches the queue in cycle N+5 at the earliest. A queue
that is full in cycle C has therefore seen no issue in cycles C-4 to C-1, so
no stage holds a set and the write-back stage is idle, and slot 0 is picked
in cycle C. The queue is empty until the sweep has ended, because the slice
is not ready before then (section 6). The top's testbench shows neither
mutant (run release_1).

The partition's port rule lets a driver spend a credit in the cycle of its
pulse, two cycles before the top does (datasheet, section 9.2). The
partition's own testbench, ``filter_part_tb``, drives the partition's ports
at that limit. It holds 8 credits for each bank and spends each in the cycle
of its pulse, and in its ``limit`` runs it sends nearly every hint and update
to two to four sets of one bank, so that the queue stays full while its
oldest requests wait on a set in flight. A reference model of the filter
behaviour (datasheet, section 7) checks every hint result and fill outcome in
the order of its set, and every credit must come back. The sign-off
configuration names it as a second bench of the partition with three runs
(``limit`` with seeds 1 and 2, ``spread`` over every set with seed 3). Both
``limit`` runs catch mutants 96 and 99, and the ``spread`` run catches
mutant 96. With the credits spent one cycle after their pulses, the three
runs catch mutant 96 alone, and two cycles after, as the top spends them,
they catch neither (run filter_part_bench_1).

The sign-off coverage check reaches 982 of 985 lines (99.7%) and 348 of 349
branches (99.7%), against 90% of each. The only gap is the default item of
the send state machine of ``settings_cdc`` ("Whitney-SF stash slice: RTL code
coverage", section 3).

12. Verification results
========================

Release 1.0 rests on run ``release_1``: ``make signoff`` and ``make
handoff`` from a clean checkout of commit 960a397, with an empty build
folder. The partition is signed off: its whole sign-off run ends in SIGNOFF
PASS with 28 checks passed, and its figures are recorded in
``runs/signoff.csv``. The top is not signed off. Its whole run on the final
layout ends in SIGNOFF OPEN with 28 checks passed: slack at every corner and
mode (setup +9.62 ps, hold +6.77 ps), clocks, sdc, constrained and
exceptions, electrical, gate-level simulation, LVS, DRC, routing, power and
the rest. The one open check is the static drop, whose figure at the
partitions (3.86% and 3.05%) stands in ``signoff/pending`` as a tool fault,
because the check lumps each partition's current at the middle of its pins.
The project's drop script stands in for it (section 7.6). Flat timing over
both levels meets setup and hold at SS and FF in both modes, insertion and
skew over both levels are within their limits, and the scan shift
simulation passes on every chain of both routed levels, all in the same
run.

Release 1.2 rests on run ``release_6``, the same targets from a clean
checkout of commit e8ff264, with the top laid out anew on the repaired RTL.
The partition's whole run ends in SIGNOFF PASS (28 checks) and the top's in
SIGNOFF OPEN with 28 checks passed (setup +11.60 ps, hold +7.64 ps) and the
same drop check open (3.8617% and 3.0513%). Flat timing (SS setup +12.86
ps, FF hold +7.90 ps), insertion and skew (574.05 ps and 51.47 ps at most),
scan shift and the drop script (1.536% and 0.731%) pass. The hand-off's
comparison of the slice's Liberty view with flat timing fails, on the safe
side of each path (release note, section 8.4).

13. Functional ECO 1
====================

13.1 Change
-----------

Functional ECO 1 lets software clear ``STATUS.ecc_error`` and the four
counters without a mesh reset, through the write-only register ``CLEAR`` at
0x24, and sets the version in ``ID`` bits 7:0 to 0x02 ("Whitney-SF stash
slice: interface datasheet", section 8.5). It is made on the released top of
release 1.0, and the slice with it is release 1.1. The partition is not
touched: all four instances are the release 1.0 build of ``filter_part``,
with its GDS, abstract and timing views.

The RTL, reference model and testbench changes form the patch
``eco/eco1.patch``, and the layout change is the script
``flow/stash_slice/eco1.tcl``, which starts from the released routed top.
Both run at commit b9d837d, where make applies the patch to a copy of the
release 1.0 sources. From release 1.2 on, the patch is part of the sources
and the top is laid out anew from them, so the sections below describe
release 1.1 as it was built.

13.2 Logic
----------

The clear bits ride the settings handshake ("Whitney-SF stash slice:
interface datasheet", section 8.3) as a second field of the transferred
word. A write to ``CLEAR``
sets owed bits on the fabric side (``pulse_owed``) and marks a send as
owed. At the start of a send the owed bits are copied beside the settings
word (``held_pulse``) and cleared, and a write in the same cycle stays
owed for the next send. Each held bit crosses through a two-stage
synchronizer behind the existing wrapper, and the mesh side ANDs the
synchronized bits with its capture pulse. In that cycle each named counter
loads 0 in place of its next value, so the clear wins over an event in the
same cycle. Both resets drop the owed bits, so that no clear reaches
counters that a mesh reset has already cleared.

The address phase treats a word access to 0x24 as mapped, writable and
subject to the mesh reset, like the other settings registers. A read
returns 0 from the default of the read multiplexer. A write registers a
data-phase flag, and the data phase takes bits 2:0.

13.3 Layout change and its size
-------------------------------

No tool computes a functional patch, so the ECO script builds the patched
logic from cells by query. It finds the existing signals by the names of
the flops that hold them (their QN pins give each flop's complement), the
AHB inputs behind their port buffers, and the fabric reset after its
synchronizer's test-mode gate. Each new cell starts on the cell that it
joins, and legalization moves it to the nearest free site while every start
cell is locked. The next table gives the cells that the patch needs.

+--------------------------------------------+-------+----------------------------------------+
| Group                                      | Cells | Contents                               |
+============================================+=======+========================================+
| Address phase                              | 16    | Decode of 0x24 and word size, no error |
|                                            |       | pending, mesh out of reset, the gate   |
|                                            |       | that lifts the ERROR, the data-phase   |
|                                            |       | flop and its input gate, and an        |
|                                            |       | inverter for each port that reaches    |
|                                            |       | the logic through one (two)            |
+--------------------------------------------+-------+----------------------------------------+
| ``ID`` version                             | 8     | Decode of an ``ID`` read and the gates |
|                                            |       | on read data bits 0 and 1              |
+--------------------------------------------+-------+----------------------------------------+
| Data phase and send start                  | 10    | Write data bits 2:0, the owed-send     |
|                                            |       | gate and the start of a send           |
+--------------------------------------------+-------+----------------------------------------+
| Owed, held and synchronized clear bits     | 30    | Ten cells for each of the three bits,  |
|                                            |       | four of them flops                     |
+--------------------------------------------+-------+----------------------------------------+
| Capture and keep signals                   | 5     | Capture pulse and one keep signal for  |
|                                            |       | each group                             |
+--------------------------------------------+-------+----------------------------------------+
| Counter gates                              | 129   | One AND gate at the D pin of each      |
|                                            |       | counter flop and of ``ecc_error``      |
+--------------------------------------------+-------+----------------------------------------+

Repair may then size, buffer and delay only the ECO's cells and nets, since
every start cell and net is held. Fill cells under the new cells give way,
and new fill closes the gaps, but the ``[frozen]`` check leaves fill out of
its figures (run stash_slice_eco1_1 took out 747 fill cells and placed 103
new ones). The estimate for the goals of the ECO's
sign-off configuration follows from this table, before the ECO'd top's
whole run.

+--------------------+------------------+--------------------------------------------------+
| Figure             | Estimate         | Basis                                            |
+====================+==================+==================================================+
| Cells added        | 190 to 250       | The 198 cells of the table and the buffers that  |
|                    |                  | repair adds for slew and hold on new nets        |
+--------------------+------------------+--------------------------------------------------+
| Cells removed      | 0                | The patch removes no cell                        |
+--------------------+------------------+--------------------------------------------------+
| Cells moved        | 0                | Start cells are locked                           |
+--------------------+------------------+--------------------------------------------------+
| Nets rerouted      | 300 to 500       | About 200 new nets, the 129 counter D nets that  |
|                    |                  | now end at a gate, and the existing nets that    |
|                    |                  | gain loads (ports, flop outputs, two clock       |
|                    |                  | leaves, the fabric reset)                        |
+--------------------+------------------+--------------------------------------------------+

The 13 new flops are plain flops on existing clock leaves, and no scan
chain passes through them, so scan shift does not reach them and their
logic is not covered by scan patterns.

13.4 Verification
-----------------

The reference model takes a version, 1.0 or ECO 1, so that the release 1.0
model and its tests run unchanged. With ECO 1 it gives ``ID`` version 0x02
and applies a clear after the events of the cycle that precedes it. The
testbench of the patched copy checks ``ID`` in the ``regs`` run and the
section 8.5 cases of the datasheet in a new run, ``clear``: each group
alone, in pairs and together, a write of zero, reads and ERROR cases, a
clear in the cycle of an event and one cycle before it, a write while a
transfer is open, two writes before a transfer, the bound on a read after
the clear, a fabric reset at six points in each of the eight fabric cycles
that follow a clear's data phase (48 trials), a mesh reset with a clear
owed, and a write in the first cycle after each reset. Because the cycle
that applies a clear is internal, the register block of the patched copy
asserts its outcome: in the mesh cycle after a clear, each group that it
names reads zero, whatever event came in the same cycle. The
sign-off design check allows 12 bench runs, so ``clear`` (slice 45) takes
the place of the ``mixed`` run on slice 45; the ``mixed`` run on slice 0
and the other ten runs stay. The sustained workload still measures 99
hints and 100 updates per 100 cycles and a latency of 9 cycles on the
patched RTL (``signoff run signoff/stash_slice_eco1.toml --only
lock,design,bench``).

The patched testbench also times its resets from ``$realtime / 1ps``. The
release 1.0 bench takes ``$realtime * 1000.0``, which the sign-off
command's simulator evaluates in whole nanoseconds (a five-line probe gave
1000 for 1.234 ns, and 1234 from the division), so its guard against a
reset on a mesh clock edge does not act there. The release 1.0 bench is
left as released.

14. Speed grade 1300
====================

14.1 Scope
----------

The SoC's faster part runs its memory at DDR5-5200, and a quarter of that
rate sets its mesh clock at 1.3 GHz. Speed grade 1300 is a new
implementation of the slice's function for that clock, with a period of
769 ps at SS, 0.63 V and 100 C. Its sources are those of release 1.2. Both
levels are synthesized, placed and routed again from them, and the grade is
to be released as 2.0. The
names of modules, ports, clocks (``clk_mesh``, ``clk_fabric``) and modes
(``func``, ``scan``) do not change.

The grade's files stand beside the released ones, as the next table shows.
Each sign-off configuration includes its own limits file.

+--------------------------+------------------------------------------+------------------------------------------+
| Item                     | Partition                                | Top                                      |
+==========================+==========================================+==========================================+
| Sign-off configuration   | ``signoff/filter_part_1300.toml``        | ``signoff/stash_slice_1300.toml``        |
+--------------------------+------------------------------------------+------------------------------------------+
| Limits it includes       | ``signoff/filter_part_1300.limits.toml`` | ``signoff/stash_slice_1300.limits.toml`` |
+--------------------------+------------------------------------------+------------------------------------------+
| Build folder             | ``build/filter_part_1300``               | ``build/stash_slice_1300``               |
+--------------------------+------------------------------------------+------------------------------------------+
| Flow settings            | ``flow/filter_part_1300``                | ``flow/stash_slice_1300``                |
+--------------------------+------------------------------------------+------------------------------------------+
| Constraints              | ``constraints/filter_part_1300``         | ``constraints/stash_slice_1300``         |
+--------------------------+------------------------------------------+------------------------------------------+

``make signoff-1300`` builds both levels of the grade and runs the sign-off
command and the project's own checks on them. The checks of every landing
also run ``make check-layout-1300``, which takes both levels of the grade
through detailed routing with their router checks, equivalence proofs,
floorplan checks and early sign-off. The testbench and its runs are those
of release 1.2, unchanged.

14.2 Budgets at 769 ps
----------------------

The grade takes 64 ps off the mesh period and keeps the port delays, the
uncertainty and the partition's shares in picoseconds. The next table
derives the budgets at both periods, with T the mesh period.

+--------------------------------------+----------------------------+------------------+------------------+
| Item                                 | Working                    | At 833 ps        | At 769 ps        |
+======================================+============================+==================+==================+
| Period less setup uncertainty        | T - 25                     | 808 ps           | 744 ps           |
+--------------------------------------+----------------------------+------------------+------------------+
| West port paths inside the slice     | T - 330 - 25 - 29          | 449 ps           | 385 ps           |
+--------------------------------------+----------------------------+------------------+------------------+
| East port paths inside the slice     | T - 420 - 25 - 29          | 359 ps           | 295 ps           |
+--------------------------------------+----------------------------+------------------+------------------+
| AHB port paths inside the slice      | 1,666 - 750 - 25 - 29      | 862 ps           | 862 ps           |
| (fabric clock)                       |                            |                  |                  |
+--------------------------------------+----------------------------+------------------+------------------+
| Partition side of a boundary path,   | Kept as released           | 190 and 180 ps   | 190 and 180 ps   |
| inputs and outputs                   |                            |                  |                  |
+--------------------------------------+----------------------------+------------------+------------------+
| Top side of a boundary path,         | T - 190 and T - 180        | 643 and 653 ps   | 579 and 589 ps   |
| requests and results                 |                            |                  |                  |
+--------------------------------------+----------------------------+------------------+------------------+
| SRAM power for the drop limits,      | Scaled by the access rate, | 3 and 5 mW       | 3.25 and 5.42 mW |
| ``fakeram_256x64`` and               | 1300 / 1200                |                  |                  |
| ``fakeram7_64x256``                  |                            |                  |                  |
+--------------------------------------+----------------------------+------------------+------------------+

The outside delays count from the mean clock arrival at the port registers
(section 7.4). That reference does not share the 5% OCV on the port
register's own clock, about 29 ps when taken on the largest insertion at SS
(587.9 ps in release 1.1, run release_4), so the budgets inside the slice
are given net of it. At 769 ps a west
port path keeps 769 - 330 - 25 - 29 = 385 ps inside the slice and an east
port path 769 - 420 - 25 - 29 = 295 ps. The AHB ports stay on the fabric
clock and keep 1,666 - 750 - 25 - 29 = 862 ps. These budgets hold the pin
buffer, the wire and any logic ahead of or behind the port register.

The partition keeps its released shares, 190 ps for its inputs and 180 ps
for its outputs (section 7.3). Its worst path in release 1.1 is an input
port to its intake register, with +0.84 ps of setup slack and +1.16 ps of
hold slack (run release_4). A smaller share would have to be met by a faster
input path, and a path made faster at SS is also faster at FF. Cutting the
input share by 20 ps would leave that path at about -19 ps, and the 19 ps
that it must gain at SS are about 12 ps at FF, where hold would then fail by
about 11 ps (finding G-1 of "Whitney-SF stash slice: design review"). The
whole 64 ps therefore comes off the top side of every boundary path and off
the paths inside each level. The top side gets 769 - 190 = 579 ps for a
request into the partition and 769 - 180 = 589 ps for a result out of it.
These are the port budgets of the partition's sign-off configuration
(``input_ns`` 0.579 and ``output_ns`` 0.589) and the outside delays of its
functional constraints. Scan mode keeps the released shares of its 10 ns
period.

The drop limits assume each SRAM's power at its access rate, which rises
with the clock. The grade's limits take 3 x 1300 / 1200 = 3.25 mW for each
``fakeram_256x64`` and 5 x 1300 / 1200 = 5.42 mW for each
``fakeram7_64x256``, and keep the drop shares of section 7.6. Power at TT
rises by about 8% with the clock, plus the leakage of the SLVT cells. It is
reported, with no limit.

The grade's constraints differ from those of release 1.1 only in the values
of the next table.

+------------------------------------------------------+-----------------+-----------------+
| Constraint                                           | Release 1.1     | Grade 1300      |
+======================================================+=================+=================+
| Mesh clock period in ``func``                        | 833 ps          | 769 ps          |
+------------------------------------------------------+-----------------+-----------------+
| One-period bounds on the resets, ``strap_slice_id``  | 833 ps          | 769 ps          |
| and the clock crossings                              |                 |                 |
+------------------------------------------------------+-----------------+-----------------+
| Outside delay of the mesh clock's ``scan_`` ports in | 250 ps          | 231 ps          |
| ``func``, 30% of the period                          |                 |                 |
+------------------------------------------------------+-----------------+-----------------+
| Outside delays of the partition's inputs and outputs | 643 and 653 ps  | 579 and 589 ps  |
| in ``func``                                          |                 |                 |
+------------------------------------------------------+-----------------+-----------------+

The scan mode constraints of both levels are unchanged, with a 10 ns shift
period.

14.3 Means of closure
---------------------

Every path of release 1.1 within 64 ps of its limit must gain the
difference. The worst flat path, from ``u_part0`` ``rsp_valid`` to its result
queue register in the band, goes from +10.64 ps at 833 ps (run release_4) to
about -53 ps at 769 ps. No stage can be added to it, because the hint path
already uses the plan's spare cycle as its second route stage and its
latency is 9 cycles, the limit (section 2.2). Timing is closed with the
following means, in this order, each used only for the paths that the ones
before it leave open:

1. Synthesis at 769 ps reads the SLVT library beside RVT and LVT and maps
   SLVT cells where its own timing estimate needs them. After placement the
   timing repair swaps cells between the flavours by slack, one of its
   moves beside sizing and buffering; a swap adds no area, which the
   partition's outline needs. SLVT leaks several times more than LVT, and
   each level keeps at most 32% of its cells in SLVT (section 7.7).
2. The clock tree's common trunk runs down to the branch to the four
   partitions, so that the 5% OCV of a boundary path falls only on the short
   branches that its launch and capture clocks do not share. Insertion stays
   at most 645 ps and skew at most 120 ps over both levels (section 7.5).
   Useful skew is used only within that skew limit.
3. Boundary routes are made shorter without moving a register out of its
   place in the pipeline. The result queues stay beside the pick and the
   line buffer, which read them. A hop gains from repeaters sized and placed
   for it, from partition pins and receiving logic in the band that face
   each other, and from logic moved off the capture side of the hop into the
   next stage. No stage is added, and the latency stays at 9 cycles.
4. The RTL is changed only where a placed path report shows that means 1 to
   3 cannot close a path. Such a change moves logic between stages without
   changing latency or function, comes as a patch applied after ECO 1's, and
   is proved by the testbench, which runs unchanged.

The outlines are kept. At placement the released partition holds about
4,880 um2 of standard cells beside 12,384 um2 of SRAM in its 27,626 um2
core, 62.5% against the 62% planned, so about 8% more standard cell area
uses up the 2 points that the floorplan check allows. SLVT comes before
upsizing for that reason, since a swap adds no area, and hold buffers count
against the same room. A trial placement of the partition at 769 ps settles
the fit before the clock tree is built. If it does not fit, the outline is
derived again from the grade's synthesis at 62% (section 7.1), and the
grade's die area goals stand in ``signoff/pending`` with the trial's figures
until the limits follow the new outline.

This section states the means and their order only. What they reached is
given in section 14.5 and in the run records.

14.4 What stays as released
---------------------------

The grade keeps every item of the next table as released, so that the SoC
floorplan takes the slice unchanged.

+------------------------------------+------------------------------------------------+----------------+
| Item                               | Value                                          | Section        |
+====================================+================================================+================+
| Die outline                        | 376.704 x 442.800 um                           | 7.2            |
+------------------------------------+------------------------------------------------+----------------+
| Partition outline                  | 168.264 x 168.480 um                           | 7.1            |
+------------------------------------+------------------------------------------------+----------------+
| Slice ports, pin order on each     | As release 1.1                                 | 9.1            |
| edge and pin positions             |                                                |                |
+------------------------------------+------------------------------------------------+----------------+
| Partition build                    | One build, placed four times at R0             | 1              |
+------------------------------------+------------------------------------------------+----------------+
| Clock uncertainty                  | 25 ps setup, 8 ps hold                         | 5              |
+------------------------------------+------------------------------------------------+----------------+
| Outside delays of the slice's      | West 330 ps, east 420 ps, AHB 750 ps           | 7.4            |
| ports                              |                                                |                |
+------------------------------------+------------------------------------------------+----------------+
| Fabric clock                       | 600 MHz, asynchronous to the mesh clock        | 5              |
+------------------------------------+------------------------------------------------+----------------+
| Scan shift                         | 100 MHz on every scan clock                    | 5              |
+------------------------------------+------------------------------------------------+----------------+
| Clock insertion and skew           | At most 645 ps and 120 ps over both levels     | 7.5            |
+------------------------------------+------------------------------------------------+----------------+
| SLVT share                         | At most 32% of the cells at each level         | 7.7            |
+------------------------------------+------------------------------------------------+----------------+
| Partition utilization              | 62%, with the 2 points that the floorplan      | 7.1            |
|                                    | check allows                                   |                |
+------------------------------------+------------------------------------------------+----------------+
| Channels between partitions        | At most 12 um                                  | 7.2            |
+------------------------------------+------------------------------------------------+----------------+
| Static IR drop                     | 1% in the partition and 2% at the top          | 7.6            |
+------------------------------------+------------------------------------------------+----------------+
| Latency                            | At most 9 cycles, uncontended                  | 2.2            |
+------------------------------------+------------------------------------------------+----------------+
| Throughput                         | One hint and one update a cycle                | 1              |
+------------------------------------+------------------------------------------------+----------------+

Partition pins may move inside the slice where a path report needs it. They
are not seen at the slice's ports, and the one partition build, with its
pins, still serves all four instances. Releases 1.0 and 1.1 stay buildable
with ``make signoff-1.0`` and ``make signoff-1.1``, because the grade's flow
settings, constraints and configurations are files of its own and it
changes no released source.

14.5 Results
------------

The grade was built from a clean checkout of commit 9c34685 by one ``make
signoff`` and one ``make handoff``, which ran the grade at that commit (run
release_5). The next table gives
each means with what it did and the run that decided it.

+--------------------------------+----------------------------------------------------+-----------------------------+
| Means                          | What it did                                        | Run                         |
+================================+====================================================+=============================+
| Trial placement at 769 ps      | The partition placed at 62.3% in the released      | filter_part_1300_trial_1    |
|                                | outline, so the die area goals stand. Its binding  |                             |
|                                | paths were its input ports, as in release 1.1.     |                             |
+--------------------------------+----------------------------------------------------+-----------------------------+
| 1. SLVT                        | 21.2% of the partition's cells and 16.1% of the    | release_5                   |
|                                | top's. Returning SLVT cells with over 60 ps of     |                             |
|                                | slack to LVT after placement was tried and left    |                             |
|                                | more SLVT after repair, so it was not kept.        | filter_part_1300_clock_1    |
+--------------------------------+----------------------------------------------------+-----------------------------+
| 2. Clock trees                 | The released trunk to the four partitions. The     | filter_part_1300_clock_1,   |
|                                | partition's leaves span at most 35 um, which keeps | release_5                   |
|                                | its intake registers in step with the port         |                             |
|                                | reference at SS and FF. Insertion at most 586.68   |                             |
|                                | ps (SS) and 364.27 ps (FF), skew 59.39 and 46.74   |                             |
|                                | ps over both levels. The trees were built with no  |                             |
|                                | useful skew asked for.                             |                             |
+--------------------------------+----------------------------------------------------+-----------------------------+
| 3. Boundary routes             | The worst flat path of release 1.1 went from       | stash_slice_1300_route_1,   |
|                                | -53.36 ps at 769 ps (+10.64 ps at 833 ps) to       | release_5                   |
|                                | +5.91 ps, with its registers in place, by the      |                             |
|                                | repair's repeaters, sizing and SLVT.               |                             |
+--------------------------------+----------------------------------------------------+-----------------------------+
| 4. RTL change                  | None was needed on release 1.1's RTL.              |                             |
+--------------------------------+----------------------------------------------------+-----------------------------+

Two changes to the top's timing ECO came from sign-off's checks. Slew
repair runs with ``scan_mode`` free of its case analysis, since sign-off
judged a net behind it that the flow's timer left without slew, and a net
that the ECO's route leaves with a wiring fault is routed again once.

In sign-off, the partition reads setup +1.19 ps and hold +0.21 ps, and the
top +4.35 ps and +2.66 ps, at the worst of SS, TT and FF in both modes.
Flat timing over both levels reads +5.91 ps of setup at SS and +5.70 ps of
hold at FF, with every partition instance and every port group met. The
partition's whole run ends in SIGNOFF PASS. The top's ends in SIGNOFF OPEN
with 28 checks passed and only the static drop check open on its tool row
(4.1853% and 3.3069% with each partition's current lumped), while the
project's drop script reads 1.665% and 0.793% against 2%. Every flop with
a scan twin is on a chain at both levels, the 13 flops of ECO 1 included;
the four flops of the reset synchronizers have none (section 6).

One target of section 14.4 is missed: the slice's pin places. The grade's
top floorplan placed the slice pins anew on the grade's netlist, so each
edge keeps its pins but 1,287 of the 1,390 stand up to 29.6 um from their
released places, and the hand-off stopped on the pin order table (run
release_5). The grade is therefore not released as 2.0. The partition's
pins stand where release 1.1's do. The grade's top floorplan now places
every slice pin at its released place, from the released pin order table,
and the flow closes again at setup +0.01 ps and hold +7.9 ps after the
ECO, with the router, equivalence, floorplan and early sign-off checks
passing, and sign-off's slack and electrical checks pass on it at setup
+2.61 ps and hold +6.55 ps (run stash_slice_1300_pins_1).

The figures above are of release 1.1's RTL. On release 1.2's RTL, with the
back-invalidation pick registered a cycle ahead for this period, the
grade's flows close at setup +5.5 ps and hold +7.4 ps after the ECO, with
every slice pin at its released place and the router, equivalence,
floorplan and early sign-off checks passing, and sign-off's slack and
electrical checks pass at setup +5.29 ps and hold +6.29 ps (run
stash_slice_1300_repair_1). No whole sign-off run or hand-off has been made
on that layout, so the grade stays unreleased.
