.. ===========================================================================
.. release.rst : releases 1.0 and 1.1 of the stash slice
.. ===========================================================================

=============================================
Whitney-SF stash slice: releases 1.0 and 1.1
=============================================

1. What is released
===================

Release 1.0 is the stash slice ``stash_slice`` with its four copies of the
hardened partition ``filter_part``, at RTL freeze (commit f5f8cdc) and on
the final layouts of both levels. Every figure of this release comes from one
``make signoff`` and one ``make handoff`` from a clean checkout of commit
960a397, with an empty build folder and an empty HOME (run ``release_1``,
``runs/release_1.rst``). Later commits change only documents and run
records, until release 1.1 (section 6), the current release, which adds
functional ECO 1 on this release's routed top.

+-----------------------+-------------------------------------------------------------+
| Level                 | Verdict of its whole sign-off run in ``release_1``          |
+=======================+=============================================================+
| ``filter_part``       | SIGNOFF PASS: 28 checks passed, 6 not applicable            |
+-----------------------+-------------------------------------------------------------+
| ``stash_slice``       | SIGNOFF OPEN: 28 checks passed, ``ir`` open on a tool row,  |
|                       | 5 not applicable                                            |
+-----------------------+-------------------------------------------------------------+

The partition is signed off. The top is not: its static drop check stays
open on the row of ``signoff/pending`` that section 3 gives, and only SIGNOFF
PASS is signed off.

2. Hand-off views
=================

Build them from a clean checkout with::

    make signoff     # both flows, both whole sign-off runs, own checks
    make handoff     # the views below, into build/handoff/

``make handoff`` takes its GDS, netlists and parasitics from the databases
and the sign-off runs that ``make signoff`` leaves in ``build/``, and fails
where any view is missing, empty or does not read back. The integration
notes (``doc/integration.rst``, section 9) say how each view is read back.

+-------------------------------------------+----------------------------------------------+
| File under ``build/handoff/``             | View                                         |
+===========================================+==============================================+
| ``stash_slice/stash_slice.gds``           | Slice GDS with the partition's GDS merged,   |
|                                           | the file that sign-off judged                |
+-------------------------------------------+----------------------------------------------+
| ``LEVEL/LEVEL.lef``                       | LEF abstract: outline, every signal and      |
|                                           | supply pin on its layer, obstructions up to  |
|                                           | M7 (slice) and M6 (partition)                |
+-------------------------------------------+----------------------------------------------+
| ``LEVEL/LEVEL_SS.lib``, ``_TT.lib``,      | Liberty views, one timing session a corner,  |
| ``_FF.lib``                               | from the routed netlist and its parasitics   |
+-------------------------------------------+----------------------------------------------+
| ``LEVEL/LEVEL.v``                         | Final netlist; the slice's names             |
|                                           | ``filter_part`` as a cell                    |
+-------------------------------------------+----------------------------------------------+
| ``LEVEL/LEVEL_SS.spef``, ``_TT.spef``,    | Sign-off's parasitics per corner             |
| ``_FF.spef``                              |                                              |
+-------------------------------------------+----------------------------------------------+
| ``LEVEL/LEVEL_MODE_CORNER.sdc`` (modes    | Constraints per mode and corner, written by  |
| ``func`` and ``scan``, corners SS, TT and | the timer after it read the project's SDC on |
| FF)                                       | sign-off's parasitics; they source no file   |
+-------------------------------------------+----------------------------------------------+
| ``flat/``                                 | Flat timing reports over both levels at SS   |
|                                           | and FF in both modes, worst paths per        |
|                                           | instance                                     |
+-------------------------------------------+----------------------------------------------+
| ``doc/stash_slice_pin_order.txt``         | Pin order on the west, east and south edges  |
| (committed)                               | (generated by ``scripts/pin_order.py``)      |
+-------------------------------------------+----------------------------------------------+
| ``doc/filter_part_port_budgets.txt``      | Each partition port's budget in the          |
| (committed)                               | partition and in the top (generated by       |
|                                           | ``scripts/port_budgets.py``)                 |
+-------------------------------------------+----------------------------------------------+

LEVEL is ``filter_part`` or ``stash_slice``. In run ``release_1`` the target
ended in HANDOFF PASS after 109 s: every file present and not empty, both
LEFs read back by the layout tool with the kit's technology LEF (21 of 21
checks), the Liberty views of both levels read back by static timing at SS,
TT and FF (396 and 1,390 pins), and the slice path from
``u_stash_egress.mesh_stash_valid`` to ``mesh_stash_valid`` timed on the
slice's view within the stated tolerance of flat timing in all eight
comparisons. The netlists, parasitics, GDS and logs are not committed.
In run ``release_1`` the SDC files were copies of the project's SDC, which
source the sign-off command's helper by its installed path. The target now
writes them per mode and corner and reads each back in a fresh timing
session that has no helper, as section 9 of the integration notes says. On
release_1's databases it ended in HANDOFF PASS with all twelve files read
back and every other view unchanged (run handoff_2).

