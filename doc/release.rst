.. ===========================================================================
.. release.rst : releases 1.0, 1.1 and 1.2 and speed grade 1300
.. ===========================================================================

==============================================================
Whitney-SF stash slice: releases 1.0, 1.1 and 1.2, grade 1300
==============================================================

Release 1.2 (section 8) is the newest release. It repairs three defects of
the top level that releases 1.0 and 1.1 carry (section 8.1). Speed grade
1300 (section 1) is not released.

1. Speed grade 1300, not declared as release 2.0
================================================

Speed grade 1300 ("Whitney-SF stash slice: specification", section 14) was
built and judged on release 1.1's RTL, which carries the defects of section
8.1, and is not released: its hand-off stopped because the
slice's pins do not stand where release 1.1's do (section 1.4), so release
1.1 stays the newest release. The grade implements release 1.1's function, the
frozen RTL with ECO 1's patch, again at a mesh clock of 769 ps (1.3 GHz) at
SS, 0.63 V and 100 C. Both levels are synthesized, placed and routed again,
and the outlines, the slice's ports and pin order and the one partition
build placed four times were to stay as in release 1.1. Every figure of the
grade comes from one ``make signoff`` and one ``make handoff`` from a clean
checkout of commit 9c34685, with an empty build folder and an empty HOME
(run release_5).

The verdicts of the grade's whole sign-off runs are given in the next table.

+-----------------------+-------------------------------------------------------------+
| Level                 | Verdict of its whole sign-off run in run release_5          |
+=======================+=============================================================+
| ``filter_part``,      | SIGNOFF PASS, 28 checks passed                              |
| grade 1300            |                                                             |
+-----------------------+-------------------------------------------------------------+
| ``stash_slice``,      | SIGNOFF OPEN, 28 checks passed, ``ir`` open on its tool row |
| grade 1300            | ``stash_slice_1300:ir``                                     |
+-----------------------+-------------------------------------------------------------+

The grade's partition is signed off and its top is not, as in releases 1.0
and 1.1: the top's static drop check lumps each partition's current at the
middle of its supply pins and reads 4.1853% (VDD) and 3.3069% (VSS)
against 2%, and the project's drop script, with the current spread along
the pins, stands in at 1.665% and 0.793%. The project's own checks of both
layouts pass.

1.1 What changes
----------------

The grade changes no source of release 1.1. Its files stand beside the
released ones, as the next table shows, and each sign-off configuration
includes the locked limits file of its own name.

+------------------------+------------------------------------+------------------------------------+
| Item                   | Partition                          | Top                                |
+========================+====================================+====================================+
| Sign-off configuration | ``signoff/filter_part_1300.toml``  | ``signoff/stash_slice_1300.toml``  |
+------------------------+------------------------------------+------------------------------------+
| Build folder           | ``build/filter_part_1300``         | ``build/stash_slice_1300``         |
+------------------------+------------------------------------+------------------------------------+
| Flow settings          | ``flow/filter_part_1300``          | ``flow/stash_slice_1300``          |
+------------------------+------------------------------------+------------------------------------+
| Constraints            | ``constraints/filter_part_1300``   | ``constraints/stash_slice_1300``   |
+------------------------+------------------------------------+------------------------------------+

The constraints differ from those of release 1.1 only in the mesh period and
the values derived from it, and synthesis reads the SLVT library beside RVT
and LVT (specification, sections 14.2 and 14.3). The names of modules,
ports, clocks and modes do not change, and the testbench and its runs are
those of release 1.1, unchanged. An RTL change after ECO 1's patch, which
the specification allows only where a placed path report shows the need
(section 14.3): none was needed.

1.2 How it is built and judged
------------------------------

``make signoff-1300`` builds
both levels of the grade from the patched copy of the sources to GDS, runs
the whole sign-off of each level on its grade configuration, and runs the
project's own checks on the final layouts: the floorplan and SRAM keep-out
checks, the feed points, the four-state reset check of the patched copy,
the SLVT share, scan shift of both levels, the top's drop script, flat
timing over both levels and clock insertion and skew. At commit 9c34685,
``make signoff`` and ``make handoff`` ran the grade; since the grade is not
released, they run release 1.1 again (``make signoff-1.1`` and ``make
handoff-1.1``). ``make handoff-1300`` builds the grade's views (section
1.4). The
checks of every landing (``make check``) also run
``make check-layout-1300``, which takes both levels of the grade through
detailed routing with their router checks, equivalence proofs, floorplan
checks and early sign-off. ``make signoff-1.0`` keeps release 1.0
(section 2).

