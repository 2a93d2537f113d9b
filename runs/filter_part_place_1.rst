.. ===========================================================================
.. filter_part_place_1.rst : first placement and clock tree of the partition
.. ===========================================================================

=================================================
Run filter_part_place_1: placement and clock tree
=================================================

1. Result
=========

The netlist of filter_part_synth_1 (``WAYS`` = 8) was floorplanned, given
scan flops, placed, stitched into two chains, and given a clock tree with
setup and hold repair. All timing is at SS with 5% OCV, 25 ps setup and
8 ps hold uncertainty and placement-estimated wires. The SRAM paths rest on
the typical-only SRAM view with a 10% derate, so they are estimates. The
figures of each stage are given in the following table.

+----------------------+-----------------+-----------------+----------------+-------------+
| Stage                | Setup WNS (ps)  | Setup TNS (ps)  | Hold WNS (ps)  | Utilization |
+======================+=================+=================+================+=============+
| Floorplan            | (unplaced)      | (unplaced)      | (unplaced)     | 0.617       |
+----------------------+-----------------+-----------------+----------------+-------------+
| Detailed placement   | -4.0            | -5.8            | -6.5 (ideal)   | 0.624       |
+----------------------+-----------------+-----------------+----------------+-------------+
| Clock tree, repair   | +1.3            | 0.0             | -22.8          | 0.630       |
+----------------------+-----------------+-----------------+----------------+-------------+

The core is 148.878 by 149.040 um inside a die of 151.038 by 151.200 um. It
holds 3,780 um2 of cells after the scan swap, 9,831 um2 of SRAM and 511 taps
with 2,380 end caps. The fourteen SRAMs stand in three columns a bank (3, 2
and 2 macros), and the logic channels between facing pin edges are 16.2 um
wide. The chains hold 2,162 and 2,163 flops. The tree has 199 buffers, a
latency of 239 to 255 ps before derates and 16 ps of skew.

2. Setup after placement
========================

Two endpoints missed after placement, both by less than 5 ps::

    g_bank[0].u_bank.lookup_hit[6]$_DFF_P_/D   777.71  781.74   -4.03
    evict_id[6] (output)                       155.00  156.73   -1.73

The first is the SEC-DED syndrome, correction and tag compare of one way,
14 cells deep from ``row_data``. The second is a result register whose QN
also drives the scan input of the next flop, through one INVx1 to the port.
Both were met by the repair after the clock tree, so no RTL change is needed
for setup now.

3. Hold at the input registers
==============================

After the tree, 50 endpoints still miss hold by up to 22.8 ps, all of them
at the partition's input registers (``upd_tag``, ``hint_tag``, ``upd_core``,
``upd_id``, ``hint_slot`` and the bank and op bits)::

    req_upd_valid (in)                      222.50
    _33132_/Y (INVx5_ASAP7_75t_L)           242.67
    _37681_/Y (AO22x1_ASAP7_75t_L)          265.41
    upd_core[4]$_DFFE_PP_/D   required      288.20   slack -22.78

These registers load only when the port's valid bit is high, so the valid
bit reaches every one of them through the enable multiplexer. With the
minimum input delay of 0 against the mean clock arrival, the path needs
about 75 ps for hold, and the setup side leaves about 110 ps. The valid
bit's fan-out tree uses most of the setup side, so the hold buffers that the
repair put on these paths were taken back for setup (RSZ-9487).

The cure asked for is in the RTL: the payload registers of both request
ports load in every cycle, with the registered valid bit qualifying them.
Each input port then drives one flop, and hold repair needs only a delay on
that pin.

4. Not checked
==============

No global or detailed routing was run, so overflow and DRC counts are not
known, and the parasitics are estimates from placement. Hold was repaired at
SS only, and the FF corner was not timed in this run. The scan mode was not
timed, and the chains were not simulated. The power grid was not analysed
for IR drop.
