.. ===========================================================================
.. bench_2.rst : bench against the surviving mutants and random starts
.. ===========================================================================

==========================================================
Run bench_2: three-bit errors, line slots, random starts
==========================================================

The bench was extended at commit 7b6bbff against the top's surviving
mutants 12 and 92 and to start the power-on reset from random values and
from all ones. Sign-off's checks then ran on that bench with the RTL
unchanged:

- ``signoff run signoff/stash_slice.toml --only bench,mutants -j 4``
  (out ``build/signoff/h_tests_mutants``)
- ``signoff run signoff/filter_part.toml --only bench,mutants -j 4``
  (out ``build/signoff/h_tests_mutants_part``)
- ``signoff run signoff/stash_slice.toml --only bench,coverage -j 2``
  (out ``build/signoff/cov_new``)

1. Results
==========

The next table gives the checks before (run stash_slice_signoff_5, on the
bench of commit 6cd0dc2) and after.

+----------------------------+------------------------------+------------------------------+
| Check                      | Before                       | After                        |
+============================+==============================+==============================+
| Top bench                  | 16 of 16                     | 16 of 16                     |
+----------------------------+------------------------------+------------------------------+
| Top mutants, all           | 28 of 30 (survivors 12, 23)  | 30 of 30 (23 set aside, one  |
|                            |                              | more drawn)                  |
+----------------------------+------------------------------+------------------------------+
| Top mutants, control       | 19 of 20 (survivor 92)       | 20 of 20                     |
+----------------------------+------------------------------+------------------------------+
| Partition mutants, all     | not run                      | 30 of 30                     |
+----------------------------+------------------------------+------------------------------+
| Partition mutants, control | not run                      | 17 of 20 (survivors 93, 96,  |
|                            |                              | 99)                          |
+----------------------------+------------------------------+------------------------------+
| Coverage, lines            | 982 of 985 (99.7%)           | 982 of 985 (99.7%)           |
+----------------------------+------------------------------+------------------------------+
| Coverage, branches         | 348 of 349 (99.7%)           | 348 of 349 (99.7%)           |
+----------------------------+------------------------------+------------------------------+

.. code-block:: text

   mutants  all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants  control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   note all: set aside by rule, without proof, and redrawn: 23. Each changes only a RAM's idle
   pins, unused reads or order of words, or scan mode

2. Survivors
============

Mutant 12 forces the decoder's "syndrome names a bit" term high in one way
of bank 7, so three flipped bits whose syndrome names no bit are corrected
instead of flagged. The ``ecc`` run now makes such triples in every way of
every bank through ``INJECT`` and compares ``ECC_CORR`` and ``ECC_UNCORR``
with the reference model, which decodes any pattern by the code's matrix.
With the mutant applied by hand the run fails ("ECC_CORR rose by 3 over
three-bit errors that name no bit").

Mutant 92 lets the intake take a hint when the line buffer pair that is not
being read is full. All 128 slots are never in use (at most 78, by the
count in the specification, section 3.3), so the ``credits`` run holds pair
A full while a waiting hint keeps pair B read, and checks that the intake
takes exactly the predicted hints and then holds ready low. With the mutant
the run fails ("the intake took 59 hints, expected 57").

Mutant 23 holds the test enable of a row clock gate high. The gated row
registers then reload the values that they hold, so no port shows it.
Sign-off's check sets it aside as a change seen only in scan mode and draws
another.

3. Random start states
======================

The two ``resets`` runs of the top start every register and memory from
random values (seed 7) and from all ones (seed 12). From all ones, the
same-set assertion of ``filter_bank`` had fired at the first two mesh
edges: a partition takes the mesh reset through two registers, so its banks
see that reset's power-up value until the third edge. From the third edge
every valid bit is clear and no assertion fires, so no register fails to
clear, and the RTL is unchanged. With the reset of the tracker's waiting
places removed by hand, both runs fail.

4. Open
=======

The partition's control mutants 93, 96 and 99 survive, at 17 of 20 against
the bar of 14. The partition's run list does not hold the random-start runs.
