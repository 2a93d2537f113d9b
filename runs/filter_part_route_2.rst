.. ===========================================================================
.. filter_part_route_2.rst : routed partition, first sign-off timing
.. ===========================================================================

=================================================
Run filter_part_route_2: route, ECO and sign-off
=================================================

1. Changes from run filter_part_route_1
=======================================

The stacked SRAMs stand 0.24 um apart, the SDC is read again on every new
set of parasitics, and hold repair on routes keeps 12 ps in hand. The layer
adjustments went from 0.25 to 0.05 on M4 to M6, 0.10 on M3 and 0.25 on M2,
because about 100 gcell edges in the channels between facing SRAM pin edges
were one track over the held-back capacity, and with 0.10 two edges beside a
gap between stacked SRAMs still were after repair. Each of them still had
free tracks, and the detailed router closed with no violation. The route
stage now stops on any such edge. The ECO stage repairs, routes and extracts
in up to three rounds.

2. Figures
==========

The figures of the stages are given in the following table (SS and FF, 5%
OCV, extracted parasitics after detailed route).

+----------------------------+----------------+----------------+----------------+----------+-----+
| Stage                      | Setup WNS (ps) | Setup TNS (ps) | Hold WNS (ps)  | Overflow | DRC |
+============================+================+================+================+==========+=====+
| Global route               | -30.1          | -550.5         | -32.3          | 0        |     |
+----------------------------+----------------+----------------+----------------+----------+-----+
| Global route, repaired     | -12.3          | -22.9          | -3.4           | 0        |     |
+----------------------------+----------------+----------------+----------------+----------+-----+
| Detailed route             | +7.3           | 0.0            | -10.6          | 0        | 0   |
+----------------------------+----------------+----------------+----------------+----------+-----+
| ECO, three rounds          | +1.7           | 0.0            | -5.9           | 0        | 0   |
+----------------------------+----------------+----------------+----------------+----------+-----+

The ECO changed 1,565 cells. Its third round still left ``scan_in[0]`` to
the first flop of chain 0 at -5.9 ps (FF), behind a single hold buffer that
the repair did not follow with a second.

3. Sign-off
===========

A timing run (``--only slack,electrical,clocks,parasitics``) on the layout of
an intermediate build, and a whole run on this layout that was stopped once
it had shown the following, gave these failures::

    fail hold/func/FF: -0.006126 ns (at least 0), cfg_inject_way[1] to
         inject_way[1]$_DFF_P_/D; 50 of 11328 endpoints miss
    fail port_buffers: 4 ports meet logic with no buffer or pad between:
         cfg_way_disable[0], cfg_way_disable[1], cfg_way_disable[2], ...
    fail slew/func/TT: 73.339 ps (at most 60),
         g_bank[1].u_bank.row_data[394]$_DFF_P_/CLK; 5 of 5011 pins over
    fail macros: 15 of 1350 macro inputs differ from the synthesised
         netlist: g_bank[1].u_bank.g_sram[7].u_sram.u_macro/clk, ...

Setup met at every corner. The causes and fixes were these:

* The settings ports (``cfg_*``) drove gates directly. The route stage now
  puts a buffer beside every input that reaches anything but a buffer (35
  ports), but setup repair took four of them out again. They are now kept
  with ``set_dont_touch``.
* A leaf buffer (BUFx4) drove an SRAM clock pin of 25 fF and four flops, and
  its slew was 73 ps at TT. Each leaf that drives an SRAM now takes the
  largest clock buffer.
* The clock stage joined each SRAM clock pin to the nearest leaf of any
  tree, and 15 of the 18 nearest leaves were behind the row, lookup and
  write clock gates. The SRAMs were then clocked only while those gates were
  open, which is a functional fault. The clock stage now takes the nearest
  leaf of the tree on the SRAM's own clock net.
* The remaining hold misses, all at input registers and the scan inputs,
  get one buffer each in front of their pins in every ECO round.

4. Not checked
==============

The whole run was stopped before gatesim, power, ir, drc, bench and mutants
had finished, because the SRAM clock fault made them moot. Its placement,
lvs, antenna, corners and parasitics checks passed, and failed only on open
items that no longer held.
