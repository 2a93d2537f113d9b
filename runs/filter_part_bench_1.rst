.. ===========================================================================
.. filter_part_bench_1.rst : partition testbench at the limit of its credits
.. ===========================================================================

==============================================================
Run filter_part_bench_1: the partition at its own ports
==============================================================

1. Cause
========

In run release_1 the partition's control mutants 96 and 99 survived, at 17
of 20 against a bar of 14. Both change the bank queue's handling of its last
slots, which only a queue that stays full while its oldest requests wait can
show. The top spends a returned credit two cycles after its pulse, so its
queues never get there (the specification's section 11.4). The partition's
port rule does not forbid the earlier use: a request sent in the cycle of a
credit pulse reaches the queue two edges later, after its slot was freed,
and the RTL's queue overflow assertion holds. The datasheet's section 9.2
now states that rule.

2. Testbench
============

``tb/filter_part_tb.sv`` drives ``filter_part`` alone. It holds 8 credits
for each bank and spends each in the cycle of its pulse, and a reference
model of the datasheet's filter behaviour checks every hint result and fill
outcome in the order of its set (evicts, which give no result, are applied
when the next result of their set arrives). Every credit must come back by
the end, and none may come back that was not spent. The ``limit`` run sends
a hint and an update in every cycle, 85% of them to two to four sets and 90%
to one bank. The ``spread`` run covers both banks and every set at 60% and
then 100% load. ``signoff/filter_part.toml`` names the bench as the
partition's ``[[extra_bench]]``, with the three runs of the next table (on
the RTL in the simulator).

+-----------------------+-------+--------+-------+--------+---------+--------+--------------+
| Run                   | Hints | Fills  | Evicts| Victims| Cycles  | Same-  | Result       |
|                       |       |        |       |        |         | cycle  |              |
|                       |       |        |       |        |         | reuses |              |
+=======================+=======+========+=======+========+=========+========+==============+
| ``limit``, seed 1     | 5,614 | 3,353  | 2,153 | 102    | 16,284  | 7,221  | BENCH PASS   |
+-----------------------+-------+--------+-------+--------+---------+--------+--------------+
| ``limit``, seed 2     | 5,513 | 3,206  | 2,287 | 77     | 16,285  | 7,234  | BENCH PASS   |
+-----------------------+-------+--------+-------+--------+---------+--------+--------------+
| ``spread``, seed 3    | 5,997 | 3,580  | 2,421 | 1      | 12,285  | 4,043  | BENCH PASS   |
+-----------------------+-------+--------+-------+--------+---------+--------+--------------+

The three runs take 0.3 s together. A ``limit`` run fails unless at least
1,000 requests spend a credit in the cycle of its pulse.

3. Mutants
==========

The sign-off mutants check ran on both benches::

    signoff run signoff/filter_part.toml --only mutants -j 4

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 175 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
           note: survivor 93 (control): rtl/filter_bank.sv:402: rst_n stuck at 1 in 'if (!rst_n) begin',
           in the logic of g_bank[1].u_bank.write_valid

The check drew the same mutants as in run release_1 and gave 30 of 30 and
19 of 20 in control logic. Mutants 96 and 99 were first caught by
``filter_part_tb`` in its ``limit`` run with seed 1. Mutant 93 stays, for
the reason that the specification's section 11.4 gives. The check counts a
second bench for mutants and coverage, but not at a release, where the
figure stays at 17 of 20 by the top's bench alone.

The bench was also built on the check's mutated netlist and run with each
mutant by hand, with the credits spent in the cycle of their pulse and, in
a scratch copy of the bench, one and two cycles later. The next table gives
which runs fail.

+---------------------------+----------------------+----------------------+
| Credits spent             | Mutant 96            | Mutant 99            |
+===========================+======================+======================+
| In the cycle of the pulse | all three runs       | both ``limit`` runs  |
+---------------------------+----------------------+----------------------+
| One cycle later           | all three runs       | none                 |
+---------------------------+----------------------+----------------------+
| Two cycles later (as the  | none                 | none                 |
| top)                      |                      |                      |
+---------------------------+----------------------+----------------------+

With no mutant every run passes, and mutant 93 passes every run, as
expected. Mutant 96 shows as a result for a request that was never sent or
as a credit that never came back, mutant 99 as a fill outcome for set 0,
which is the empty request.

4. Not checked
==============

The sign-off command runs a second bench in its mutants and coverage
checks only. ``signoff run signoff/filter_part.toml --only bench`` ran the
top's eleven runs and not this bench (14 of 14 items, 81 s), so CI, which
runs that check and no partition mutants, does not run it. The coverage
check was not run with the second bench, and the gate-level simulation
check does not run it.
