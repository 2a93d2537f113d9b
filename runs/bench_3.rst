.. ===========================================================================
.. bench_3.rst : testbench checks of the three top-level defects
.. ===========================================================================

=====================================================================
Run bench_3: the top's bench before and after the top-level repair
=====================================================================

The top's testbench gained three checks (commit dfb6473): the ports from
the first edge of a mesh reset, a hint held at the race check while the
tracker's waiting places are full, and each mesh credit loop with the mesh
stop at the distances that the integration notes allow. The same bench ran
on the RTL before the repair (commit 7eee1a4, the sources with ECO 1 folded
in) and on the repaired RTL (commit c7b663b), with ``signoff run
signoff/stash_slice.toml --only bench``.

1. Results
==========

The next table gives each new check on both RTLs.

+---------------------------------+-------------+-----------------------------+--------------------+
| Check                           | Run         | Before the repair           | Repaired           |
+=================================+=============+=============================+====================+
| Mesh outputs at edge 1 of a     | ``resets``  | ready 1, stash 1, update    | all low; every     |
| mesh reset, and the hint taken  | (seeds 7,   | credit 1; the hint taken at | hint taken is      |
| there                           | 12),        | that edge never issued      | stashed            |
|                                 | ``clear``   |                             |                    |
+---------------------------------+-------------+-----------------------------+--------------------+
| RACE_WAIT, ninth hint held at   | ``race``    | +8, expected 9              | +9                 |
| the check (case A)              |             |                             |                    |
+---------------------------------+-------------+-----------------------------+--------------------+
| Hint to L held at the check     | ``race``    | core 5, +9, expected LLC    | LLC, +10           |
| while L is live (case B)        |             | and 10                      |                    |
+---------------------------------+-------------+-----------------------------+--------------------+
| Hints, stash credit in the 6th  | ``credits`` | 0.792 a cycle               | 1.000              |
| cycle                           |             |                             |                    |
+---------------------------------+-------------+-----------------------------+--------------------+
| Updates, sent in the 6th cycle  | ``credits`` | 0.800                       | 1.000              |
| after their credit              |             |                             |                    |
+---------------------------------+-------------+-----------------------------+--------------------+
| Stray acknowledges at 2 and 6   | ``credits`` | 0.800 and 0.444             | 1.000 and 0.500    |
| cycles                          |             |                             |                    |
+---------------------------------+-------------+-----------------------------+--------------------+
| Back-invalidations, credit in   | ``credits`` | 0.400                       | 0.500              |
| the 6th cycle                   |             |                             |                    |
+---------------------------------+-------------+-----------------------------+--------------------+
| Slice's part of the update,     | ``credits`` | 4, 3, 4 and 4 cycles        | 2 cycles each      |
| acknowledge, back-invalidation  |             |                             |                    |
| and stash loops                 |             |                             |                    |
+---------------------------------+-------------+-----------------------------+--------------------+
| Workload, mesh stop at 6 cycles | ``workload``| 80 hints and 80 updates per | 100 and 100        |
| on all four loops               |             | 100 cycles                  |                    |
+---------------------------------+-------------+-----------------------------+--------------------+

Before the repair 10 of 16 bench items passed (``workload``, ``race``,
``credits``, ``clear`` and both ``resets`` runs failed, 243 s); after it
all 16 passed (346 s), with ``hint_rate_pct`` 100, ``update_rate_pct`` 100
and ``stash_latency_cycles`` 9. Some lines of the failing runs:

.. code-block:: text

   BENCH FAIL cycle 788: mesh output high at edge 1 of a mesh reset: ready 1 stash 1 binv 0 upd_credit 1 ack_credit 0
   BENCH FAIL cycle 2865: case A: RACE_WAIT rose by 8, expected 9
   BENCH FAIL cycle 3593: case B: hint to line L 0bc605f723, live in the tracker at its check, went to core 5 and not to the LLC
   BENCH FAIL cycle 12403: credit loop, hints, each stash credit in the 6th cycle after its stash: 0.792 a cycle, below 0.990
   BENCH FAIL cycle 22649: slice part of the update loop, update at the port to its credit pulse is 4 cycles, more than 2
   BENCH FAIL cycle 25904: hint rate 80 per 100 cycles, below 99

2. Notes
========

Case B orders the acknowledges so that one of the first eight entries is
acknowledged first: a waiting place frees, the ninth hint takes it, and the
hint to L reaches the check while L's entry is live, with the places full
again. With the order in which L's acknowledge comes before any place
frees, the repaired tracker keeps the ninth hint at the check until a place
frees, so the hint to L reaches the check only after L's entry has been
freed and goes by its lookup to core 5, as the datasheet, section 7.5,
allows.

On the RTL before the repair the ``credits`` run also fails its line-slot
count (70 hints taken, expected 71), because that bench fills the stash
egress's read stage, which the earlier egress did not have. The first build
of the repaired RTL failed the same count against the earlier bench (72
taken, expected 71), since the read stage holds one hint whose slot is
already free; the bench now counts it.

The mutants and coverage of the repaired RTL with this bench are in the
release run's record.
