.. ===========================================================================
.. release_2.rst : make signoff and make handoff on the release commit
.. ===========================================================================

=======================================================================
Run release_2: ``make signoff`` and ``make handoff`` on commit e72adc7
=======================================================================

Commit e72adc7, the commit that declares release 1.0, differs from commit
960a397 of run release_1 only in documents and run records. The same two
commands as in run release_1 ran on it from a new work tree with an empty
build folder, an empty HOME and a bare environment::

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=8
    make handoff THREADS=8

``make signoff`` started at 06:09:40 and ended at 08:13:57 with exit status
0 (7,457 s, 2 h 4 min); ``make handoff`` then ended in HANDOFF PASS at
08:15:17 (80 s). A CI rehearsal of the same commit (``.ci/run`` from a clean
clone with an empty HOME, niced) ran beside it from 06:09 and passed in
1,129 s.

.. code-block:: text

   SIGNOFF PASS filter_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN stash_slice (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
   rebuilt, faults, record
   HANDOFF PASS

+---------------------------------+----------+----------+
| Step                            | From     | To       |
+=================================+==========+==========+
| Both flows, synthesis to GDS    | 06:09:40 | 06:16:06 |
+---------------------------------+----------+----------+
| Partition's whole sign-off run  | 06:10:59 | 06:23:45 |
+---------------------------------+----------+----------+
| Top's whole sign-off run        | 06:23:50 | 07:56:38 |
+---------------------------------+----------+----------+
| Flat timing, clock check, drop  | 07:56:38 | 08:13:57 |
| script                          |          |          |
+---------------------------------+----------+----------+

Every figure of both sign-off reports equals that of run release_1 (the
check times aside), as do the flat timing and clock tables, the own checks'
verdicts, ``runs/signoff.csv`` and the generated files under ``doc/``. The
slice GDS of the two hand-offs has the same size and differs in 1,278
bytes, all inside the date fields of its library and cell header records.
The ``ir`` row reads 3.8629% (VDD) and 3.0523% (VSS) again.