The limits are those of release 1.1 at the shorter period, with the SRAM
power of the drop limits scaled by the access rate (specification,
section 14.2). Only SIGNOFF PASS is signed off.

1.3 Figures
-----------

The next table gives each target against the grade's measured figure, all
from run release_5.

+--------------------------------+------------------------------+--------------------------------------------------+
| Target                         | Limit                        | Measured                                         |
+================================+==============================+==================================================+
| Mesh clock, SS 0.63 V 100 C    | 769 ps                       | 769 ps in both sign-off configurations and in    |
|                                |                              | flat timing                                      |
+--------------------------------+------------------------------+--------------------------------------------------+
| Setup and hold slack           | 0 ps                         | Partition +1.19 ps setup and +0.21 ps hold in    |
|                                |                              | sign-off, worst of SS, TT and FF in both modes.  |
|                                |                              | Top +4.35 ps and +2.66 ps, 42 of 42 items. Flat  |
|                                |                              | over both levels +5.91 ps setup at SS and +5.70  |
|                                |                              | ps hold at FF, every group met                   |
+--------------------------------+------------------------------+--------------------------------------------------+
| Hint throughput                | 99 per 100 cycles            | 99 hints and 100 updates per 100 cycles, run     |
|                                |                              | workload on the patched copy                     |
+--------------------------------+------------------------------+--------------------------------------------------+
| Latency, hint to stash         | at most 9 cycles             | 9 cycles                                         |
+--------------------------------+------------------------------+--------------------------------------------------+
| Testbench and mutants          | 26 of 30, 14 of 20 in        | Top 16 bench items pass, mutants 100% and 100%   |
|                                | control logic                | in control logic. Partition 14 items through the |
|                                |                              | top's bench, mutants 100% and 85% in control     |
|                                |                              | logic by that bench alone (survivor 93, as in    |
|                                |                              | release 1.1)                                     |
+--------------------------------+------------------------------+--------------------------------------------------+
| Coverage                       | 90% of lines and of branches | Top 99.7% of lines and 99.7% of branches,        |
|                                |                              | partition 100% and 100%                          |
+--------------------------------+------------------------------+--------------------------------------------------+
| Partition utilization          | 62%                          | 62.3% at placement (floorplan check), 64.2%      |
|                                |                              | after repair                                     |
+--------------------------------+------------------------------+--------------------------------------------------+
| Outline                        | fixed at RTL freeze          | 376.704 x 442.800 um and 168.264 x 168.480 um,   |
|                                |                              | as released; die area goals met at both levels   |
+--------------------------------+------------------------------+--------------------------------------------------+
| Channels between partitions    | at most 12 um                | 11.98 um between the columns, 12.00 um between   |
|                                |                              | the rows                                         |
+--------------------------------+------------------------------+--------------------------------------------------+
| Aspect                         | at most 1.2                  | 1.175                                            |
+--------------------------------+------------------------------+--------------------------------------------------+
| Clock insertion from the       | at most 645 ps               | 586.68 ps at SS and 364.27 ps at FF over both    |
| corner pin                     |                              | levels                                           |
+--------------------------------+------------------------------+--------------------------------------------------+
| Clock skew over both levels    | at most 120 ps               | 59.39 ps at SS and 46.74 ps at FF                |
+--------------------------------+------------------------------+--------------------------------------------------+
| SLVT share                     | at most 32%                  | 21.2% of the partition's cells (7,389 of 34,840) |
|                                |                              | and 16.1% of the top's (12,914 of 80,351)        |
+--------------------------------+------------------------------+--------------------------------------------------+
| Static IR drop                 | 1% partition, 2% top         | Partition 0.736% in sign-off. Top 1.665% (VDD)   |
|                                |                              | and 0.793% (VSS) by the project's drop script;   |
|                                |                              | sign-off's check 4.1853% and 3.3069% with each   |
|                                |                              | partition's current lumped (open, tool row)      |
+--------------------------------+------------------------------+--------------------------------------------------+
| Power                          | none                         | 591.2 mW at TT in the workload run at 769 ps,    |
|                                |                              | 131.6 mW a partition (estimate: the SRAMs have   |
|                                |                              | typical-only models)                             |
+--------------------------------+------------------------------+--------------------------------------------------+
| Cells                          | about 62,000 a partition and | 26,396 a partition and 50,788 top in the         |
|                                | 32,000 top, corrected from   | synthesized netlists; 34,840 and 80,351 placed,  |
|                                | trial synthesis to 26,683    | without fill and tap cells                       |
|                                | and about 51,700             |                                                  |
+--------------------------------+------------------------------+--------------------------------------------------+
| SRAMs                          | 60 planned, 76 corrected     | 76                                               |
+--------------------------------+------------------------------+--------------------------------------------------+

