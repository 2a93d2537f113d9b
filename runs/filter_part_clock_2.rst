.. ===========================================================================
.. filter_part_clock_2.rst : partition clock tree in LVT, SRAMs on own leaves
.. ===========================================================================

=====================================================
Run filter_part_clock_2: partition clock tree
=====================================================

1. Cause
========

After run filter_part_route_5 the partition's own insertion at SS reached
368 ps at an SRAM clock pin, and registers and SRAMs spread over 150 ps once
routed. With the top's trunk at about 380 ps to the north partition pins
(run stash_slice_clock_1), the partition must stay within about 260 ps of
the 645 ps insertion limit, and spread over about 70 ps at most of the
120 ps skew limit.

Two things caused it. The tree was built in RVT cells, which put the
registers at 253 to 297 ps. The SRAM clock pins left the clock net while the
tree was built and were joined afterwards to the nearest net that drove a
``CLK`` pin. That test also took the first-level nets that drive the clock
gates, so the SRAMs of the outer columns hung one stage early and those of
the inner columns on register leaves one stage late. The route stage then
put a buffer in front of each SRAM, which gave the following spread at SS:

.. code-block:: text

   218.0  g_bank[1].u_bank.g_sram[2].u_sram.u_macro/clk   outer column
   240.3  g_bank[1].u_bank.g_sram[0].u_sram.u_macro/clk   outer column
   297.3  g_bank[0].u_bank.lookup_check[59]$_DFF_P_/CLK   latest register
   368.2  g_bank[0].u_bank.g_sram[6].u_sram.u_macro/clk   inner column

At the clock stage, before those buffers, up to six SRAM pins and two clock
gates shared one net. The SRAMs' clock slew reached 663 ps and the gates'
232 ps, and the SRAMs were clocked 217 to 466 ps after the pin. The
partition's timing views, written from the clock stage, therefore gave the
top 163 to 410 ps.

2. Changes
==========

The SRAM clock pins stay on the clock net while the tree is built. The tree
builder gives each one a ``BUFx12f`` leaf of its own beside its pin and
balances it with the registers, and builds no separate macro tree for them.
The clock stage stops if an SRAM clock net drives any other pin. The route
stage no longer inserts its own SRAM clock buffers, since a second buffer in
front of each SRAM would delay the SRAMs by one stage.

Clock buffers are LVT (``BUFx4``, ``BUFx8``, ``BUFx12f``, with a
``BUFx12f`` root), and the tree's skew is bounded at 30 ps. The clock wires
are still estimated on M5.

Three other trees were built at the clock stage. Buffers put in front of
the SRAM pins before the tree gave a second buffer on each SRAM branch,
because the tree builder builds a tree behind every buffer, and the whole
tree came out 23 ps later (230.0 to 255.2 ps at SS once routed). The same
tree in RVT cells reached 316 to 339 ps by placement estimate. Without the
skew bound the tree was the same as with it.

3. Figures
==========

The following table gives the clock arrival at every register and SRAM
clock pin of the partition (5,011 registers, 18 SRAMs), late arrival with
5% OCV, from the partition's clock pin.

+--------------------------------+-------------------------+-------------------------+
| Figure                         | filter_part_route_5     | filter_part_clock_2     |
+================================+=========================+=========================+
| Clock stage, SS (ps)           | 217.1 to 466.1          | 226.1 to 245.6          |
+--------------------------------+-------------------------+-------------------------+
| Clock stage, FF (ps)           |                         | 128.5 to 147.1          |
+--------------------------------+-------------------------+-------------------------+
| Routed, SS (ps)                | 218.0 to 368.2          | 212.1 to 239.5          |
+--------------------------------+-------------------------+-------------------------+
| Routed, SS, spread (ps)        | 150.2                   | 27.4                    |
+--------------------------------+-------------------------+-------------------------+
| Routed, SS, registers (ps)     | 253.1 to 297.3          | 212.1 to 239.5          |
+--------------------------------+-------------------------+-------------------------+
| Routed, SS, SRAMs (ps)         | 218.0 to 368.2          | 217.4 to 236.3          |
+--------------------------------+-------------------------+-------------------------+
| Routed, FF (ps)                | 113.5 to 194.9          | 123.1 to 140.0          |
+--------------------------------+-------------------------+-------------------------+
| Routed, TT (ps)                | 150.9 to 257.3          | 155.0 to 174.7          |
+--------------------------------+-------------------------+-------------------------+
| Hold buffers, clock stage      | 5,268                   | 301                     |
+--------------------------------+-------------------------+-------------------------+
| Hold buffers, route stage      | 2,537                   | 3,656                   |
+--------------------------------+-------------------------+-------------------------+
| Cells after the ECO            | 43,184                  | 39,120                  |
+--------------------------------+-------------------------+-------------------------+

