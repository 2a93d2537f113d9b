.. ===========================================================================
.. handoff_2.rst : hand-off SDC written by the timer, read without helper
.. ===========================================================================

=====================================================================
Run handoff_2: hand-off SDC that reads without the sign-off helper
=====================================================================

1. Cause
========

Up to release 1.0 the hand-off SDC files were copies of the project's SDC.
Their port budgets count from the register nearest the mean clock arrival,
which ``at_mean_arrival`` finds, and they get that procedure by sourcing
the sign-off command's helper at its installed path
(``/opt/signoff/sdc.tcl``). A SoC timing session on another machine has no
such file, so the files did not read there.

2. Change
=========

A new step of ``make handoff`` reads each mode's SDC of each level as
sign-off's own timing sessions do: one session for each corner, with the
hand-off netlist, the corner's Liberty files and sign-off's parasitics of
that corner, and the clock tree marked as built. The timer then writes the
constraints back (``write_sdc``), with the chosen register's clock pin as
the ``-reference_pin`` of every port delay, into
``LEVEL/LEVEL_MODE_CORNER.sdc``. The project's own SDC files keep the
helper.

The read-back step opens a fresh timing session for each of the twelve
files, with only the hand-off netlist and the corner's Liberty files (the
partition as its own hand-off view at the top). Sourcing any file fails in
that session. A file passes when it reads without error and the timer
writes back the same commands, which it does not where a reference pin or
port is missing. The judge also fails any SDC of the hand-off that sources a
file or names the helper. The SDC files that the Liberty views and the
view-against-flat comparison are made from stay internal, under ``check/``.

3. Run
======

The run used a scratch work tree of commit e86ab03 with the changed
hand-off files, whose ``build/`` held copies of run release_1's final
databases, stage stamps, sign-off parasitics and flat timing reports::

    make handoff THREADS=4
    make handoff-selftest THREADS=4

``make handoff`` ended in HANDOFF PASS after 946 s (run release_1: 109 s).
The twelve SDC sessions take most of the added time, about 30 s for each
partition file and 110 s for each top file. Every other view and record
(LEFs, Liberty views, pin order, port budgets, LEF and Liberty read-back,
flat path) is byte-identical to that of run release_1.

.. code-block:: text

   ok   SDC read-back filter_part func SS: 1197 commands written back unchanged, 790 port delays with a reference pin
   ok   SDC read-back filter_part scan FF: 1197 commands written back unchanged, 790 port delays with a reference pin
   ok   SDC read-back stash_slice func SS: 4191 commands written back unchanged, 2756 port delays with a reference pin
   ok   SDC read-back stash_slice scan FF: 4357 commands written back unchanged, 2768 port delays with a reference pin
   ok   SDC stash_slice_scan_TT.sdc: sources no file and needs no helper
   HANDOFF PASS

The self-test passed. Its two new SDC cases fail in the fresh session as
they should: the project's own partition SDC stops at its ``source`` line,
and a written SDC with one reference pin renamed stops at that pin. The
text check fails on an SDC that sources the helper or calls
``at_mean_arrival``.

4. Reference registers
======================

The next table compares the mesh clock's reference register of each
written file with that of sign-off's own session of the same level, mode
and corner in run release_1.

+-------------+------+---------------------------------------------+-----------------+
| Level       | Mode | Register chosen at SS                       | Against         |
|             |      |                                             | sign-off        |
+=============+======+=============================================+=================+
| Partition   | func | ``g_bank[1].u_bank.row_data[70]``           | same at SS, TT, |
|             |      |                                             | FF              |
+-------------+------+---------------------------------------------+-----------------+
| Partition   | scan | ``g_bank[0].u_bank.u_queue.entry_word[6]``  | differs at SS,  |
|             |      | ``[50]``                                    | TT, FF          |
+-------------+------+---------------------------------------------+-----------------+
| Top         | func | ``u_bank_router.gen_result[4].u_results``   | same at SS, TT, |
|             |      | ``.entry[107]``                             | FF              |
+-------------+------+---------------------------------------------+-----------------+
| Top         | scan | ``u_race_tracker.line[884]``                | differs at SS,  |
|             |      |                                             | TT, FF          |
+-------------+------+---------------------------------------------+-----------------+

The fabric clock's registers at the top are sign-off's in both modes. In
scan mode sign-off reads its own copies of the kit's sequential Liberty
files, in which the clock gates' clock arcs carry no ``when`` condition.
With the kit's own files and the scan enable held at 1, a register behind a
clock gate, such as sign-off's choice ``g_bank[1].u_bank.row_data[70]``,
gets no clock arrival, so the mean and its nearest register are taken over
fewer registers. A partition session given sign-off's copies chose
sign-off's register at SS in scan mode, and one with the kit's files gave
that register no arrival in scan mode.

The scan-mode port budgets of the written files therefore count from a
register whose clock arrives a little later or earlier than sign-off's.
The next table gives the difference, with both registers' arrivals taken
in one functional-mode session of each corner on the hand-off parasitics,
against the 10 ns shift period.

+-------------+----------+----------+----------+
| Level       | SS (ps)  | TT (ps)  | FF (ps)  |
+=============+==========+==========+==========+
| Partition   | +1.56    | +2.37    | +2.37    |
+-------------+----------+----------+----------+
| Top         | -0.36    | -0.37    | -0.38    |
+-------------+----------+----------+----------+

5. Not checked
==============

The files were read back by the open static timer only, not by a SoC
team's timer. The read-back checks that the constraints read and come back
the same, and times nothing. The scan-mode registers were not brought to
sign-off's, and the scan-mode files were not timed against sign-off's
figures. CI does not run ``make handoff``.
