.. ===========================================================================
.. stash_slice_ir_2.rst : parts of sign-off's drop at the top
.. ===========================================================================

=====================================================
Run stash_slice_ir_2: where sign-off's top drop lies
=====================================================

``make drop-split DROP_RUN=build/signoff/stash_slice_4`` read the drop files
that sign-off's ir check wrote in run stash_slice_signoff_4, on the final
top layout of run stash_slice_route_5 (``ir/VDD.current.csv``,
``ir/VDD.voltage.csv`` and their VSS twins), with the partition's LEF for
its pins (commit 50282ae, 49 s). The files of run stash_slice_signoff_3, on
the layout of run stash_slice_route_4 with the same grid, give the same
figures to 0.001 mV.

1. Worst partition nodes
========================

The check joins each partition's supply pins at their middles and draws the
partition's whole current there (173.5 mA, 121.4 mW at 0.7 V). Every middle
node of a partition reads the same drop, so the partition acts as one
terminal. The next table splits the drop at the worst node of each net
along the heavier of its two ways to a feed point.

+-------------------------------+----------+--------+--------+---------------+-----------------+
| Net, node                     | Feed to  | M7     | V6     | M6 pin        | Sum, and the    |
|                               | M7       | strap  | array  |               | check's figure  |
+===============================+==========+========+========+===============+=================+
| VDD, u_part2 (98.244,         | 0        | 20.94  | 0.14   | 5.97 (2.66    | 27.04 / 27.04   |
| 356.217), strap x = 95.58     |          |        |        | um)           | mV (3.86%)      |
+-------------------------------+----------+--------+--------+---------------+-----------------+
| VSS, u_part3 (278.484,        | 0        | 18.43  | 0.74   | 2.19 (0.40    | 21.36 / 21.37   |
| 355.833), strap x = 278.08    |          |        |        | um)           | mV (3.05%)      |
+-------------------------------+----------+--------+--------+---------------+-----------------+

Figures are in mV. The feed points sit on the M7 straps, so nothing lies
between them and M7. Most of the drop lies along the top's M7 straps, but
only because of the lumped current: the four straps within 10 um of the
partition's middle column carry 78% (VDD) and 81% (VSS) of its current,
where an even spread over its 33 straps would give them 12%. On the same
grid with each partition's current spread along its pins, the project's
drop script passes at 1.54% (VDD) and 0.73% (VSS) (run stash_slice_ir_1).

2. The top's own cells
======================

The next table gives the worst drop at the top's own cells in the check,
against the top's 2%.

+-----+-------------------------------------+------------+--------+------------------+
| Net | Worst logic cell                    | Place      | Drop   | South band only  |
+=====+=====================================+============+========+==================+
| VDD | ``load_slew28377``                  | (98.658,   | 1.917% | 0.83%            |
|     |                                     | 271.890)   |        |                  |
+-----+-------------------------------------+------------+--------+------------------+
| VSS | ``clkbuf_leaf_152_clk_mesh``        | (281.340,  | 1.278% | 1.278%           |
|     |                                     | 88.020)    |        |                  |
+-----+-------------------------------------+------------+--------+------------------+

The VDD cell lies in the channel under u_part2's middle column, on the
straps that carry the lumped current, and passes by 0.08%.

3. Result
=========

The excess over 2% comes from the check's lumping of each partition's
current at the middle of its pins, so ``stash_slice:ir`` stays a tool row
with this split as its evidence, and the project's drop script stands in
for it. Strengthening the M7 straps to pass the lumped case was not done:
a scratch model (not kept) put the smallest such grid at pairs every 2.5 um,
0.816 um wide, which covers M7 over the
partitions to about 65%, against 22% now. The script stops with an error on
an unparsed line, missing files or currents that do not add up at a node,
and was seen to do so on doctored copies of the files; it has no make
self-test.
