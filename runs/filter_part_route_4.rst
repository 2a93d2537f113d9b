.. ===========================================================================
.. filter_part_route_4.rst : repair at three corners, sign-off of the layout
.. ===========================================================================

=====================================================
Run filter_part_route_4: three corners, sign-off
=====================================================

1. Changes from run filter_part_route_3
=======================================

Repair on global routes and in the ECO runs at SS, FF and TT, because
sign-off found the worst hold at TT. Output ports driven by anything but a
buffer get a buffer too (275 port buffers in all, most of them on outputs).

2. Figures
==========

The flow's figures are given in the following table (5% OCV, extracted
parasitics after detailed route, worst of the three corners).

+----------------------------+----------------+----------------+----------------+----------+-----+
| Stage                      | Setup WNS (ps) | Setup TNS (ps) | Hold WNS (ps)  | Overflow | DRC |
+============================+================+================+================+==========+=====+
| Global route               | -88.8          | -4,477.7       | -58.3          | 0        |     |
+----------------------------+----------------+----------------+----------------+----------+-----+
| Global route, repaired     | -19.9          | -1,158.6       | +3.0           | 0        |     |
+----------------------------+----------------+----------------+----------------+----------+-----+
| Detailed route             | -12.9          | -107.5         | +3.2           | 0        | 0   |
+----------------------------+----------------+----------------+----------------+----------+-----+
| ECO, three rounds          | -3.1           | -3.3           | +3.5           | 0        | 0   |
+----------------------------+----------------+----------------+----------------+----------+-----+

3. Sign-off
===========

The layout, logic and timing checks were run on this layout (all but bench,
gatesim, coverage, mutants, power and ir). Equivalence, rtl, structure,
crossings, placement, macros, grid, routing, antenna, drc, lvs, corners,
parasitics, electrical, sdc, constrained and exceptions passed. The drc
check ran the flow's deck on 58 of the 289 windows of the die. Sign-off read
setup as met at every corner (+8.3 ps), where the flow's own extraction
reads -3.1 ps. The following failed::

    fail hold/func/TT: -0.000285 ns, req_hint_txn[10] to hint_txn[10]$_DFF_P_/D;
         1 of 11328 endpoints miss
    fail hold/func/FF: -0.002063 ns, scan_in[1] to
         g_bank[0].u_bank.evict_set[0]$_DFFE_PP_/SI; 1 of 11328 endpoints miss
    fail slew/func/TT: 116.51 ps (at most 60), way_disable[0]$_DFF_P_/CLK;
         5 of 5011 pins over

The clock slew was on one leaf of ``clk_mesh``. Nearly every flop sits
behind a clock gate, so the few ungated leaves are the settings registers',
and the three SRAMs of one column had all joined the same BUFx12f leaf. With
75 fF of SRAM clock pins spread over 85 um, that leaf's far pins saw 82 to
181 ps. Each SRAM now gets a clock buffer of its own beside its pin.

4. Not checked
==============

The bench, gatesim, coverage, mutants, power and ir checks were left out.
In the whole run of run filter_part_route_3 the bench's build had not ended
after 40 minutes, most of them in the C++ compile of the testbench's
reference model.