1.4 Views
---------

``make handoff-1300`` (``make handoff`` at commit 9c34685) builds the views
of section 3 for both levels of the grade into ``build/handoff_1300/``,
from the grade's final layouts and sign-off runs, and reads each back. In
run release_5 it stopped at its pin order check: the slice's pin order
table, generated from the grade's final database, differs from release
1.1's committed ``doc/stash_slice_pin_order.txt``. Each edge holds the same
pins as in release 1.1, but 1,287 of the 1,390 stand elsewhere, up to 29.6
um from their released places, because the grade's top floorplan placed its
pins anew on its own netlist instead of at the released places. The SoC
floorplan therefore cannot take the grade unchanged, and the grade is not
released. The partition's pins stand where release 1.1's do.

The remaining steps then ran in the same tree with that check left out
(``make GRADE=1300 -o handoff-tables handoff-views``): the LEF, SDC and
Liberty read-backs and the comparison of the slice's Liberty view with flat
timing passed, and the judge failed on one item only, the partition port
budget table, which it sought under release 1.1's name. With the judge of
commit b6d4ab4, which takes the grade's name, the same views give HANDOFF
PASS (170 items). ``make handoff-selftest-1300`` then passed: every
damaged view failed its read-back. The view of ``mesh_stash_valid``
matched flat timing within 0.7 ps at SS and 0.3 ps at FF. The grade's
partition port budgets are in ``doc/filter_part_1300_port_budgets.txt``.

1.5 Open rows
-------------

``signoff/pending`` holds one row for the grade, ``stash_slice_1300:ir``,
the static drop check's tool fault (4.1853% and 3.3069% against 2%), with
the project's drop script standing in at 1.665% and 0.793%.

1.6 What was run
----------------

From a clean checkout of commit 9c34685, with an empty build folder and an
empty HOME (run release_5):

- ``make -j3 signoff THREADS=8 SIGNOFF_JOBS=8`` (then ``make
  signoff-1300``): exit status 0 in 8,707 s. The partition SIGNOFF PASS, the
  top SIGNOFF OPEN on ``ir``, every own check passed.
- ``make handoff THREADS=8`` (then ``make handoff-1300``): stopped at the
  pin order check after 611 s, as section 1.4 says.
- ``make handoff-selftest-1300``: failed at first, since the hand-off had
  stopped before its read-backs, and passed once they had run.
- ``make model``: passed (121 s).
- ``.ci/run`` from a clean clone of the same commit with an empty HOME,
  niced beside the release run: passed in 2,231 s.

1.7 What was not run
--------------------

``make signoff-1.1`` and ``make signoff-1.0`` were not run on the grade's
commits. Their layouts were rebuilt at commit 62559c6 and came out
byte-equal to run release_4's (run release_5, section 6). Since run
release_5, the grade's top floorplan places the slice pins at the released
places (run stash_slice_1300_pins_1); no whole sign-off run, own checks
over both levels or hand-off has been made on that layout.

2. Release 1.0
==============

Release 1.0 is the stash slice ``stash_slice`` with its four copies of the
hardened partition ``filter_part``, at RTL freeze (commit f5f8cdc) and on
the final layouts of both levels. Every figure of this release comes from one
``make signoff`` and one ``make handoff`` from a clean checkout of commit
960a397, with an empty build folder and an empty HOME (run ``release_1``,
``runs/release_1.rst``). Later commits change only documents and run
records, until release 1.1 (section 7), which adds functional ECO 1 on this
release's routed top. Release 1.0 carries the three defects of section 8.1.
At commit b9d837d its top still builds from that commit's ``rtl/``, ``tb/``
and flow scripts, and ``make signoff-1.0`` signs it off there.

The verdicts of its whole sign-off runs are given in the next table.

+-----------------------+-------------------------------------------------------------+
| Level                 | Verdict of its whole sign-off run in ``release_1``          |
+=======================+=============================================================+
| ``filter_part``       | SIGNOFF PASS: 28 checks passed, 6 not applicable            |
+-----------------------+-------------------------------------------------------------+
| ``stash_slice``       | SIGNOFF OPEN: 28 checks passed, ``ir`` open on a tool row,  |
|                       | 5 not applicable                                            |
+-----------------------+-------------------------------------------------------------+

