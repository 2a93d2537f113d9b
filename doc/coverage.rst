.. ===========================================================================
.. coverage.rst : line and branch coverage of the RTL
.. ===========================================================================

==========================================
Whitney-SF stash slice: RTL code coverage
==========================================

1. Measure
==========

Line and branch coverage of the RTL under ``rtl/`` is measured by the
sign-off command's coverage check, which builds the self-checking testbench
with coverage counters, runs each of the twelve runs of the design
description with its own plusargs and seed, and merges the counts. The
specification's limit is 90% of lines and 90% of branches over all RTL
together. The check leaves out code in constant functions and code that
constants switch off (16 points, its own note). ``make check`` runs it on
the top level.

2. Results
==========

The figures below come from

::

    signoff run signoff/stash_slice.toml --only coverage -j 2

on the RTL of the current commit. They are given in the following table.

+----------+---------------+---------+-------+--------+
| Measure  | Covered       | Percent | Limit | Result |
+==========+===============+=========+=======+========+
| Lines    | 982 of 985    | 99.7    | 90    | Pass   |
+----------+---------------+---------+-------+--------+
| Branches | 348 of 349    | 99.7    | 90    | Pass   |
+----------+---------------+---------+-------+--------+

3. Uncovered items
==================

The only uncovered code is the ``default`` item of the send state machine
in ``settings_cdc`` (lines 111 to 113, one branch). The send state is a
2-bit register with three codes. The fabric reset sets it to idle and every
other item writes one of the three codes, so the fourth code is never seen
in simulation. The item returns the machine to idle from a code that scan
shift can leave behind, and a test would have to force a register inside
the design to reach it.

The SEC-DED encoder and decoder compute their bit positions and parity
masks in functions that are called only in ``localparam`` declarations.
They are evaluated at elaboration, so no test can reach them, and the check
does not count them. Their results are used by every read of the filter,
and the ``ecc`` run checks single-bit correction and double-bit detection
through the injection register.

4. Patched copy of functional ECO 1
===================================

The same check runs on the copy of the sources that ECO 1's patch makes
(``signoff/stash_slice_eco1.toml``), where the ``clear`` run takes the
place of the ``mixed`` run on slice 45. In the whole sign-off run of
release 1.1 (run release_4, commit c5dcb64) it covered 994 of 997 lines
(99.7%) and 363 of 364 branches (99.7%). The uncovered code is the same
``default`` item of the send state machine, at lines 130 to 132 of the
patched ``settings_cdc``, for the reason of section 3; every line and
branch that the patch adds is covered.

5. Not measured
===============

Toggle and expression coverage are not measured, and neither are the gate
netlists.