3. Open rows of the pending list
================================

``signoff/pending`` holds one row for release 1.0, and a second with the
same cause for release 1.1 (section 6.3).

+---------------------+-------------------------------+--------------------------------------------+
| Row                 | Figure in ``release_1``       | Cause                                      |
+=====================+===============================+============================================+
| ``stash_slice:ir``  | 3.8629% (VDD, 27.04 mV at     | Tool fault. The check joins each hardened  |
|                     | u_part2) and 3.0523% (VSS,    | partition's supply pins at their middles   |
|                     | 21.4 mV at u_part3) against   | and draws the partition's whole 173.5 mA   |
|                     | 2%                            | there, so the four M7 straps within 10 um  |
|                     |                               | of that column carry 78% (VDD) and 81%     |
|                     |                               | (VSS) of it, against 12% if it were spread |
|                     |                               | along the pins. Of the 27.04 mV, 20.94 lie |
|                     |                               | along those M7 straps, 0.14 in the V6      |
|                     |                               | array and 5.97 in the pin's last 2.7 um,   |
|                     |                               | and none between the feed points and M7.   |
|                     |                               | The project's drop script on the same grid |
|                     |                               | with each partition's current spread along |
|                     |                               | its pins stands in and passes at 1.536%    |
|                     |                               | (VDD) and 0.732% (VSS); the top's own      |
|                     |                               | cells read 1.917% and 1.278% in the check. |
+---------------------+-------------------------------+--------------------------------------------+

The row was tried again with the sign-off command of this release (1.6d),
which gave the same figures as the earlier version.

4. What was run for this release
================================

From a clean checkout of commit 960a397, with an empty build folder and an
empty HOME (``runs/release_1.rst``):

- ``make signoff`` (2 h 20 min): both flows from synthesis to GDS, the
  partition's whole sign-off run (SIGNOFF PASS), the top's whole sign-off
  run on the partition views that the same build made (SIGNOFF OPEN on
  ``ir``), and the project's own checks of the final layouts: floorplan and
  SRAM keep-out checks, feed points, four-state reset check, SLVT share,
  scan shift of both levels, the top's drop script, flat timing at SS and FF
  in both modes, and clock insertion and skew over both levels. All of the
  own checks pass.
- ``make handoff`` (109 s): HANDOFF PASS.
- ``.ci/run`` from a clean clone of the same commit with an empty HOME
  (``make check``): passed in 1,099 s.
- The same ``make signoff`` and ``make handoff`` from a clean checkout of
  commit e72adc7, the commit that declares this release (run
  ``release_2``, ``runs/release_2.rst``): the same verdicts, and every
  figure equal to that of run ``release_1``; ``.ci/run`` on that commit
  passed in 1,129 s.
- After run ``release_1``, in its build: ``make handoff-selftest`` (every damaged
  input fails its read-back, as it must) and ``make model model-selftest``
  (message model 3,595,330 states and pipeline model 2,495,446 states, no
  error; each of the three faulty variants fails), with the model checker
  rumur 2025.02.02 from the distribution's package.

5. What was not run
===================

- The drc check judged 342 of the top's 1,710 windows and 58 of the
  partition's 289, by its own sampling.
- No gate-level simulation with timing ran; sign-off's gate-level runs are
  zero-delay, and power leaves glitches out.
- Power and drop rest on typical-only SRAM models, so they are estimates.
- Sign-off's own RTL-to-netlist check of the partition settles 1,172 of
  its 16,638 compare points (the ECC correction logic) by 20,000 random
  cycles rather than by proof, as its note says; the flow's equivalence
  check (``make filter_part-equiv``) proved the same netlist equivalent to
  the RTL in full.
- The partition's own run list starts its ``resets`` run from the
  simulator's default state; runs from a random and an all-ones start cover
  the partitions only through the top's bench.
- The top is not signed off: only SIGNOFF PASS is, and its ``ir`` row
  stays open.

6. Release 1.1
==============