With the early arrival at the first pin and the late one at the last, as
the clock latency report gives them, the routed tree spans 179.8 to 239.5 ps
at SS and 105.0 to 140.0 ps at FF.

The flow's figures are given in the next table (SS, FF and TT, extracted
parasitics after detailed route, worst of the three corners).

+----------------------------+----------------+----------------+----------------+----------+-----+
| Stage                      | Setup WNS (ps) | Setup TNS (ps) | Hold WNS (ps)  | Overflow | DRC |
+============================+================+================+================+==========+=====+
| Clock tree and repair      | +3.1           | 0.0            | +8.3           |          |     |
+----------------------------+----------------+----------------+----------------+----------+-----+
| Global route               | -80.3          | -3,843.7       | -19.0          | 0        |     |
+----------------------------+----------------+----------------+----------------+----------+-----+
| Global route, repaired     | -0.0           | -0.0           | -7.3           | 0        |     |
+----------------------------+----------------+----------------+----------------+----------+-----+
| Detailed route             | +2.2           | 0.0            | -5.6           | 0        | 0   |
+----------------------------+----------------+----------------+----------------+----------+-----+
| ECO, three rounds          | -0.1           | -0.1           | +0.6           | 0        | 0   |
+----------------------------+----------------+----------------+----------------+----------+-----+

The partition holds 39,120 cells (5,264 um2, utilization 0.650) before fill.

4. Sign-off
===========

The slack, electrical, clocks and parasitics checks were run on this layout.
Electrical, clocks (10 of 10 items) and parasitics passed. Sign-off reads a
clock skew of 25.1 ps, a port skew of 14.8 ps, a clock slew of 27.4 ps and a
mean clock arrival of 205 ps at SS. Slack failed on one endpoint::

    fail hold/func/FF: -0.000374 ns (at least 0), req_hint_txn[11] to
         hint_txn[11]$_DFF_P_/D; 1 of 11328 endpoints miss
    fail hold/scan/FF: -0.000374 ns (at least 0), req_hint_txn[11] to
         hint_txn[11]$_DFF_P_/D; 1 of 11328 endpoints miss
    figures: period_ns=0.833 setup_slack_ns=0.000895 hold_slack_ns=-0.000374

Setup is met at SS by 0.9 ps, and hold at SS and TT by 10.1 and 4.6 ps.

The miss is on an input port path. Such a path must meet setup at SS and
hold at FF against a reference register near the mean clock arrival, and its
hold buffers are about 2.5 times slower at SS than at FF. On the flow's
extraction, with one corner in each session, setup slack at SS and hold
slack at FF add up to at least 4.7 ps (median 9.9 ps) on the input paths,
against -4.7 ps (median 3.3 ps) in run filter_part_route_5, because the
shorter tree loses less to OCV. The repairs on routes keep a hold margin of
12 ps, which does not fit in that window, so they stop near zero on both
sides. The flow's extraction and sign-off's differ by about 1 ps on this
path, and the flow read its hold as met (+0.6 ps).

5. Closing the input ports
==========================

Two changes followed the miss above.

- The partition keeps 190 ps of the period for its inputs instead of 180 ps
  (input delay 643 ps, outputs unchanged at 653 ps), in both modes, so that
  hold buffers on the input paths fit beside setup. The top had +13.8 ps of
  setup after routing on the old budget.
- Sign-off chooses the port budgets' reference register at each corner
  alone, while the flow's session holds every corner and takes the register
  nearest the mean at all of them. On ``cfg_inject_bit_b[0]`` the flow read
  +3.0 ps of hold where sign-off read -0.6 ps, because the capture register
  is clocked 37 ps after the reference that sign-off chose at FF. The finish
  stage now swaps the last LVT buffer of each hold path within 5 ps for its
  RVT twin, where setup keeps at least 10 ps. That needs no new wires. It
  swapped 12 buffers, all on settings and hint inputs.

The layout with both changes gave the following figures.

+----------------------------+----------------+----------------+
| Figure                     | Flow           | Sign-off slack |
+============================+================+================+
| Setup, worst corner (ps)   | +0.1           | +0.8           |
+----------------------------+----------------+----------------+
| Hold, worst corner (ps)    | +2.8           | +1.2           |
+----------------------------+----------------+----------------+
| Cells before fill          | 38,962         |                |
+----------------------------+----------------+----------------+

The timing views are now written from the routed and extracted database,
one corner a session.

6. Not checked
==============

The whole sign-off run on this layout and the clock arrival over both levels
are recorded with the release runs, not here.