The partition is signed off. The top is not: its static drop check stays
open on the row of ``signoff/pending`` that section 4 gives, and only SIGNOFF
PASS is signed off.

3. Hand-off views
=================

Release 1.2's views are built from a clean checkout with::

    make signoff         # both flows, both whole sign-off runs, own checks
    make handoff         # the views below, into build/handoff/

Releases 1.0 and 1.1 built theirs with the same targets at their own
commits, and at commit b9d837d with ``make signoff-1.1`` and ``make
handoff-1.1``. The hand-off target takes
its GDS, netlists and parasitics from the databases and the sign-off runs
that the sign-off target leaves in ``build/``, and fails where any view is
missing, empty or does not read back. The integration notes ("Whitney-SF
stash slice: integration notes", section 9) say how each view is read back.
The views are the files of the next table.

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

4. Open rows of the pending list
================================

``signoff/pending`` holds one row for release 1.0, and a second with the
same cause for release 1.1 (section 7.4). The row of release 1.0 is given
in the next table.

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

5. What was run for release 1.0
===============================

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

6. What was not run for release 1.0
===================================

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

7. Release 1.1
==============

Release 1.1 is the slice with functional ECO 1 ("Whitney-SF stash slice:
specification", section 13), on the partition of release 1.0. Every figure
of this release comes from one ``make signoff`` and one ``make handoff``
from a clean checkout of commit c5dcb64, with an empty build folder and an
empty HOME (run ``release_4``, ``runs/release_4.rst``). Until the work on
speed grade 1300 (section 1) began, later commits changed only documents
and run records. Release 1.1 carries the three defects of section 8.1. At
commit b9d837d, ``make signoff-1.1`` and ``make handoff-1.1`` build and
judge it, with the patch, the ECO script and the sign-off configuration
that stay in the tree, outside the build, from release 1.2 on.

The verdicts of its whole sign-off runs are given in the next table.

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
(section 7.4), and only SIGNOFF PASS is signed off.

7.1 What changes
----------------

The top gains the write-only register ``CLEAR`` at 0x24, whose bits clear
the ECC group, ``RACE_WAIT`` and ``ACK_STRAY`` without a mesh reset, and
``ID`` bits 7:0 read 0x02 ("Whitney-SF stash slice: interface datasheet",
section 8.5). The change is made on the released routed top by the ECO
script, with 198 cells and 2 repair buffers added in free sites and no
start cell moved, removed or resized. The RTL, model and testbench change
is the patch in ``eco/``, which make applies to a copy, so ``rtl/`` stays at
RTL freeze (commit f5f8cdc). Both outlines stay fixed in the floorplan
scripts. All four partition instances keep the release 1.0 build of
``filter_part``, its GDS, abstract and views. The release 1.0 top stays
buildable, and ``make signoff-1.0`` signs it off.

7.2 Targets of the ECO
----------------------

The next table gives the ECO's own targets against what run ``release_4``
and the ECO's earlier runs measured. The limits on the size of the change
are those of the specification, section 13.3.

+----------------------+----------------------+--------------------------+------------------------------+
| ECO 1 target         | Limit                | Measured                 | Run                          |
+======================+======================+==========================+==============================+
| Start cells kept     | Ports, pins, pin     | 0 changes in each        | ``release_4``                |
|                      | order, outline,      | (frozen check)           |                              |
|                      | placement            |                          |                              |
+----------------------+----------------------+--------------------------+------------------------------+
| Cells added, removed | 190 to 250, 0 and 0  | 200, 0 and 0             | ``release_4``                |
| and moved            |                      |                          |                              |
+----------------------+----------------------+--------------------------+------------------------------+
| Nets rerouted        | 300 to 500           | 438                      | ``release_4``                |
+----------------------+----------------------+--------------------------+------------------------------+
| Equivalence          | Proved against the   | Proved, and not          | ``release_4`` (proof), the   |
|                      | patched RTL, fails   | equivalent against 1.0   | self-test in CI and in       |
|                      | against 1.0          |                          | ``stash_slice_eco1_probe_1`` |
+----------------------+----------------------+--------------------------+------------------------------+
| Slack, worst of SS,  | 0 ps                 | Setup +9.62 ps and hold  | ``release_4``, endpoints     |
| TT and FF in both    |                      | +6.77 ps, as in 1.0. ECO | ``stash_slice_eco1_1``       |
| modes                |                      | endpoints setup +41.08   |                              |
|                      |                      | ps and hold +12.74 ps    |                              |
+----------------------+----------------------+--------------------------+------------------------------+
| Throughput and       | 99 and 99 per 100    | 99 hints, 100 updates, 9 | ``release_4``                |
| latency on the       | cycles, 9 cycles     | cycles                   |                              |
| patched RTL          |                      |                          |                              |
+----------------------+----------------------+--------------------------+------------------------------+
| A clear wins over an | Assertion fails on a | Fails on each of the     | ``stash_slice_eco1_probe_1`` |
| event of its cycle   | design that counts   | three groups' bad        |                              |
|                      | on top               | designs                  |                              |
+----------------------+----------------------+--------------------------+------------------------------+
| Whole sign-off of    | SIGNOFF PASS         | SIGNOFF OPEN on ``ir``   | ``release_4``                |
| the ECO'd top        |                      | alone (29 checks         |                              |
|                      |                      | passed), the drop        |                              |
|                      |                      | check's tool fault of    |                              |
|                      |                      | release 1.0 at 3.86% and |                              |
|                      |                      | 3.05%, on the row        |                              |
|                      |                      | ``stash_slice_eco1:ir``  |                              |
+----------------------+----------------------+--------------------------+------------------------------+

7.3 Views
---------

``make handoff`` builds the views of section 3 for the ECO'd slice, from the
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

7.4 Open rows
-------------

``signoff/pending`` holds two rows, both the drop check's tool fault of
section 4: ``stash_slice:ir`` for the release 1.0 top and
``stash_slice_eco1:ir`` for the ECO'd top, whose supply grid and partitions
are unchanged. Run release_4 read the same 3.8629% (VDD, 27 mV at u_part2)
and 3.0523% (VSS, 21.4 mV at u_part3) on the ECO'd top; the project's drop
script stands in at 1.537% and 0.732%.

Review finding E1-8 is open and accepted: the 13 new flops are not on a
scan chain, so scan patterns do not reach the clear logic.

7.5 What was run
----------------

From a clean checkout of commit c5dcb64, with an empty build folder and an
empty HOME (``runs/release_4.rst``):

- ``make -j3 signoff THREADS=8 SIGNOFF_JOBS=8`` (2 h 3 min): both flows
  from synthesis to GDS, the ECO stage with its proof, the partition's
  whole sign-off run (SIGNOFF PASS), the ECO'd top's whole sign-off run
  (1 h 35 min, SIGNOFF OPEN on ``ir``), and the project's own checks of
  the ECO'd layout: flat timing at SS and FF in both modes (SS setup
  +10.64 ps, FF hold +6.77 ps), clock insertion and skew (587.93 ps and
  53.05 ps at SS), scan shift of both levels, the top's drop script, the
  SLVT share, the feed points, the floorplan and keep-out checks and the
  four-state reset check of the patched copy. All of the own checks pass.
  The 29 checks that pass in the top's run include frozen (the ports,
  pins, pin order, outline and placement of the released top kept), slack
  at every corner and mode, clocks, sdc, constrained, exceptions,
  electrical, drc, lvs, routing, power, levels and goals, and the bench,
  coverage and mutants of the patched copy.
