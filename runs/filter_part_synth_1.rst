.. ===========================================================================
.. filter_part_synth_1.rst : first synthesis of the filter partition
.. ===========================================================================

=====================================
Run filter_part_synth_1: synthesis
=====================================

1. Result
=========

The filter partition was synthesized at full size with ``WAYS`` = 8, at the
slow corner (SS, 0.63 V, 100 C) with LVT and RVT cells, and again with
``WAYS`` = 4 and 10 from copies of the package that differ in that parameter
alone. Every register of the RTL was kept. The counts are given in the
following table, where cells include the SRAM macros and the areas are those
of the Liberty views.

+--------+--------+--------+-------+--------------------+--------------------+-------------------+
| WAYS   | Cells  | Flops  | SRAMs | Cell area (um2)    | SRAM area (um2)    | Estimated miss    |
+========+========+========+=======+====================+====================+===================+
| 4      | 15,047 | 2,953  | 8     | 2,253.9            | 5,503.8            | 31 ps             |
+--------+--------+--------+-------+--------------------+--------------------+-------------------+
| 8      | 23,351 | 4,325  | 14    | 3,464.5            | 9,631.6            | 27 ps             |
+--------+--------+--------+-------+--------------------+--------------------+-------------------+
| 10     | 26,683 | 5,011  | 18    | 3,953.5            | 12,383.5           | 37 ps             |
+--------+--------+--------+-------+--------------------+--------------------+-------------------+

The partition is far below the planned 62,000 cells at every allowed
``WAYS``. The count nearest to the plan is that of ``WAYS`` = 10, at 43% of
it, with 9 SRAMs a bank. At 8 ways the mean cell is 0.148 um2, against the
0.12 um2 of the plan, so the cell area (3,465 um2) is less than half of the
planned 7,400 um2 because of the count alone.

2. Port budget in synthesis
===========================

The first build charged the synthesis tool's estimate of a 155 ps clock tree
to every output path, because the SDC names the real clock before a tree
exists. The output budget of 155 ps then looked impossible and the whole
clock was relaxed, with the latest path at a result register before
``evict_tag[21]``. Synthesis reported 23,715 cells, 4,325 of them
registers, and the clock of 833 ps missed by 92 ps (its summary line is kept
with the tool logs, tools/logs/filter_part_synth_1.txt).

Port budgets count from the mean clock arrival at the registers, so the
synthesis script now sets the clock latency to zero. The following table
gives both builds at 8 ways.

+---------------------------+-------------------+-------------------+
| Figure                    | Before            | After             |
+===========================+===================+===================+
| Estimated miss            | 92 ps             | 27 ps             |
+---------------------------+-------------------+-------------------+
| Latest path               | result register   | ``req_hint_valid``|
|                           | to ``evict_tag``  | to ``hint_txn``   |
+---------------------------+-------------------+-------------------+
| Cells                     | 23,715            | 23,351            |
+---------------------------+-------------------+-------------------+

3. Paths to watch
=================

The latest estimated paths after the change start at the input ports. The
valid bit of each request port enables the partition's input register, so
``req_hint_valid`` and ``req_upd_valid`` each reach about 50 enable
multiplexers inside the 180 ps partition share. The placed run
filter_part_place_1 shows the hold side of the same structure.

The timing of the SRAM pins rests on their typical-only view with a 10%
derate, so those slacks are estimates.

4. Not checked
==============

No equivalence check was run on these netlists. The ``WAYS`` = 4 and 10
builds were not placed.
