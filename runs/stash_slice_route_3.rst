.. ===========================================================================
.. stash_slice_route_3.rst : top closed at three corners after routing
.. ===========================================================================

=======================================================
Run stash_slice_route_3: top closed at three corners
=======================================================

1. Cause
========

The routed top of run stash_slice_route_2 was repaired at SS only. A whole
sign-off run on it, with the partition's clock-stage views, failed where the
flow did not look:

.. code-block:: text

   fail hold/func/FF: -0.010462 ns, u_hint_intake.hint_line[119]$_DFF_P_/QN to
        u_line_buffer.gen_pair[0].u_low.u_macro/wd_in[119]; 229 of 21981 endpoints miss
   fail hold/scan/SS: -0.47373 ns, u_regs.u_settings_cdc.held_word[5]$_DFFE_PP_/QN to
        u_regs.u_settings_cdc.g_word_sync[5].u_sync.stage1$_DFF_P_/SI; 148 of 22367 endpoints miss
   fail removal/scan/SS: -0.015007 ns, rst_fabric_n to u_rst_fabric.stage2$_DFF_PN0_/RESETN
   fail port_buffers: 85 ports meet logic with no buffer or pad between

The shift misses were chains that passed from a fabric-domain flop to a
mesh-domain flop by location. The mesh registers are clocked about 370 ps
after the fabric ones, and the shift SDC times both clocks together.

2. Fixes
========

- Chain 9 holds the fabric domain's flops first and then half of the mesh
  flops, joined by a lockup latch (``DLLx1``) that opens while the fabric
  clock is low. Chain 8 holds the other mesh flops. Both are 5,198 long.
  The input of chain 9 counts from the fabric registers in both SDCs.
- In shift the resets are asynchronous, as in functional mode.
- Ports that meet logic get a buffer, by a procedure that both levels share.
- The top's clock tree is LVT, bounded at 30 ps, with the line buffer's
  clock pins on the net. With RVT cells and those pins joined to leaves
  after the tree, the routed registers spread from 498 to 647 ps at SS.
- A timing ECO on the routed database repairs setup and hold at SS, FF and
  TT on extracted wires. Repairing hold at all three corners on global
  routes instead put up to eight hold buffers behind the result queues'
  multiplexers and left setup at -53.7 ps (-90.5 ps with the RVT tree).
- The line buffer's halo is 4 um, because the global router left one or
  two gcell edges one track over at its pin edges after repair. The die is
  376.7 x 442.8 um with a band of 91.7 um.
- M2 holds back 0.20 of its capacity instead of 0.25 (0.25 and 0.15 each
  left two edges over after repair).

3. Figures
==========

The flow's figures of the kept run are given in the following table
(extracted parasitics after detailed route, SS in the route stage, worst of
SS, FF and TT in the ECO).

+------------------------+----------------+----------------+---------------+----------+-----+--------+
| Stage                  | Setup WNS (ps) | Setup TNS (ps) | Hold WNS (ps) | Overflow | DRC | Cells  |
+========================+================+================+===============+==========+=====+========+
| Global route           | -52.6          | -426.6         | -8.2          | 0        |     | 74,648 |
+------------------------+----------------+----------------+---------------+----------+-----+--------+
| Global route, repaired | -5.7           | -24.8          | +22.9         | 0        |     | 87,867 |
+------------------------+----------------+----------------+---------------+----------+-----+--------+
| Detailed route         | -4.2           | -4.8           | +23.3         | 0        | 0   | 87,867 |
+------------------------+----------------+----------------+---------------+----------+-----+--------+
| ECO, one round         | +2.7           | 0.0            | +8.0          | 0        | 0   | 88,855 |
+------------------------+----------------+----------------+---------------+----------+-----+--------+

The ECO changed 1,104 cells and routed 2,002 nets again. The routed netlist
proves equal to the RTL with the partitions as black boxes. The whole
sign-off run on this layout is recorded in ``runs/signoff.csv``.