- ``make handoff`` (645 s): HANDOFF PASS.
- ``make signoff-1.0`` in the same build, after the two above (2 h 4 min):
  the partition SIGNOFF PASS and the release 1.0 top SIGNOFF OPEN on
  ``ir``, with run release_1's figures, and its own checks passing
  (section 6 of the run's record).
- ``.ci/run`` (``make check``) from a clean clone of the same commit with
  an empty build folder and an empty HOME, niced on 8 of the 15 cores
  beside run ``release_4``: passed in 1,583 s (26 minutes). At that commit
  the test command ran the reference model's tests of the released and the
  patched sources, the lock, design and bench checks at both levels with
  mutants and the top's coverage, the same checks on the patched copy, the
  four-state reset check of both copies, both flows through the finish
  with their router and equivalence checks, the ECO 1 stage with its router
  check, its proof and the proof's self-test against the released RTL, the
  floorplan and SRAM keep-out checks, the early sign-off of both placed
  layouts, the feed point check, the top's drop script and its self-test,
  the self-tests of the project's own checks, the SLVT share and the
  partition's scan shift.

Run on the ECO before this release, in the work tree's build: the ECO
stage (run stash_slice_eco1_1, whose ECO'd layout run release_4 rebuilt
byte for byte), its whole sign-off run (run stash_slice_eco1_signoff_1,
the same figures) and the clear assertions on three bad designs (run
stash_slice_eco1_probe_1).

7.6 What was not run
--------------------

- The items of section 6 hold for this release too, with the drc check
  judging its own sample of the ECO'd top's windows.
- ``make handoff-selftest`` and ``make model`` did not run on this
  release's build; they last ran on run release_1's. The ECO changes no
  message of the protocol models.
- The 13 new flops are not on a scan chain, so no scan test reaches them
  (finding E1-8).
- Only ``RACE_WAIT``, ``ECC_CORR`` and ``ACK_STRAY`` were made to count on
  top of a clear in the probe; ``ECC_UNCORR`` and ``STATUS.ecc_error``
  share the ECC group's assertion.

8. Release 1.2
==============

Release 1.2 is the slice of release 1.1, with functional ECO 1, with three
defects of the top level repaired. The partition is release 1.0's build,
unchanged. The top is synthesized, placed and routed anew from the
repaired sources, on the same outline and with every slice pin at its
released place, so the SoC floorplan takes it as it took release 1.1. Every
figure of this release comes from one ``make signoff`` and one ``make
handoff`` from a clean checkout of commit e8ff264, with an empty build
folder and an empty HOME (run ``release_6``, ``runs/release_6.rst``).

The verdicts of its whole sign-off runs are given in the next table.

+-----------------------+-------------------------------------------------------------+
| Level                 | Verdict of its whole sign-off run in run release_6          |
+=======================+=============================================================+
| ``filter_part``       | SIGNOFF PASS: 28 checks passed, 6 not applicable            |
+-----------------------+-------------------------------------------------------------+
| ``stash_slice``       | SIGNOFF OPEN: 28 checks passed, ``ir`` open on its tool     |
|                       | row, 5 not applicable                                       |
+-----------------------+-------------------------------------------------------------+

The partition is signed off. The top is not: its static drop check stays
open on the row ``stash_slice:ir`` of ``signoff/pending`` (section 8.4),
and only SIGNOFF PASS is signed off.

8.1 Defects repaired
--------------------

Releases 1.0 and 1.1 carry the three defects of the next table, which
release 1.2 repairs. Each has a testbench check that fails on the earlier
RTL and passes on the repaired one (run bench_3).

+------------------------------+----------------------------------------------+------------------------------------------+
| Defect                       | Seen on releases 1.0 and 1.1                 | Repair                                   |
+==============================+==============================================+==========================================+
| A hint taken at the first    | At the first rising edge of ``clk_mesh``     | ``br_hint_ready`` and the valid and      |
| edge of a mesh reset is lost | after ``rst_mesh_n`` falls, ``br_hint_ready``| credit outputs of the mesh channels are  |
|                              | is still high, so a hint offered then is     | gated by the synchronized mesh reset,    |
|                              | handed over and never stashed, and           | which falls at the assertion             |
|                              | ``mesh_stash_valid`` or ``mesh_upd_credit``  |                                          |
|                              | may still be high                            |                                          |
+------------------------------+----------------------------------------------+------------------------------------------+
| A hint held at the race      | Its tracker entries are freed on their       | The hint at the check keeps the entries  |
| check gives up its tracker   | acknowledges, and it leaves with its lookup  | that it matches live, is stored when a   |
| entries                      | result, to a core rather than the LLC, and   | waiting place frees, is counted once and |
|                              | uncounted in ``RACE_WAIT``                   | goes to the LLC                          |
+------------------------------+----------------------------------------------+------------------------------------------+
| The credit loops are two     | The slice takes 3 to 4 cycles of each mesh   | One register of the slice on each way of |
| cycles too long              | loop, so a mesh stop at the allowed 6 cycles | each loop: credits pulse at the edge at  |
|                              | gets about 80 hints and 80 updates per 100   | which their transfer leaves its queue,   |
|                              | cycles, 0.444 acknowledges and 0.400         | the update intake's input register is    |
|                              | back-invalidations a cycle                   | its queue's newest entry, and the stash  |
|                              |                                              | and back-invalidation egresses count a   |
|                              |                                              | returned credit at once, with the next   |
|                              |                                              | stash read and the next pick registered  |
|                              |                                              | ahead of it                              |
+------------------------------+----------------------------------------------+------------------------------------------+

The credit counts, the ports, the registers and the hint latency of 9
cycles are unchanged. The ``ID`` register still reads version 0x02, so
software cannot tell release 1.2 from release 1.1 by it. The datasheet
gives the timing of the repaired slice: which outputs fall at the assertion
of a mesh reset (section 2.1), the cycle of each credit pulse (sections 4
and 4.4), and the order of a hint and an update of one line (section 10).

8.2 How it is built and judged
------------------------------

``make signoff`` builds both levels from synthesis to GDS, runs the whole
sign-off of each level and the project's own checks on the final layouts:
the floorplan and SRAM keep-out checks, the feed points, the four-state
reset check, the SLVT share, scan shift of both levels, the top's drop
script, flat timing over both levels and clock insertion and skew. ``make
handoff`` then builds the views of section 3. The limits are those of
releases 1.0 and 1.1.

8.3 Figures
-----------

The next table gives each target against the measured figure of run
release_6 unless the cell names another commit.

+------------------------------+------------------------+----------------------------------------------------------+
| Target                       | Limit                  | Measured                                                 |
+==============================+========================+==========================================================+
| Mesh clock, SS 0.63 V 100 C  | 833 ps                 | 833 ps in both sign-off configurations and in flat       |
|                              |                        | timing                                                   |
+------------------------------+------------------------+----------------------------------------------------------+
| Setup and hold slack         | 0 ps                   | Partition +0.84 ps setup and +1.16 ps hold in sign-off,  |
|                              |                        | worst of SS, TT and FF in both modes. Top +11.60 ps and  |
|                              |                        | +7.64 ps, 42 of 42 items. Flat over both levels +12.86   |
|                              |                        | ps setup at SS and +7.90 ps hold at FF (+10.32 ps in     |
|                              |                        | scan mode), all 56 groups met                            |
+------------------------------+------------------------+----------------------------------------------------------+
| Hint throughput              | 99 per 100 cycles      | 100 hints and 100 updates per 100 cycles, run workload   |
|                              |                        | with the mesh stop at 6 cycles on all four credit loops  |
+------------------------------+------------------------+----------------------------------------------------------+
| Credit loops                 | the slice's part at    | 2 cycles on each loop; 1.000 hints, updates and          |
|                              | most 2 cycles          | acknowledges a cycle and 0.500 acknowledges and back-    |
|                              |                        | invalidations a cycle on 8-cycle loops (run credits)     |
+------------------------------+------------------------+----------------------------------------------------------+
| Latency, hint to stash       | at most 9 cycles       | 9 cycles                                                 |
+------------------------------+------------------------+----------------------------------------------------------+
| Testbench and mutants        | 26 of 30, 14 of 20 in  | Top 16 bench items pass. In run release_6 (bench of      |
|                              | control logic          | commit e8ff264): top mutants 29 of 30 and 19 of 20 in    |
|                              |                        | control logic (survivors 6 and 105), partition 29 of 30  |
|                              |                        | and 19 of 20 by the top's bench alone (survivors 18 and  |
|                              |                        | 93). With the bench of commit 4a14022: top 29 of 30 and  |
|                              |                        | 20 of 20 (survivor 6, which only delays a back-          |
|                              |                        | invalidation), partition 30 of 30 and 19 of 20 (survivor |
|                              |                        | 93, as before)                                           |
+------------------------------+------------------------+----------------------------------------------------------+
| Coverage                     | 90% of lines and of    | Top 1,017 of 1,020 lines and 369 of 370 branches         |
|                              | branches               | (99.7%), partition 100% and 100%                         |
+------------------------------+------------------------+----------------------------------------------------------+
| Clock insertion and skew     | at most 645 ps and 120 | Insertion at most 574.05 ps at SS and 367.38 ps at FF    |
|                              | ps                     | over both levels, skew 33.60 ps and 51.47 ps             |
+------------------------------+------------------------+----------------------------------------------------------+
| Static IR drop               | 1% partition, 2% top   | Partition 0.63% in sign-off. Top 1.536% (VDD) and 0.731% |
|                              |                        | (VSS) by the project's drop script; 3.8617% and 3.0513%  |
|                              |                        | in sign-off's check (open, section 8.4)                  |
+------------------------------+------------------------+----------------------------------------------------------+
| Power                        | none                   | 544.8 mW at TT in the workload run (estimate)            |
+------------------------------+------------------------+----------------------------------------------------------+
| Cells                        |                        | Top 53,340 in the synthesized netlist, 79,892 placed     |
|                              |                        | without fill and tap cells, 10,424 flops; partition as   |
|                              |                        | released                                                 |
+------------------------------+------------------------+----------------------------------------------------------+
| Pins and outline             | as released            | Every slice pin at its released place, outline 376.704 x |
|                              |                        | 442.800 um                                               |
+------------------------------+------------------------+----------------------------------------------------------+