Release 1.1 is the slice with functional ECO 1 ("Whitney-SF stash slice:
specification", section 13), on the partition of release 1.0. Every figure
of this release comes from one ``make signoff`` and one ``make handoff``
from a clean checkout of commit c5dcb64, with an empty build folder and an
empty HOME (run ``release_4``, ``runs/release_4.rst``). Later commits
change only documents and run records.

+-----------------------+-------------------------------------------------------------+
| Level                 | Verdict of its whole sign-off run in ``release_4``          |
+=======================+=============================================================+
| ``filter_part``       | SIGNOFF PASS: 28 checks passed, 6 not applicable            |
+-----------------------+-------------------------------------------------------------+
| ``stash_slice`` with  | SIGNOFF OPEN: 29 checks passed, ``ir`` open on a tool row,  |
| ECO 1                 | 4 not applicable                                            |
+-----------------------+-------------------------------------------------------------+

The partition is signed off. The ECO'd top is not: its static drop check
stays open on the row ``stash_slice_eco1:ir`` of ``signoff/pending``
(section 6.3), and only SIGNOFF PASS is signed off.

6.1 What changes
----------------

The top gains the write-only register ``CLEAR`` at 0x24, whose bits clear
the ECC group, ``RACE_WAIT`` and ``ACK_STRAY`` without a mesh reset, and
``ID`` bits 7:0 read 0x02 ("Whitney-SF stash slice: interface datasheet",
section 8.5). The change is made on the released routed top by the ECO
script, with 198 cells and 2 repair buffers added in free sites and no
start cell moved, removed or resized. The RTL, model and testbench change
is the patch in ``eco/``. All four partition instances keep the release 1.0
build of ``filter_part``, its GDS, abstract and views. The release 1.0 top
stays buildable, and ``make signoff-1.0`` signs it off.

6.2 Views
---------

``make handoff`` builds the views of section 2 for the ECO'd slice, from the
ECO stage (``build/stash_slice_eco1``) and its sign-off run, and takes the
partition's views from release 1.0's build. In run release_4 it ended in
HANDOFF PASS after 645 s: every file present and not empty, the Liberty
views of both levels read back at SS, TT and FF, the twelve SDC files
written back unchanged with no helper sourced, and the slice's view of the
path to ``mesh_stash_valid`` within the stated tolerance of flat timing in
all eight comparisons. Against release 1.0's views (run release_2), the
slice's LEF, its pin table, the pin order and the port budgets are
byte-equal, and so is every partition view but the SPEF files, which differ
in their date line alone. The slice's GDS, netlist, SPEF and Liberty views
change with the ECO's cells.

6.3 Open rows
-------------

``signoff/pending`` holds two rows, both the drop check's tool fault of
section 3: ``stash_slice:ir`` for the release 1.0 top and
``stash_slice_eco1:ir`` for the ECO'd top, whose supply grid and partitions
are unchanged. Run release_4 read the same 3.8629% (VDD, 27 mV at u_part2)
and 3.0523% (VSS, 21.4 mV at u_part3) on the ECO'd top; the project's drop
script stands in at 1.537% and 0.732%.

Review finding E1-8 is open and accepted: the 13 new flops are not on a
scan chain, so scan patterns do not reach the clear logic.

6.4 What was run
----------------

From a clean checkout of commit c5dcb64, with an empty build folder and an
empty HOME (``runs/release_4.rst``):

- ``make signoff`` (2 h 3 min): both flows from synthesis to GDS, the ECO
  stage with its proof, the partition's whole sign-off run (SIGNOFF PASS),
  the ECO'd top's whole sign-off run (SIGNOFF OPEN on ``ir``; frozen,
  goals, slack, clocks, drc, lvs and the bench, coverage and mutants of the
  patched copy among the 29 that pass), and the project's own checks of
  the ECO'd layout: flat timing at SS and FF in both modes (SS setup
  +10.64 ps, FF hold +6.77 ps), clock insertion and skew (587.93 ps and
  53.05 ps at SS), scan shift of both levels, the top's drop script, the
  SLVT share, the feed points, the floorplan and keep-out checks and the
  four-state reset check of the patched copy. All of the own checks pass.
- ``make handoff`` (645 s): HANDOFF PASS.
- ``make signoff-1.0`` in the same build, after the two above (2 h 4 min):
  the partition SIGNOFF PASS and the release 1.0 top SIGNOFF OPEN on
  ``ir``, with run release_1's figures, and its own checks passing
  (section 6 of the run's record).
- ``.ci/run`` from a clean clone of the same commit with an empty HOME:
  passed in 1,583 s.

Run on the ECO before this release, in the work tree's build: the ECO
stage (run stash_slice_eco1_1, whose ECO'd layout run release_4 rebuilt
byte for byte), its whole sign-off run (run stash_slice_eco1_signoff_1,
the same figures) and the clear assertions on three bad designs (run
stash_slice_eco1_probe_1).

6.5 What was not run
--------------------

- The items of section 5 hold for this release too, with the drc check
  judging its own sample of the ECO'd top's windows.
- ``make handoff-selftest`` and ``make model`` did not run on this
  release's build; they last ran on run release_1's. The ECO changes no
  message of the protocol models.
- The 13 new flops are not on a scan chain, so no scan test reaches them
  (finding E1-8).
- Only ``RACE_WAIT``, ``ECC_CORR`` and ``ACK_STRAY`` were made to count on
  top of a clear in the probe; ``ECC_UNCORR`` and ``STATUS.ecc_error``
  share the ECC group's assertion.
