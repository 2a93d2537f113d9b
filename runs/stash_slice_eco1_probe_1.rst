.. ===========================================================================
.. stash_slice_eco1_probe_1.rst : the clear assertions on a bad design
.. ===========================================================================

==================================================================
Run stash_slice_eco1_probe_1: the clear assertions on a bad design
==================================================================

The patch of functional ECO 1 gained three assertions in the register
block (``clear_ecc_wins_a``, ``clear_race_wait_wins_a`` and
``clear_ack_stray_wins_a``): in the mesh cycle after a clear, each group
that it names reads zero. They cover review finding E1-1, whose outcome
cannot be seen at the ports ("Whitney-SF stash slice: design review",
section 4). This run shows them failing on a design that breaks the rule.

1. What was run
===============

Three copies of the patched sources were made by ``scripts/eco_source.py``,
each from the patch with one more line changed in ``rtl/ahb_regs.sv``, so
that one group counts the event of the clear's own cycle on top of the
clear. For ``RACE_WAIT``::

   race_waits <= clear_race_wait ? 32'(race_wait_event) : race_waits + 32'(race_wait_event);

and in the same way ``ecc_corrected`` for the ECC group and ``stray_acks``
for ``ACK_STRAY``. The bench check ran on each, from a copy of
``signoff/stash_slice_eco1.toml`` that names that copy's design
description, with ``signoff run ... --only bench -j 4``. The copies and
their configurations lived in the build folder and are not committed.

2. Result
=========

In each copy the ``clear`` run failed on the assertion of the changed group
and the other 15 runs passed; the sustained workload measured as before:

+-------------+---------------------+------------------------------+---------------+
| Changed     | Bench               | Failing assertion            | Time          |
+=============+=====================+==============================+===============+
| RACE_WAIT   | 15 of 16 passed     | ``clear_race_wait_wins_a``   | 115 s         |
+-------------+---------------------+------------------------------+---------------+
| ECC_CORR    | 15 of 16 passed     | ``clear_ecc_wins_a``         | 94 s          |
+-------------+---------------------+------------------------------+---------------+
| ACK_STRAY   | 15 of 16 passed     | ``clear_ack_stray_wins_a``   | 94 s          |
+-------------+---------------------+------------------------------+---------------+

::

   FAIL  bench        15 of 16 items passed, 115 s
           fail run/test=clear,slice=45,seed=13: %Error: ahb_regs.sv:434: Assertion failed in
           stash_slice_tb.dut.u_regs.clear_race_wait_wins_a: ahb_regs: RACE_WAIT not zero after a clear
   figures: bench_hint_rate_pct=99 bench_update_rate_pct=100 bench_stash_latency_cycles=9

The bench of the unchanged patch passed 16 of 16 in the same session, with
coverage and mutants (50 caught, 1 equivalent, 1 set aside, none
surviving), by ``signoff run signoff/stash_slice_eco1.toml --only
lock,design,bench,mutants,coverage -j 8``. The ECO'd netlist was proved
equal to the patched RTL again, and its self-test against the release 1.0
RTL failed as it must (``make stash_slice_eco1
stash_slice_eco1-equiv-selftest``); the ECO's layout stage did not rerun,
since the assertions do not change its inputs. The four-state reset check
of the patched copy passed.

3. Not run
==========

``ECC_UNCORR`` and ``STATUS.ecc_error`` were not changed one by one; they
share ``clear_ecc_wins_a`` with ``ECC_CORR``.
