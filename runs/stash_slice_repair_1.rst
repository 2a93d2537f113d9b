.. ===========================================================================
.. stash_slice_repair_1.rst : the top laid out on the repaired RTL
.. ===========================================================================

=================================================================
Run stash_slice_repair_1: the top laid out on the repaired RTL
=================================================================

1. Change
=========

The top's RTL was repaired for three defects (commit 492797a): the
``br_hint_ready`` and mesh valid and credit outputs are gated by the
synchronized mesh reset, a hint held at the race check keeps its matched
tracker entries live, and each mesh credit loop holds one register of the
slice on each way. The top was laid out anew from synthesis on the released
partition's views, with every slice pin at its released place (from the
released pin order table), at 8 threads. The partition was not built again.

2. Cause and fix of the first miss
==================================

The first build of the repaired RTL reached -142.9 ps of setup after the
clock tree. Synthesis had reported that the clock was out of reach and
aimed at what was in reach, so it left the whole clock relaxed. Its worst
estimate, -426 ps, ran from ``u_race_tracker.release_valid`` through the
stash egress's read decision into the hint intake's search for the next
free line slot, a 64-step priority chain per pair behind the take of the
current candidate. Synthesis of the release 1.1 RTL by the same script
(commit 7eee1a4) did not relax the clock, and its worst estimate was -222 ps
in the race tracker. Synthesis's estimates leave high fanouts unbuffered: the
final build's worst estimate, -353 ps into the back-invalidation egress's
wait masks, runs through an inverter of drive 1 with 42 loads, which the
layout buffers.

The hint intake now searches both outcomes of the take (slot taken or not)
ahead of the take, each in two levels of eight, and selects one at the end
(commit 492797a). The first build of speed grade 1300 on this RTL then showed the back-invalidation
egress's send path, a round-robin choice among 32 entries and a chain of
multiplexers for the chosen entry's fields in one cycle, at -426 ps in
synthesis. The pick is now registered a cycle ahead as a one-hot grant
(commit c7b663b), and a send only ANDs and ORs the granted fields.

3. Figures
==========

The flow's figures at each stage are given in the next table, for the
first build, the build with the slot search, and the final build with the
registered grant.

+------------------------------+---------------+-----------------+-----------------+
| Stage                        | First build   | Slot search     | Registered      |
|                              |               |                 | grant (final)   |
+==============================+===============+=================+=================+
| Synthesis                    | clock relaxed | not relaxed     | not relaxed     |
+------------------------------+---------------+-----------------+-----------------+
| After the tree               | -142.9 ps     | -33.8 ps        | +2.4 ps         |
+------------------------------+---------------+-----------------+-----------------+
| Global route                 | stopped       | -82.3 ps        | -64.3 ps        |
+------------------------------+---------------+-----------------+-----------------+
| Global route, repaired       |               | -26.7 ps        | -5.8 ps         |
+------------------------------+---------------+-----------------+-----------------+
| Detailed route               |               | +11.5 ps        | +12.9 ps setup, |
|                              |               |                 | +12.5 ps hold   |
+------------------------------+---------------+-----------------+-----------------+
| ECO on extracted routes      |               | +11.3 ps setup, | +12.6 ps setup, |
|                              |               | +7.9 ps hold    | +8.7 ps hold    |
+------------------------------+---------------+-----------------+-----------------+

The release 1.1 RTL, laid out by the same flow with the released pin places
(commit 7eee1a4), reached +9.7 ps after the tree. The final layout has
91,333 cells in the flow's count with taps, 10,424 flops and a cell area of
11,081.0 um2 (79.2% utilization). The router check (no violation, no wiring
fault), the equivalence proof of the final netlist against the RTL and the
floorplan check passed (``make stash_slice-route-check stash_slice-equiv
stash_slice-floorplan-check``), and the GDS was streamed.