8.4 Open rows
-------------

``signoff/pending`` holds the row ``stash_slice:ir``, the drop check's tool
fault of section 4, which applies to the release 1.2 top, whose supply
grid, feed points and partitions are those of release 1.0. It was tried
again in run release_6 and read 3.8617% (VDD, 27 mV at ``u_part2``) and
3.0513% (VSS, 21.4 mV at ``u_part3``); the project's drop script stands in
at 1.536% and 0.731%.

The hand-off's comparison of the slice's Liberty view with flat timing
fails. On the path to ``mesh_stash_llc`` the view reads +0.25 to +1.01 ps
later than flat timing on the late paths and 0.11 to 0.63 ps earlier on the
early paths, at SS and FF, against tolerances of 0.08 to 0.48 ps, which
cover only the interpolation between the view's table loads. At those table
loads the view already differs from flat by up to +1.10 ps (SS, late) and
-0.11 ps (early). Every difference lies on the safe side, later for setup and
earlier for hold. It stays open: the tolerance does not derive that offset,
and no change was made to the check.

8.5 What was run
----------------

From a clean checkout of commit e8ff264, with an empty build folder and an
empty HOME (``runs/release_6.rst``):

- ``make -j3 signoff THREADS=8 SIGNOFF_JOBS=8`` (2 h 40 min): both flows
  from synthesis to GDS, whose final DEFs were byte-equal to those of
  the work tree's build (the top's of run stash_slice_repair_1), the
  partition's whole sign-off run (SIGNOFF PASS), the top's whole sign-off
  run (2 h 2 min, SIGNOFF OPEN on ``ir``), and the project's own checks
  of the final layouts: flat timing at SS and FF in both modes, clock
  insertion and skew, scan shift of both levels, the top's drop script,
  the SLVT share, the feed points, the floorplan and keep-out checks and
  the four-state reset check. All of the own checks pass. The 28 checks
  that pass in the top's run include slack at every corner and mode,
  clocks, sdc, constrained, exceptions, electrical, drc, lvs, routing,
  power, gatesim, equiv, rtl, crossings, levels and goals, and the bench,
  coverage and mutants.
