.. ===========================================================================
.. filter_part_route_3.rst : SRAM clocks on their own tree, whole sign-off
.. ===========================================================================

=====================================================
Run filter_part_route_3: SRAM clocks and sign-off
=====================================================

1. Changes from run filter_part_route_2
=======================================

The clock stage joins each SRAM clock pin to the nearest leaf of the tree on
``clk_mesh``, no longer to a leaf behind a clock gate. Each leaf buffer that
drives an SRAM takes BUFx12f. A buffer stands beside every input port that
met logic directly (21 ports), and setup repair on routes and in the ECO
keeps every buffer (``-skip_buffer_removal``) and only sizes them.

A first build kept the port buffers with ``set_dont_touch`` instead. Unsized,
the BUFx2 at ``cfg_way_disable[4]`` took 44 ps to drive its wire, and setup
failed by 20.0 ps (TNS -526.5 ps) at the settings registers. That build is
listed in the run table and was not signed off.

2. Figures
==========

The figures of the stages are given in the following table (SS and FF, 5%
OCV, extracted parasitics after detailed route).

+----------------------------+----------------+----------------+----------------+----------+-----+
| Stage                      | Setup WNS (ps) | Setup TNS (ps) | Hold WNS (ps)  | Overflow | DRC |
+============================+================+================+================+==========+=====+
| Clock tree and repair      | +1.5           | 0.0            | +8.0           |          |     |
+----------------------------+----------------+----------------+----------------+----------+-----+
| Global route               | -88.5          | -4,593.1       | -58.9          | 0        |     |
+----------------------------+----------------+----------------+----------------+----------+-----+
| Global route, repaired     | -27.5          | -561.0         | -1.6           | 0        |     |
+----------------------------+----------------+----------------+----------------+----------+-----+
| Detailed route             | -15.6          | -53.8          | -2.7           | 0        | 0   |
+----------------------------+----------------+----------------+----------------+----------+-----+
| ECO, three rounds          | -2.3           | -4.1           | +1.0           | 0        | 0   |
+----------------------------+----------------+----------------+----------------+----------+-----+

Moving the SRAM clocks onto the ungated tree changed their latency, and the
clock stage added about 4,400 hold buffers, most of them on the SRAM write
data. The final partition holds 48,110 cells (5,982 um2, utilization 0.676)
before fill. The ECO changed 2,801 cells in three rounds.

3. Sign-off
===========

The whole run passed equivalence with the synthesized netlist (the SRAM
clock pins now match it), structure, crossings, placement, lvs, parasitics
and corners. The run's timing failures were these::

    fail setup/func/SS: -0.002974 ns, cfg_inject_bit_b[5] to
         inject_bit_b[5]$_DFF_P_/D; 12 of 11328 endpoints miss
    fail hold/func/TT: -0.006124 ns, req_upd_tag[2] to upd_tag[2]$_DFF_P_/D;
         43 of 11328 endpoints miss
    fail hold/func/FF: -0.003622 ns, scan_in[1] to
         g_bank[0].u_bank.evict_set[0]$_DFFE_PP_/SI; 39 of 11328 endpoints miss
    fail port_buffers: 1 ports meet logic with no buffer or pad between:
         scan_out[1]

Every timing miss is at an input register. The settings registers
(``way_disable``, ``inject_*``) are clocked about 60 ps before the mean
arrival at SS, so their setup window is short, and the request registers
(``upd_tag``, ``upd_op``) late enough at TT that hold is short. The flow had
repaired at SS and FF only. The route stage and the ECO now repair at the
typical corner too, and the port buffers cover outputs as well.

The equivalence script (``make filter_part-equiv``) proved the final
netlist equal to the RTL, and failed, as it should, on a copy with one AND2
turned into an OR2.

4. Not checked
==============

The balance of the input registers against the mean clock arrival belongs
to the clock stage and was not changed. The ECO's pass-through when nothing
fails was not exercised, since every build still failed somewhere.
