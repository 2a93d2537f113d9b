.. ===========================================================================
.. bench_1.rst : first passing testbench at ten ways
.. ===========================================================================

========================================
Run bench_1: testbench on the RTL
========================================

1. Result
=========

Every run of the testbench passes on the RTL at ten ways, built by the
simulator with the design description's file list and run with
``+period_ns=0.833``. The figures and results are given in the following
table.

+--------------------------------+--------+-------------------------------------------+
| Run                            | Result | Figures                                   |
+================================+========+===========================================+
| ``test=workload,seed=1``       | pass   | ``hint_rate_pct`` 99,                     |
|                                |        | ``update_rate_pct`` 100                   |
+--------------------------------+--------+-------------------------------------------+
| ``test=spread,seed=2``         | pass   | every offered transfer taken              |
+--------------------------------+--------+-------------------------------------------+
| ``test=latency,seed=3``        | pass   | ``stash_latency_cycles`` 9                |
+--------------------------------+--------+-------------------------------------------+
| ``race``, ``overflow``,        | pass   |                                           |
| ``ecc``, ``resets`` (two       |        |                                           |
| seeds), ``regs``, ``credits``, |        |                                           |
| ``mixed`` at slices 0 and 45   |        |                                           |
+--------------------------------+--------+-------------------------------------------+

The sign-off command's bench check passed the same twelve runs in 86 s,
build included (``signoff run signoff/stash_slice.toml --only
lock,design,bench,mutants``).

2. ECC run
==========

The ``ecc`` run had failed at ten ways and passed at eight. The bench wrote
``INJECT`` a fixed 24 cycles after its ten fills of one set had left the
ports, but one busy set serves an operation about every five cycles, so the
tenth fill was still in its bank. Its write-back took the flip, the next
read counted the way as uncorrectable and its write-back flipped the bits
back, which gave one count where two were expected and a hit where the LLC
was expected::

    BENCH FAIL cycle 541: stash for line 016ef3a9ac txn 002: llc 0 target 9,
               expected llc 1 target 0
    BENCH FAIL cycle 667: ECC_UNCORR is 1 after two reads of a broken way,
               expected 2

The RTL was read for every width that ten ways change (560 row bits over
nine SRAMs, way numbers, the per-bank event counts and their sums) and
nothing was wrong. The bench now waits for six cycles a way after the ports
are idle. The run passes at seeds 1, 3 and 6.

3. Latency
==========

The top registers each partition's result on arrival and picks among the
eight banks a cycle later (run stash_slice_clock_1), so a hint sent alone
takes 9 cycles, which the interface datasheet now gives and the bench
requires.

4. Not run
==========

Coverage was measured only on a copy of the configuration that left out the
``ecc`` run and allowed 9 cycles of latency, before both were settled: lines
99.7% (980 of 983) and branches 98.9% (345 of 349). It is not part of the
landing checks before RTL freeze.