- ``make handoff``: HANDOFF FAIL. Every view was built, present and not
  empty, the LEF, SDC and Liberty read-backs passed, and the pin order
  equalled the released table. It first failed because the chosen path, to
  ``mesh_stash_valid``, now has two start points (the stash valid register
  and the reset synchronizer); at commit 0bc9ccb it times the path to
  ``mesh_stash_llc`` instead and failed 8 of its 214 items (1,120 s): the
  view against flat timing at SS and FF (section 8.4).
- ``make model``: both protocol models pass (message model 3.6 million
  states in 100 s, pipeline model 2.5 million states in 57 s), with the
  model checker rumur installed from the distribution's package.

After it, on commit 4a14022, which adds two testbench checks:

- ``.ci/run`` (``make check``) from a clean clone with an empty build
  folder and an empty HOME, niced beside run release_6: passed in 2,414 s. Its
  lock, design, bench, mutant and coverage checks of both levels give the
  mutant figures of section 8.3 for that bench, and its flows of both
  levels at 833 ps and at 769 ps rebuilt the same final layouts.
- ``.ci/run`` again on commit a67af3d, the last that changes what CI reads
  (the hand-off's port and the pending list's text): passed in 2,471 s,
  with the same mutant figures and final layouts.

8.6 What was not run
--------------------

- The items of section 6 hold for this release too.
- The whole sign-off runs did not run again on the testbench of commit
  4a14022; only the checks that read the testbench did (above). The layouts,
  constraints and RTL are those of commit e8ff264.
- Mutant 6 of the top survives. It only adds wait-mask bits for an offer
  that did not happen, so a back-invalidation can wait behind a younger
  stash of another line until that stash leaves; the datasheet sets no
  bound on that wait, and the unmutated design can wait so too. A check of
  the back-invalidation's wait with the read stage full would fail it, but
  the datasheet does not state that rule, so no such check was added.
- The ``ID`` register still reads version 0x02, as in release 1.1.
- The four flops of the reset synchronizers are on no scan chain, as in
  every release.
